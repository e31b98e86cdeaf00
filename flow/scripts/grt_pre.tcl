# Global route preparation

# Scale the wire capacitance for the timing repair. Global routes run
# between gcell centres and were 34% longer than the routed wires in run
# signoff-3, so the repair here chased about 27 ps of setup loss that
# extraction did not show (runs/grt-loss). The slew repair keeps the full
# values, because some long nets were slower once routed than at global
# route (run signoff-2).
set ::wire_scale 0.75
set ::scaled_layer_rc {}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    lappend ::scaled_layer_rc [list $layer $resistance [expr {$capacitance * $::wire_scale}]]
  }
}
close $rc_file
if {[llength $::scaled_layer_rc] != 6} {
  utl::error FLW 933 "grt_pre: found [llength $::scaled_layer_rc] of the 6 layers M2 to M7 in the platform's RC settings"
}

# Bound the timing repair by BTA_REPAIR_LIMIT, as after the clock tree
if {[info commands repair_timing_full] eq ""} {
  rename repair_timing_helper repair_timing_full
  proc repair_timing_helper {args} {
    foreach entry $::scaled_layer_rc {
      lassign $entry layer resistance capacitance
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    estimate_parasitics -global_routing
    puts "grt_pre: repair with the wire capacitance of M2 to M7 scaled by $::wire_scale"
    set limit {}
    if {[info exists ::env(BTA_REPAIR_LIMIT)]} {
      set limit $::env(BTA_REPAIR_LIMIT)
    }
    repair_timing_full {*}$limit {*}$args
  }
}

# Check that the tree stage's constraints still clock the scan clock and
# leave test_mode free, so that the repairs here see the shift paths
if {[get_clocks -quiet scan_clk] eq ""} {
  utl::error FLW 931 "grt_pre: scan_clk is not a clock in the loaded constraints"
}
sta::redirect_string_begin
report_constant [get_ports test_mode]
set constant [sta::redirect_string_end]
if {[regexp {case=} $constant]} {
  utl::error FLW 932 "grt_pre: test_mode is held constant in the loaded constraints"
}
puts "grt_pre: scan_clk clocked and test_mode free"
