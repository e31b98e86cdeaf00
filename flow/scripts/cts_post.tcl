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

# Buffer the scan clock to the far root muxes. Each root mux ANDs scan_clk
# with test_mode and feeds the mux at its clock's root. scan_clk enters in
# the middle of the north edge, and the clk_mac and clk_cfg roots lie 130 to
# 190 um away, at the east and west ends. The flow's constraints hold
# scan_clk at 0, so no step buffers those wires, and in shift mode their
# delay came on top of the tree (runs/signoff-1). The tree step moves each
# root mux toward its tree, so this runs once the tree is built. An AND gate
# whose mux lies within 60 um of the scan_clk pin moves beside the mux, so
# that scan_clk crosses the distance on the port's net as the functional
# clock does. Any other gate stays by the pin, and its wire to the mux gets
# a chain of tree buffers, one every 60 um or less.
set micron [$block getDbUnitsPerMicron]
set scan_segment [expr {60.0 * $micron}]
set scan_buffer [lindex $::env(CTS_BUF_LIST) 0]
set ::scan_root_edits 0

proc buffer_far_loads {net gx gy segment buffer} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [$load getAvgXY] ok lx ly
    set length [expr {abs($lx - $gx) + abs($ly - $gy)}]
    set count [expr {int(ceil($length / $segment)) - 1}]
    if {$count < 1} {
      continue
    }
    # Insert from the load back toward the driver, each buffer taking the
    # previous one's input as its load
    set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set name [string map {/ _ . _} [[$load getInst] getName]]_[[$load getMTerm] getName]
    for {set i $count} {$i >= 1} {incr i -1} {
      set fraction [expr {double($i) / ($count + 1)}]
      set x [expr {($gx + $fraction * ($lx - $gx)) / $micron}]
      set y [expr {($gy + $fraction * ($ly - $gy)) / $micron}]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
        -location [list $x $y] -buffer_name scan_root_buf_${name}_$i \
        -net_name scan_root_net_${name}_$i
      set pin scan_root_buf_${name}_$i/A
    }
    incr ::scan_root_edits
    puts [format "cts_post: %d buffers on %.0f um of scan clock from %s to %s" $count \
      [expr {$length / $micron}] [$net getName] [[$load getInst] getName]]
  }
}

set scan_port [$block findBTerm scan_clk]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  utl::error FLW 923 "cts_post: no scan_clk port net"
}
set port_box [$scan_port getBBox]
set gates {}
foreach gate_pin [[$scan_port getNet] getITerms] {
  if {[$gate_pin isInputSignal]} {
    lappend gates [$gate_pin getInst]
  }
}

set port_x [$port_box xCenter]
set port_y [$port_box yCenter]
foreach gate $gates {
  foreach iterm [$gate getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    lassign [[lindex $loads 0] getAvgXY] ok mx my
    if {[llength $loads] == 1 && abs($mx - $port_x) + abs($my - $port_y) <= $scan_segment} {
      set mux [[lindex $loads 0] getInst]
      lassign [$mux getLocation] mx my
      $gate setLocation [expr {$mx - [[$gate getMaster] getWidth]}] $my
      $gate setPlacementStatus PLACED
      puts "cts_post: [$gate getName] moved beside [$mux getName]"
      incr ::scan_root_edits
    } else {
      lassign [$iterm getAvgXY] ok gx gy
      buffer_far_loads [$iterm getNet] $gx $gy $scan_segment $scan_buffer
    }
  }
}
if {$::scan_root_edits == 0} {
  utl::error FLW 924 "cts_post: no scan clock gate moved or buffered"
}

# Read the constraints again, so that port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(BTA_SDC_FILE)

# Free scan_en, so that the repairs from here on see the scan paths into SI
# and fix their hold. The constraints hold it at 0 for func, and the shift
# paths then went without hold repair. The stage's SDC is written from this
# state, so the later stages keep it free.
unset_case_analysis [get_ports scan_en]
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
