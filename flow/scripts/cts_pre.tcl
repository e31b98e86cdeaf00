# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed. The platform's
# default clock resistance is about 2.7 times that of M5.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the tree. The tree builder would otherwise
# balance them on a macro tree of their own, apart from the registers, and
# cts_post.tcl hangs them back on the register tree at their planned offset.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */[$master getName]]] {
    if {![get_property $lib_pin is_clock]} {
      continue
    }
    set iterm [$instance findITerm [get_property $lib_pin name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$instance getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off the tree"
if {[llength $::macro_clock_pins] != 17} {
  utl::error FLW 921 "cts_pre: expected 17 macro clock pins, found [llength $::macro_clock_pins]"
}
