# Global route preparation

# Bound the timing repair when BTA_REPAIR_LIMIT is set, for trial runs on a
# design that is still far from closing. A full run leaves it unset.
if {[info exists ::env(BTA_REPAIR_LIMIT)] && [info commands repair_timing_full] eq ""} {
  rename repair_timing_helper repair_timing_full
  proc repair_timing_helper {args} {
    repair_timing_full {*}$::env(BTA_REPAIR_LIMIT) {*}$args
  }
}
