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

# Buffer scan_en. The constraints hold it at 0, so the port buffering and the
# design repair at placement passed over it, and the first whole run routed
# its 9,946 loads as one net (runs/signoff-2). Free it while the design
# repair builds its buffer tree, then hold it again.
set scan_enable_port [get_ports scan_en]
set scan_enable_box [[$block findBTerm scan_en] getBBox]
unset_case_analysis $scan_enable_port
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx12f_ASAP7_75t_L \
  -location [list [expr {[$scan_enable_box xCenter] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$scan_enable_box yCenter] / double([$block getDbUnitsPerMicron])}]] \
  -buffer_name scan_enable_port_buffer -net_name scan_enable_port_net
estimate_parasitics -placement
set design_margin {}
if {[info exists ::env(SLEW_MARGIN)]} {
  set design_margin [list -slew_margin $::env(SLEW_MARGIN)]
}
repair_design {*}$design_margin
set_case_analysis 0 $scan_enable_port

# Check that no signal net is left with a very large fanout
set largest 0
set largest_net ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [llength [$net getITerms]]
  if {$loads > $largest} {
    set largest $loads
    set largest_net [$net getName]
  }
}
puts "cts_pre: largest signal net $largest_net with $largest pins"
if {$largest > 200} {
  utl::error FLW 925 "cts_pre: $largest_net still has $largest pins"
}
