# Global route preparation

# Bound the timing repair after global routing by BTA_REPAIR_LIMIT, as after
# the clock tree
if {[info exists ::env(BTA_REPAIR_LIMIT)] && [info commands repair_timing_full] eq ""} {
  rename repair_timing_helper repair_timing_full
  proc repair_timing_helper {args} {
    repair_timing_full {*}$::env(BTA_REPAIR_LIMIT) {*}$args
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
