# Placed timing report

# Report the placed slack at the slow corner. A setup repair here recovered
# only 46 ps of 418 in 20 minutes (runs/place-2), since the misses are
# structural, so placement ends without one.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end

source [file join [file dirname [info script]] place_report.tcl]
