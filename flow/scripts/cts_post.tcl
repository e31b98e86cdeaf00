# Macro clock taps and timing repair after the tree

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split the tree's overloaded branch nets. The tree builder gave a few
# branch nets on the east side 13 to 21 leaf buffers spread over 40 um, and
# the slew at their far loads reached 150 to 190 ps in the placement estimate
# after the tree (run signoff-5; most branch nets stayed under 90 ps). Once routed,
# those leaves were the tree's latest: their registers clocked up to
# 322.6 ps at SS in func and 350.7 ps in shift, 46 ps after the median
# register, and set both the insertion delay and the skew. A branch net whose
# loads are all buffers or dummy loads and whose worst load slew passes
# BTA_CLOCK_SPLIT_SLEW (ps, SS) gets a clone of its driver on the same input
# net, and the clone takes the group of loads farther from the driver. The
# clone stands halfway between the driver and that group's centre, so the
# two nets share the loads and the span at the same level. A net still over
# the limit is split again, in up to BTA_CLOCK_SPLIT_PASSES passes
# (runs/cts-5).
proc split_groups {points} {
  # Two-means on the load positions, seeded by the two loads farthest apart
  set seed_a 0
  set seed_b 0
  set span -1
  for {set i 0} {$i < [llength $points]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $i] xi yi
      lassign [lindex $points $j] xj yj
      set length [expr {abs($xi - $xj) + abs($yi - $yj)}]
      if {$length > $span} {
        set span $length
        set seed_a $i
        set seed_b $j
      }
    }
  }
  set centres [list [lindex $points $seed_a] [lindex $points $seed_b]]
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set distances {}
      foreach centre $centres {
        lassign $centre cx cy
        lappend distances [expr {abs($x - $cx) + abs($y - $cy)}]
      }
      set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] $index]
      incr index
    }
    set moved {}
    foreach group $groups {
      if {![llength $group]} {
        return {}
      }
      set sx 0.0
      set sy 0.0
      foreach index $group {
        lassign [lindex $points $index] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [list $groups $centres]
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set split_slew $::env(BTA_CLOCK_SPLIT_SLEW)
set split_count 0
for {set pass 1} {$pass <= $::env(BTA_CLOCK_SPLIT_PASSES)} {incr pass} {
  set split_nets {}
  foreach instance [$block getInsts] {
    if {![string match clkbuf_* [$instance getName]] || ![regexp {^BUF} [[$instance getMaster] getName]]} {
      continue
    }
    set net [[$instance findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set branch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        # Buffers of the next level, and the inverters that the tree
        # builder hangs on a net as dummy loads
        if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          set branch 0
        }
        lappend loads $iterm
      }
    }
    if {!$branch || [llength $loads] < 4} {
      continue
    }
    set slew [worst_load_slew $net]
    if {$slew > $split_slew} {
      lappend split_nets [list $instance $net $loads $slew]
    }
  }
  if {![llength $split_nets]} {
    break
  }
  set split_done {}
  foreach entry $split_nets {
    lassign $entry driver net loads slew
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $x $y]
    }
    set result [split_groups $points]
    if {$result eq {}} {
      utl::error FLW 934 "cts_post: the loads of [$net getName] form no two groups"
    }
    lassign $result groups centres
    lassign [$driver getLocation] dx dy
    # The group whose centre lies farther from the driver moves to the clone
    set far 0
    set farthest -1
    foreach centre $centres side {0 1} {
      lassign $centre cx cy
      set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$length > $farthest} {
        set farthest $length
        set far $side
      }
    }
    lassign [lindex $centres $far] cx cy
    set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_count]
    $clone setLocation [expr {round(($dx + $cx) / 2.0)}] [expr {round(($dy + $cy) / 2.0)}]
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block clknet_split_$split_count]
    $clone_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $clone_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach index [lindex $groups $far] {
      set iterm [lindex $loads $index]
      $iterm disconnect
      $iterm connect $clone_net
    }
    lappend split_done [list $net $clone_net $slew [llength $loads] [llength [lindex $groups $far]]]
    incr split_count
  }
  estimate_parasitics -placement
  foreach entry $split_done {
    lassign $entry net clone_net slew count moved
    puts [format "cts_post: pass %d, split %s, %d loads, %d to %s, worst load slew %.1f ps to %.1f and %.1f ps" \
      $pass [$net getName] $count $moved [$clone_net getName] $slew [worst_load_slew $net] [worst_load_slew $clone_net]]
  }
}
puts "cts_post: $split_count tree nets split at a load slew over $split_slew ps"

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
# holds the net, the arrival at its driver, the positions of its sinks and
# the number of register and macro pins below it. Nets below a clock gate
# are counted but not listed: in run signoff-5 a training macro's tap hung on
# the gated clock of the beat sums, and equivalence failed on its clock pin.
proc tree_nets {root} {
  set order {}
  set queue [list $root]
  set gated [dict create]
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
    set children {}
    set leaves 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend points [list $x $y]
      }
      set instance [$iterm getInst]
      set master [[$instance getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
            lappend children [$output getNet]
            # Below a clock gate the clock is gated: count its pins, but
            # never hang a macro there
            if {[regexp {^ICG} $master] || [dict exists $gated [$net getName]]} {
              dict set gated [[$output getNet] getName] 1
            }
          }
        }
      } else {
        incr leaves
      }
    }
    lappend order [list $net $arrival $points $children $leaves]
  }

  # Count the clock pins below each net, leaves first
  set below [dict create]
  foreach entry [lreverse $order] {
    lassign $entry net arrival points children leaves
    foreach child $children {
      if {[dict exists $below $child]} {
        incr leaves [dict get $below $child]
      }
    }
    dict set below $net $leaves
  }
  set found {}
  foreach entry $order {
    lassign $entry net arrival points
    if {[llength $points] && ![dict exists $gated [$net getName]]} {
      lappend found [list $net $arrival $points [dict get $below $net]]
    }
  }
  return $found
}

# Rank the tree nets for a tap by how near their arrival, plus the tap's own
# delay and 0.6 ps for each micron of wire from the net to the macro pin,
# lands to the target, and return the best BTA_MACRO_TAP_TRIALS of them. The
# tap stands beside the chosen net's nearest pin and drives that wire
# itself. A trunk net, one that clocks more than BTA_MACRO_TAP_TRUNK of the
# pins below the root, is never taken, nor a net more than
# BTA_MACRO_TAP_REACH um from the macro pin. In run signoff-4 seven taps
# stood beside their macros and hung on the east half's first-level nets,
# with up to 115 um of wire each. Their load slowed that half's trunk (slew
# 72.8 ps at the next buffer, against 23.6 ps in the west half), and its
# 5,000 registers clocked 30 to 55 ps after the west half's. In trials on
# that run's placement, with the taps beside their macros and off the trunk,
# the registers' latest arrival just after the taps was 364.7 ps (placement
# estimate, SS), and with the taps beside their nets 346.4 ps (runs/cts-4).
proc rank_nets {candidates x y target} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  foreach candidate $candidates {
    set total [expr {max($total, [lindex $candidate 3])}]
  }
  set reach [expr {$::env(BTA_MACRO_TAP_REACH) * $micron}]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival points below
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    if {$below > $::env(BTA_MACRO_TAP_TRUNK) * $total} {
      continue
    }
    set distance 1e12
    foreach point $points {
      lassign $point px py
      set length [expr {abs($px - $x) + abs($py - $y)}]
      if {$length < $distance} {
        set distance $length
        set nearest $point
      }
    }
    if {$distance > $reach} {
      continue
    }
    set distance [expr {$distance / double($micron)}]
    set cost [expr {abs($arrival + $::env(BTA_MACRO_TAP_DELAY) + 0.6 * $distance - $target)}]
    lappend ranked [list $net $cost $arrival $distance $below $nearest]
  }
  if {![llength $ranked]} {
    utl::error FLW 929 [format "cts_post: no tree net within reach of the macro clock tap at %.1f %.1f um" \
      [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
  return [lrange [lsort -real -index 1 $ranked] 0 [expr {$::env(BTA_MACRO_TAP_TRIALS) - 1}]]
}

# Connect a tap to a ranked net and stand it beside the net's nearest pin
proc connect_tap {buffer choice x} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [lindex $choice 0]
  lassign [lindex $choice 5] nx ny
  if {$nx < $x} {
    $buffer setLocation [expr {$nx + round(2.0 * $micron)}] $ny
  } else {
    $buffer setLocation [expr {$nx - round(2.0 * $micron) - [[$buffer getMaster] getWidth]}] $ny
  }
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
  lappend taps [list $index $instance_name $pin_name $root_name $buffer $x $y]
  incr index
}

# Try each tap on each of its ranked nets, all taps at once, and keep for
# each the net that measured nearest the target. The tree's levels lie 10
# to 35 ps apart, so a closer match is seldom on offer. A tap's wire routed
# faster than the placement estimate, by about BTA_MACRO_TAP_WIRE_GAIN ps
# for each um from the net to the macro pin (run signoff-5: 19 to 36 ps on
# the taps of 97 to 115 um, which put one training macro 24.5 ps from its
# plan), so each trial counts that gain off its measured arrival.
set ranks [dict create]
set trials [dict create]
foreach tap $taps {
  lassign $tap index instance_name pin_name root_name buffer x y
  dict set ranks $index [rank_nets [dict get $trees $root_name] $x $y $target]
}
for {set trial 0} {$trial < $::env(BTA_MACRO_TAP_TRIALS)} {incr trial} {
  set tried {}
  foreach tap $taps {
    lassign $tap index instance_name pin_name root_name buffer x y
    set choice [lindex [dict get $ranks $index] $trial]
    if {$choice ne {}} {
      connect_tap $buffer $choice $x
      lappend tried $tap
    }
  }
  if {![llength $tried]} {
    break
  }
  estimate_parasitics -placement
  foreach tap $tried {
    lassign $tap index instance_name pin_name
    set arrival [get_property [get_pins $instance_name/$pin_name] arrival_max_rise]
    set distance [lindex [dict get $ranks $index] $trial 3]
    dict lappend trials $index [list $trial [expr {$arrival - $::env(BTA_MACRO_TAP_WIRE_GAIN) * $distance}]]
  }
}
set pending {}
foreach tap $taps {
  lassign $tap index instance_name pin_name root_name buffer x y
  set best {}
  foreach entry [dict get $trials $index] {
    lassign $entry trial arrival
    if {$best eq {} || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best $entry
    }
  }
  dict set chosen $index [lindex [dict get $ranks $index] [lindex $best 0]]
  connect_tap $buffer [dict get $chosen $index] $x
}
estimate_parasitics -placement
foreach tap $taps {
  lassign $tap index instance_name pin_name root_name buffer x y
  lassign [dict get $chosen $index] net cost tap_arrival distance below
  set arrival [get_property [get_pins $instance_name/$pin_name] arrival_max_rise]
  set expected [expr {$arrival - $::env(BTA_MACRO_TAP_WIRE_GAIN) * $distance}]
  puts [format "cts_post: %s/%s on %s (%.1f ps, %.0f um, %d pins below), offset %.1f ps, %.1f ps with the wire gain" \
    $instance_name $pin_name [$net getName] $tap_arrival $distance $below [expr {$arrival - $nominal}] [expr {$expected - $nominal}]]
  if {abs($expected - $target) > 10.0} {
    lappend pending $tap
  }
}
foreach tap $taps {
  [lindex $tap 4] setDoNotTouch 1
}
puts "cts_post: [llength $pending] macro clock pins more than 10 ps from their target"

# Report what the taps did to the registers' clock
estimate_parasitics -placement
set total 0.0
set count 0
set latest 0.0
foreach pin [all_registers -clock [get_clocks clk_dsp] -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
}
puts [format "cts_post: clk_dsp registers after the taps: mean %.1f ps (nominal %.1f), latest %.1f ps" \
  [expr {$total / max($count, 1)}] $nominal $latest]

# Buffer the scan clock to the far root muxes. Each root mux ANDs scan_clk
# with test_mode and feeds the mux at its clock's root. scan_clk enters in
# the middle of the north edge, and the clk_mac and clk_cfg roots lie 130 to
# 190 um away, at the east and west ends. The flow's constraints hold
# scan_clk at 0, so no step buffers those wires, and in shift mode their
# delay came on top of the tree (runs/signoff-1). The tree step moves each
# root mux toward its tree, so this runs once the tree is built. An AND gate
# whose mux lies within BTA_SCAN_GATE_REACH um of the scan_clk pin moves
# beside the mux, so that scan_clk crosses the distance on the port's net as
# the functional clock does. Any other gate stays by the pin, and its wire to
# the mux gets a chain of tree buffers, one every 60 um or less. In run
# signoff-4 the clk_dsp mux stood 61 um from the pin, just past the 60 um
# that the rule then used, and its AND gate stayed by the pin: scan_clk
# reached the clk_dsp root 42.6 ps after the functional clock at SS, against
# 13.8 ps in signoff-3, where the gate moved.
set micron [$block getDbUnitsPerMicron]
set scan_segment [expr {60.0 * $micron}]
set scan_gate_reach [expr {$::env(BTA_SCAN_GATE_REACH) * $micron}]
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
    # previous one's input as its load. insert_buffer appends a number to
    # the name that it is given, so the next load is taken from the cell
    # that it returns.
    set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set name [string map {/ _ . _} [[$load getInst] getName]]_[[$load getMTerm] getName]
    for {set i $count} {$i >= 1} {incr i -1} {
      set fraction [expr {double($i) / ($count + 1)}]
      set x [expr {($gx + $fraction * ($lx - $gx)) / $micron}]
      set y [expr {($gy + $fraction * ($ly - $gy)) / $micron}]
      set made [insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
        -location [list $x $y] -buffer_name scan_root_buf_${name}_$i \
        -net_name scan_root_net_${name}_$i]
      set pin [get_full_name $made]/A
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
    if {[llength $loads] == 1 && abs($mx - $port_x) + abs($my - $port_y) <= $scan_gate_reach} {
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

# Buffer the ports that meet logic directly. The port buffering at placement
# passes over inputs held by case analysis, and scan stitching later joined
# four scan outputs to nets that also feed logic (run signoff-2). An output
# port gets a buffer of its own, so that the other loads stay on the driver.
# The functional clock ports feed their root muxes and are left alone.
# scan_clk gets a tree buffer: in a trial without it on the placement of
# signoff-4, the scan arrival at the clk_dsp registers came 11 ps later
# (runs/cts-4).
set port_buffer_cell BUFx4f_ASAP7_75t_L
set core [$block getCoreArea]
set ::port_buffers {}

proc port_location {bterm core} {
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {clk_dsp clk_mac clk_cfg}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set label [string map {[ _ ] {}} $name]
  lassign [port_location $bterm $core] x y
  set cell $port_buffer_cell
  if {$name eq "scan_clk"} {
    set cell [lindex $::env(CTS_BUF_LIST) 0]
  }
  set instance [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_buffer_$label]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block port_net_$label]
  $port_net setSigType [$net getSigType]

  # Move the loads of an input behind the buffer. The port keeps its own
  # net, whose name a netlist would otherwise give to two signals.
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$instance findITerm A] connect $net
    [$instance findITerm Y] connect $port_net
  } else {
    $bterm disconnect
    $bterm connect $port_net
    [$instance findITerm Y] connect $port_net
    [$instance findITerm A] connect $net
  }
  lappend ::port_buffers [list [$instance getName] $name]
  puts "cts_post: [$instance getName] ([[$instance getMaster] getName]) at port $name"
}
if {[llength $::port_buffers] == 0} {
  utl::error FLW 926 "cts_post: no port met logic, expected at least scan_clk"
}

# Delay the clock of the north and south port registers. The neighbouring
# blocks time their ports against an arrival of 280 to 350 ps at SS, and the
# balanced tree put these registers at 256 to 286 ps once routed, 17 to 33 ps
# earlier than the placement estimate here (run signoff-2). Each leaf net
# that clocks port registers gets one buffer in front of those registers, and
# the cell is the one that lands their mean arrival nearest
# BTA_PORT_CLOCK_TARGET. This runs ahead of the constraints, so that the
# port budgets count from the delayed tree.
estimate_parasitics -placement
set port_target $::env(BTA_PORT_CLOCK_TARGET)
set port_cells $::env(BTA_PORT_CLOCK_BUFFERS)
set port_slew_limit $::env(BTA_PORT_CLOCK_SLEW)

set register_cells {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports fft_*] -endpoints_only -flat -trace_arcs all] \
    [get_fanin -to [get_ports ifft_*] -startpoints_only -flat -trace_arcs all]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [dict exists $register_cells [get_full_name $cell]]} {
    dict set port_registers [get_full_name $cell] $cell
  }
}
if {[dict size $port_registers] == 0} {
  utl::error FLW 927 "cts_post: no north or south port registers found"
}

# Group the registers' clock pins by leaf net
set leaves {}
dict for {name cell} $port_registers {
  set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
  dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] [list $clock_pin [sta::sta_to_db_inst $cell]]
}

proc mean_arrival {loads} {
  set total 0.0
  foreach load $loads {
    set total [expr {$total + [get_property [lindex $load 0] arrival_max_rise]}]
  }
  return [expr {$total / [llength $loads]}]
}

proc worst_slew {loads} {
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [get_property [lindex $load 0] slew_max])}]
  }
  return $worst
}

# Find the range before any delay
set port_low 1e9
set port_high -1e9
dict for {leaf loads} $leaves {
  set before [mean_arrival $loads]
  set port_low [expr {min($port_low, $before)}]
  set port_high [expr {max($port_high, $before)}]
}
puts [format "cts_post: %d port registers on %d leaves, %.1f to %.1f ps" \
  [dict size $port_registers] [dict size $leaves] $port_low $port_high]

# Delay the leaves in up to two rounds. Each round puts one buffer in front
# of the port registers of every leaf still more than 8 ps early, tries
# every cell there, and keeps the one nearest the target whose slew at the
# registers stays within BTA_PORT_CLOCK_SLEW. A single buffer adds 18 to
# 40 ps, so the earliest leaves need the second round.
set delayed {}
set index 0
for {set round 1} {$round <= 2} {incr round} {
  set inserted {}
  dict for {leaf loads} $leaves {
    set before [mean_arrival $loads]
    if {$before > $port_target - 8.0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [[lindex $load 1] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {$x / [llength $loads] / $micron}]
    set y [expr {$y / [llength $loads] / $micron}]
    set buffer [insert_buffer -buffer_cell [lindex $port_cells 0] -load_pins [lmap load $loads {lindex $load 0}] \
      -location [list $x $y] -buffer_name port_clock_delay_$index -net_name port_clock_net_$index]
    set instance [$block findInst [get_full_name $buffer]]
    [[$instance findITerm Y] getNet] setSigType CLOCK
    lappend inserted [list $leaf $instance $loads $before]
    incr index
  }
  puts "cts_post: round $round, [llength $inserted] leaves to delay"
  if {![llength $inserted]} {
    break
  }

  # Try every cell on every new buffer
  set trials {}
  foreach cell $port_cells {
    foreach entry $inserted {
      replace_cell [[lindex $entry 1] getName] $cell
    }
    estimate_parasitics -placement
    foreach entry $inserted {
      lassign $entry leaf instance loads before
      dict lappend trials $leaf [list $cell [mean_arrival $loads] [worst_slew $loads]]
    }
  }

  foreach entry $inserted {
    lassign $entry leaf instance loads before
    set best {}
    foreach trial [dict get $trials $leaf] {
      lassign $trial cell arrival slew
      if {$slew > $port_slew_limit} {
        continue
      }
      if {$best eq {} || abs($arrival - $port_target) < abs([lindex $best 1] - $port_target)} {
        set best $trial
      }
    }
    if {$best eq {}} {
      set best [lindex [dict get $trials $leaf] 0]
    }

    # Take the buffer out again where every cell overshoots by more than
    # the leaf misses without it
    if {abs($before - $port_target) < abs([lindex $best 1] - $port_target)} {
      set delay_net [[$instance findITerm Y] getNet]
      set feed_net [[$instance findITerm A] getNet]
      foreach iterm [$delay_net getITerms] {
        if {[$iterm getInst] ne $instance} {
          $iterm disconnect
          $iterm connect $feed_net
        }
      }
      puts "cts_post: [$instance getName] taken out of $leaf"
      odb::dbInst_destroy $instance
      odb::dbNet_destroy $delay_net
      continue
    }
    replace_cell [$instance getName] [lindex $best 0]
    $instance setDoNotTouch 1
    lappend delayed $entry
  }
  estimate_parasitics -placement
}

# Report the port registers' arrivals after the delay
set port_low 1e9
set port_high -1e9
dict for {leaf loads} $leaves {
  foreach load $loads {
    set arrival [get_property [lindex $load 0] arrival_max_rise]
    set port_low [expr {min($port_low, $arrival)}]
    set port_high [expr {max($port_high, $arrival)}]
  }
}
foreach entry $delayed {
  lassign $entry leaf instance loads before
  puts [format "cts_post: %s (%s) on %s, %d registers from %.1f to %.1f ps" [$instance getName] \
    [[$instance getMaster] getName] $leaf [llength $loads] $before [mean_arrival $loads]]
}
puts [format "cts_post: port registers now %.1f to %.1f ps, target %.1f ps" $port_low $port_high $port_target]

# Read the constraints again, so that port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(BTA_SDC_FILE)

# Free scan_en, so that the repairs from here on see the scan paths into SI
# and fix their hold. The constraints hold it at 0 for func, and the shift
# paths then went without hold repair. The stage's SDC is written from this
# state, so the later stages keep it free.
unset_case_analysis [get_ports scan_en]

# Free test_mode and clock the scan clock as in shift mode. Each root mux
# then carries its functional clock and scan_clk, so that the repairs see
# the crossings into synchronizer first stages as the scan_clk paths they
# are in shift mode. The constraints give those crossings only a bound and
# no hold check, and sign-off found 64 of them 33 ps short of hold at FF
# (run signoff-2). Freeing test_mode also lets the design repair reach the
# test_mode nets to the far root muxes.
# Note each domain's register clock pins while test_mode is still held at 0
set domain_pins [dict create]
foreach clock {clk_dsp clk_mac clk_cfg} {
  dict set domain_pins $clock [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_propagated_clock [get_clocks scan_clk]

# Only one clock passes each root mux at a time
set_clock_groups -name scan_or_functional -logically_exclusive \
  -group [get_clocks scan_clk] -group [get_clocks {clk_dsp clk_mac clk_cfg}]
estimate_parasitics -placement

# Balance the scan clock at the far roots. In shift mode scan_clk reached
# the clk_mac and clk_cfg registers 70 to 110 ps before the clk_dsp ones, so
# that the crossings from the far domains into clk_dsp, such as the
# descriptor FIFO's memory into its read data, missed hold by up to 61 ps
# at FF, and the repair could not add delay there without breaking the
# functional paths that end on the same pins (run signoff-4). Each far
# root's scan input gets delay buffers beside its mux until the mean scan
# arrival at its registers comes within BTA_SCAN_ROOT_TOLERANCE of the
# clk_dsp registers'. Only the scan branch of the mux changes, so the
# functional clocks keep their trees.
proc mean_of {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 930 "cts_post: no scan clock arrival at a domain's registers"
  }
  return [expr {$total / $count}]
}

# Find the mux input that scan_clk reaches, through buffers and the AND gate
proc scan_input_of {mux_prefix} {
  set block [ord::get_db_block]
  set scan_nets [list [[$block findBTerm scan_clk] getNet]]
  foreach iterm [[lindex $scan_nets 0] getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend scan_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach instance [$block getInsts] {
    if {[string first $mux_prefix [$instance getName]] != 0 || ![regexp {^AO} [[$instance getMaster] getName]]} {
      continue
    }
    foreach iterm [$instance getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      for {set step 0} {$step < 20} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set master [[$driver getInst] getMaster]
        if {[regexp {^BUF} [$master getName]]} {
          set net [[[$driver getInst] findITerm A] getNet]
          continue
        }
        if {[regexp {^AND} [$master getName]]} {
          foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] in $scan_nets} {
              return $iterm
            }
          }
        }
        break
      }
    }
  }
  utl::error FLW 931 "cts_post: no scan clock input found on the root mux $mux_prefix"
}

set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set scan_reference [mean_of [dict get $domain_pins clk_dsp]]
set scan_delay_cell $::env(BTA_SCAN_ROOT_BUFFER)
set scan_delay_count 0
foreach {clock mux_prefix} {clk_mac u_clk_mac_mux/ clk_cfg u_clk_cfg_mux/} {
  set iterm [scan_input_of $mux_prefix]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [[$iterm getInst] getLocation] mx my
  set before [mean_of [dict get $domain_pins $clock]]
  set mean $before
  set added 0
  while {$scan_reference - $mean > $::env(BTA_SCAN_ROOT_TOLERANCE) && $added < 12} {
    set made [insert_buffer -buffer_cell $scan_delay_cell -load_pins [get_pins $pin_name] \
      -location [list [expr {$mx / double($micron) - 2.0}] [expr {$my / double($micron)}]] \
      -buffer_name scan_root_delay_${clock}_$added -net_name scan_root_delay_net_${clock}_$added]
    incr added
    incr scan_delay_count
    estimate_parasitics -placement
    set mean [mean_of [dict get $domain_pins $clock]]
  }
  puts [format "cts_post: %s scan arrival %.1f to %.1f ps with %d buffers, clk_dsp %.1f ps" \
    $clock $before $mean $added $scan_reference]
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# Repair slew with the late stages' margin. The scan_en tree met the limit
# exactly at global route and reached 388 ps at the clock gates' SE pins
# once routed (run signoff-2).
set design_margin {}
if {[info exists ::env(SLEW_MARGIN)]} {
  set design_margin [list -slew_margin $::env(SLEW_MARGIN)]
}
repair_design {*}$design_margin
estimate_parasitics -placement

# Repair setup and hold within the pass budget of BTA_REPAIR_LIMIT
set limit {}
if {[info exists ::env(BTA_REPAIR_LIMIT)]} {
  set limit $::env(BTA_REPAIR_LIMIT)
}
repair_timing_helper {*}$limit
detailed_placement
check_placement -verbose

# Check that each buffered port still meets only buffers. A hold buffer
# may stand between the port and its own buffer.
foreach entry $::port_buffers {
  lassign $entry buffer_name port_name
  set iterms [[[$block findBTerm $port_name] getNet] getITerms]
  set masters [lsort -unique [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]]
  if {![llength $iterms] || [llength [lsearch -all -inline -not -regexp $masters {^BUF}]]} {
    utl::error FLW 928 "cts_post: port $port_name meets [join $masters {, }] after repair"
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
