# Placed timing repair and report

# Report the slack as placed, at the slow corner
estimate_parasitics -placement
puts "place_timing: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup on the worst tenth of the failing endpoints. The scan swap
# leaves every flop at x1, and in the lanes' CORDIC stages such a flop took
# 165 ps from clock to QN on 22 fF of wire. The dont-use list is set again
# without SDF*, which only synthesis needs, so that the repair can size the
# scan flops.
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) SDF*]
repair_timing -setup -repair_tns 10 -max_iterations 400 -verbose
detailed_placement
check_placement -verbose

# Report the placed slack
estimate_parasitics -placement
puts "place_timing: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end

source [file join [file dirname [info script]] place_report.tcl]
