# Macro clock taps and timing repair after the tree

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find nominal, the mean slow-corner arrival at the clk_dsp registers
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
  utl::error FLW 922 "cts_post: no clk_dsp register has a clock arrival"
}
set nominal [expr {$total / $count}]
set target [expr {$nominal + $::env(BTA_MACRO_CLOCK_OFFSET)}]
puts [format "cts_post: nominal %.1f ps over %d clk_dsp registers, macro target %.1f ps" $nominal $count $target]

# List the buffered nets below each root net that fed macro pins. Each entry
# holds the net, the arrival at its driver and the positions of its sinks.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
    } else {
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend points [list $x $y]
      }
      set instance [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$instance getMaster] getName]]} {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {[llength $points]} {
      lappend found [list $net $arrival $points]
    }
  }
  return $found
}

# Pick the tree net whose arrival plus the tap's own delay lands nearest the
# target, counting 0.3 ps for each micron of wire to the tap
proc pick_net {candidates x y delay target} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate net arrival points
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set distance 1e9
    foreach point $points {
      lassign $point px py
      set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    set distance [expr {$distance / double([[$net getBlock] getDbUnitsPerMicron])}]
    set cost [expr {abs($arrival + $delay - $target) + 0.3 * $distance}]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $net $cost $arrival $distance]
    }
  }
  return $best
}

# Hang each macro clock pin on a buffer of its own beside the pin
set tap_master [[ord::get_db] findMaster $::env(BTA_MACRO_CLOCK_BUFFER)]
set halo [expr {round($::env(BTA_MACRO_HALO) * $micron)}]
set trees [dict create]
set taps {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry instance_name pin_name root_name
  if {![dict exists $trees $root_name]} {
    dict set trees $root_name [tree_nets [$block findNet $root_name]]
  }
  set instance [$block findInst $instance_name]
  set iterm [$instance findITerm $pin_name]
  lassign [$iterm getAvgXY] ok x y
  set box [$instance getBBox]

  # Place the buffer just outside the halo, on the pin's edge
  set width [$tap_master getWidth]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $halo - $width}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $tap_master macro_clock_tap_$index]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend taps [list $index $instance_name $pin_name $root_name $buffer $x $y 20.0]
  incr index
}

# Connect the taps, then measure and move each one that misses by more than
# 10 ps, with the delay that its own buffer and wires showed. The tree's
# levels lie 10 to 35 ps apart, so a closer match is seldom on offer.
set pass 0
set pending $taps
while {[llength $pending] && $pass < 4} {
  incr pass
  foreach tap $pending {
    lassign $tap index instance_name pin_name root_name buffer x y delay
    set choice [pick_net [dict get $trees $root_name] $x $y $delay $target]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $choice 0]
    dict set chosen $index $choice
  }
  estimate_parasitics -placement

  set next {}
  foreach tap $taps {
    lassign $tap index instance_name pin_name root_name buffer x y delay
    lassign [dict get $chosen $index] net cost tap_arrival distance
    set arrival [get_property [get_pins $instance_name/$pin_name] arrival_max_rise]
    set offset [expr {$arrival - $nominal}]
    puts [format "cts_post: pass %d, %s/%s on %s (%.1f ps, %.0f um), offset %.1f ps" \
      $pass $instance_name $pin_name [$net getName] $tap_arrival $distance $offset]
    if {abs($arrival - $target) > 10.0} {
      lappend next [lreplace $tap 7 7 [expr {$arrival - $tap_arrival}]]
    }
  }
  set pending $next
}
foreach tap $taps {
  [lindex $tap 4] setDoNotTouch 1
}
puts "cts_post: [llength $pending] macro clock pins more than 10 ps from their target"

# Read the constraints again, so that port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(BTA_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold within the pass budget of BTA_REPAIR_LIMIT
set limit {}
if {[info exists ::env(BTA_REPAIR_LIMIT)]} {
  set limit $::env(BTA_REPAIR_LIMIT)
}
repair_timing_helper {*}$limit
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
