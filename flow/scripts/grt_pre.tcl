# Global route preparation

# Bound the timing repair after global routing by BTA_REPAIR_LIMIT, as after
# the clock tree
if {[info exists ::env(BTA_REPAIR_LIMIT)] && [info commands repair_timing_full] eq ""} {
  rename repair_timing_helper repair_timing_full
  proc repair_timing_helper {args} {
    repair_timing_full {*}$::env(BTA_REPAIR_LIMIT) {*}$args
  }
}
