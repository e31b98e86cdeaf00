# Setup repair after detailed placement

# Repair setup on placement parasitics, so that placed slack is read after
# the sizing and threshold swaps that the tree stage would otherwise do first
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
detailed_placement
check_placement -verbose

# Report the repaired slack at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end

source [file join [file dirname [info script]] place_report.tcl]
