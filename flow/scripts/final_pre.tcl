# Final report preparation

# Give the supply layers the extraction rules' resistance in ohm/um. The
# platform leaves M8 and M9 at zero, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the extracted SPEF into each corner. The stock report reads it once,
# which leaves the fast corner's hold a few ps away from sign-off.
if {[info commands read_spef_all_corners] eq ""} {
  rename read_spef read_spef_all_corners
  proc read_spef {args} {
    foreach corner $::env(CORNERS) {
      puts "final_pre: reading [lindex $args end] for the $corner corner"
      read_spef_all_corners -corner $corner {*}$args
    }
  }
}

# Tie dont-touch cells to the supplies. global_connect passes over them, and
# the 17 macro clock taps stood on no supply net in run signoff-2.
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
puts "final_pre: [llength $held_cells] dont-touch cells tied to the supplies"

# Swap SLVT cells with slack to spare for their LVT twins. The footprints
# match, so the routing stands.
source [file join [file dirname [info script]] vt_recover.tcl]
