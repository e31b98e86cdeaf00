# Macro clock taps on gated clocks
#
# Sourced by eco.tcl before the repair. Each macro clock tap must hang on the
# ungated clock tree. In run signoff-5 the tree step hung the tap of a
# training macro on the output of the beat sums' clock gate, and equivalence
# failed on that macro's clock pin. A tap whose input is traced, through
# buffers and inverters, to a clock gate's output moves to that gate's clock
# input net. The wires of both nets are destroyed within an incremental
# global route, so that the route session routes them again.
# ::clock_tap_wires counts the wires destroyed, and the fillers come out
# for that route (::clock_tap_fillers_removed).

set ::clock_tap_wires 0
set moves {}
foreach tap [$block getInsts] {
  if {![string match macro_clock_tap_* [$tap getName]]} {
    continue
  }
  set input [$tap findITerm A]
  set net [$input getNet]
  if {$net eq "NULL"} {
    stop "[$tap getName] has no input net"
  }

  # Trace back to the first cell that is not a buffer or an inverter
  set source $net
  for {set step 0} {$step < 40} {incr step} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set clock_input [[$driver getInst] findITerm CLK]
      if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} {
        stop "clock gate [[$driver getInst] getName] has no clock input net"
      }
      lappend moves [list $tap $net [$clock_input getNet] [[$driver getInst] getName]]
      break
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      break
    }
    set next [[$driver getInst] findITerm A]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      break
    }
    set source [$next getNet]
  }
}

set ::clock_tap_fillers_removed 0
if {[llength $moves]} {
  # Take the fillers out for the route, as the flow's router runs before
  # fill: with them in place, the ECO's route of signoff-5 stopped at 101
  # metal spacing faults on M1 and M2
  remove_fillers
  set ::clock_tap_fillers_removed 1
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  set nets [dict create]
  foreach move $moves {
    lassign $move tap old new gate
    # The taps are dont-touch, which bars a new connection
    set input [$tap findITerm A]
    $tap setDoNotTouch 0
    $input disconnect
    $input connect $new
    $tap setDoNotTouch 1
    dict set nets [$old getName] $old
    dict set nets [$new getName] $new
    say "clock taps: [$tap getName] moved from the gated [$old getName] to [$new getName], the clock input of $gate"
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ::clock_tap_wires
    }
  }
  global_route -end_incremental
}
say "clock taps: [llength $moves] taps on gated clocks moved, $::clock_tap_wires wires destroyed"
