# Macro clock taps by threshold voltage
#
# Sourced by eco.tcl before the repair, with both corners timed in func mode
# from the extracted parasitics. The tree step chooses each macro clock
# tap's net from the placement estimate, and routing then moves the macro's
# clock by up to 25 ps against it (runs/cts-5). Each tap whose macro pin
# lies more than ECO_TAP_TOLERANCE ps from its plan (ECO_MACRO_PLAN ps from
# nominal, the mean arrival of the clk_dsp registers at SS) takes the twin
# of its cell (R, L or SL, same layout) that lands the pin nearest the plan,
# as long as hold and setup through the macro's pins stay at or above their
# margins, or their own slack where that was lower. In run signoff-6 the
# tap of lane 0's table sat 62.5 ps before nominal, 27.5 ps from its plan,
# against the own clock report's 25 ps.

set tap_plan $::env(ECO_MACRO_PLAN)
set tap_tolerance $::env(ECO_TAP_TOLERANCE)
set ::clock_tap_swaps 0

proc clock_nominal {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk_dsp] -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    stop "no clk_dsp register has a clock arrival"
  }
  return [expr {$total / $count}]
}

# Worst hold and setup slack (ps) through the pins of a macro
proc macro_slacks {macro} {
  set hold 1e30
  set setup 1e30
  foreach pin [get_pins -of_objects $macro] {
    foreach {kind name} {slack_min hold slack_max setup} {
      set slack [get_property $pin $kind]
      if {[string is double -strict $slack] && $slack < [set $name]} {
        set $name $slack
      }
    }
  }
  list $hold $setup
}

set nominal [clock_nominal]
say [format "clock taps: nominal %.1f ps, plan %.1f ps, tolerance %.1f ps" $nominal $tap_plan $tap_tolerance]
foreach tap [$block getInsts] {
  if {![string match macro_clock_tap_* [$tap getName]]} {
    continue
  }
  set net [[$tap findITerm Y] getNet]
  set macro_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set macro_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set macro [get_cells [[$iterm getInst] getName]]
    }
  }
  if {$macro_pin eq ""} {
    stop "[$tap getName] drives no macro pin"
  }
  set offset [expr {[get_property $macro_pin arrival_max_rise] - $nominal}]
  if {abs($offset - $tap_plan) <= $tap_tolerance} {
    continue
  }
  lassign [macro_slacks $macro] hold_before setup_before
  set original [$tap getMaster]
  set best [list $original $offset]
  $tap setDoNotTouch 0
  foreach flavor {R L SL} {
    set twin [twin_of $original $flavor]
    if {$twin eq "" || $twin eq $original} {
      continue
    }
    $tap swapMaster $twin
    set trial [expr {[get_property $macro_pin arrival_max_rise] - [clock_nominal]}]
    lassign [macro_slacks $macro] hold setup
    if {$hold >= min($::env(ECO_HOLD_MARGIN), $hold_before) && $setup >= min($::env(ECO_SETUP_MARGIN), $setup_before)
        && abs($trial - $tap_plan) < abs([lindex $best 1] - $tap_plan)} {
      set best [list $twin $trial]
    }
  }
  $tap swapMaster [lindex $best 0]
  $tap setDoNotTouch 1
  if {[lindex $best 0] ne $original} {
    incr ::clock_tap_swaps
  }
  say [format "clock taps: %s on %s, %.1f ps from nominal, %s to %s, %.1f ps" [$tap getName] \
    [get_full_name $macro_pin] $offset [$original getName] [[lindex $best 0] getName] [lindex $best 1]]
}
say "clock taps: $::clock_tap_swaps taps swapped"
