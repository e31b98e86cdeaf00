# Scan chain stitching

# ORFS sources this hook inside a procedure, so every name that the procedures
# below share lives in the scan_stitch namespace.
namespace eval ::scan_stitch {
  variable chain_count 16
  variable functional_clocks {clk_dsp clk_mac clk_cfg}
  variable shift_inputs {scan_clk test_mode}
  variable sources_of_net [dict create]
}

# Collect the input ports behind a clock net
# A clock gate is followed through its CLK pin only. Any other combinational
# cell, the root mux included, is followed through every input, and a flop or
# macro on the way is returned as unknown.
proc ::scan_stitch::clock_sources {net depth} {
  variable sources_of_net
  set key [$net getName]
  if {[dict exists $sources_of_net $key]} {
    return [dict get $sources_of_net $key]
  }

  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set master [$instance getMaster]
    set master_name [$master getName]
    if {$depth == 0 || [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|TIE)} $master_name]} {
      lappend sources "unknown:[$instance getName]"
      continue
    }
    set inputs {}
    if {[string match ICG* $master_name]} {
      lappend inputs [$instance findITerm CLK]
    } else {
      foreach input [$instance getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      set upstream [$input getNet]
      if {$upstream eq "NULL"} {
        lappend sources "unknown:[$instance getName]/[[$input getMTerm] getName]"
        continue
      }
      lappend sources {*}[clock_sources $upstream [expr {$depth - 1}]]
    }
  }

  set sources [lsort -unique $sources]
  dict set sources_of_net $key $sources
  return $sources
}

# Name the functional clock of a flop, or return an empty string
proc ::scan_stitch::domain_of {instance} {
  variable functional_clocks
  variable shift_inputs
  set clock_pin [$instance findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  set found {}
  foreach source [clock_sources [$clock_pin getNet] 32] {
    if {$source in $functional_clocks} {
      lappend found $source
    } elseif {$source ni $shift_inputs} {
      return ""
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# Disconnect a pin from its tie net, and remove the tie cells once nothing else is on the net
proc ::scan_stitch::release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  $iterm disconnect
  return [remove_tie_net $net]
}

proc ::scan_stitch::remove_tie_net {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set ties {}
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {![string match TIE* [[$instance getMaster] getName]]} {
      return 0
    }
    lappend ties $instance
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
  return [llength $ties]
}

# Find the net of a port, creating it when the port has none
proc ::scan_stitch::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc ::scan_stitch::x_of {instance} {
  set box [$instance getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc ::scan_stitch::y_of {instance} {
  set box [$instance getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give the centre of a port's pin
proc ::scan_stitch::pin_of {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    utl::error FLW 911 "scan_stitch: no placed port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Give the distance and angle of a point seen from a domain's apex
# Angles count from the direction of the domain's flops, so they never wrap.
proc ::scan_stitch::polar {frame x y} {
  lassign $frame apex_x apex_y direction
  set dx [expr {$x - $apex_x}]
  set dy [expr {$y - $apex_y}]
  set angle [expr {atan2($dy, $dx) - $direction}]
  set pi [expr {acos(-1)}]
  if {$angle > $pi} {
    set angle [expr {$angle - 2 * $pi}]
  } elseif {$angle <= -$pi} {
    set angle [expr {$angle + 2 * $pi}]
  }
  return [list [expr {hypot($dx, $dy)}] $angle]
}

# Order one leg of a chain outward from the apex in serpentine rings
# A ring is about sqrt(2 * area / flops) deep, so it holds roughly two flops
# along the radius, and the sweep across the leg turns at every ring.
proc ::scan_stitch::leg {flops frame} {
  if {![llength $flops]} {
    return {}
  }
  set polars [lmap flop $flops {polar $frame [x_of $flop] [y_of $flop]}]
  set radii [lmap entry $polars {lindex $entry 0}]
  set angles [lmap entry $polars {lindex $entry 1}]
  set r_low [tcl::mathfunc::min {*}$radii]
  set r_high [tcl::mathfunc::max {*}$radii]
  set spread [expr {[tcl::mathfunc::max {*}$angles] - [tcl::mathfunc::min {*}$angles]}]
  set area [expr {max(1.0, 0.5 * $spread * ($r_high * $r_high - $r_low * $r_low))}]
  set depth [expr {max(1.0, sqrt(2.0 * $area / [llength $flops]))}]

  set keyed {}
  foreach flop $flops radius $radii angle $angles {
    set ring [expr {int(($radius - $r_low) / $depth)}]
    set along [expr {$ring % 2 ? -$angle : $angle}]
    lappend keyed [list $ring $along $radius $flop]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

proc ::scan_stitch::wire_length {flops} {
  set length 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set a [lindex $flops [expr {$i - 1}]]
    set b [lindex $flops $i]
    incr length [expr {abs([x_of $a] - [x_of $b]) + abs([y_of $a] - [y_of $b])}]
  }
  return $length
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Collect the scan flops by clock domain
set flops_of [dict create]
set unknown {}
set synchronizer_flops {}
set scan_total 0
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} {
    continue
  }
  incr scan_total
  if {[string match *first_stage* [$instance getName]]} {
    lappend synchronizer_flops [$instance getName]
  }
  set domain [::scan_stitch::domain_of $instance]
  if {$domain eq ""} {
    lappend unknown [$instance getName]
    continue
  }
  dict lappend flops_of $domain $instance
}
if {$scan_total == 0} {
  utl::error FLW 912 "scan_stitch: no scan flops (SDFH) in the design"
}
if {[llength $unknown]} {
  utl::error FLW 913 "scan_stitch: [llength $unknown] scan flops with no single functional clock, such as [lrange $unknown 0 2]"
}
if {[llength $synchronizer_flops]} {
  utl::error FLW 914 "scan_stitch: synchronizer first stages are scan flops: [lrange $synchronizer_flops 0 2]"
}
foreach domain [dict keys $flops_of] {
  puts "scan_stitch: $domain has [llength [dict get $flops_of $domain]] scan flops"
}

# Share the chains among the domains
# Every domain starts with one chain, and each further chain goes to the domain
# whose chains are longest at that point, which keeps the shares proportional.
set chains_of [dict create]
foreach domain [dict keys $flops_of] {
  dict set chains_of $domain 1
}
if {[dict size $chains_of] > $::scan_stitch::chain_count} {
  utl::error FLW 915 "scan_stitch: [dict size $chains_of] clock domains for $::scan_stitch::chain_count chains"
}
for {set given [dict size $chains_of]} {$given < $::scan_stitch::chain_count} {incr given} {
  set longest ""
  set longest_length 0.0
  dict for {domain count} $chains_of {
    set length [expr {[llength [dict get $flops_of $domain]] / double($count)}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Number the chains of clk_dsp first, then clk_mac and clk_cfg
# Fixed numbers let the func constraints time each scan port against the
# clock of its chain.
set first_index 0
set indices_of [dict create]
foreach domain {clk_dsp clk_mac clk_cfg} {
  if {![dict exists $chains_of $domain]} {
    continue
  }
  set count [dict get $chains_of $domain]
  for {set index $first_index} {$index < $first_index + $count} {incr index} {
    dict lappend indices_of $domain $index
  }
  incr first_index $count
}

# Cut each domain into wedges around its ports, one a chain
# The apex is the mean of the domain's scan pins, and the wedges hold equal
# flop counts within one. A chain runs out along the half of its wedge on the
# side of scan_in and back along the other half, so that both ends lie beside
# the ports. Chains take the wedges in the order of their pins, so that no two
# cross at the apex.
set chains {}
dict for {domain indices} $indices_of {
  set pins {}
  foreach index $indices {
    lappend pins [::scan_stitch::pin_of $block "scan_in\[$index\]"] [::scan_stitch::pin_of $block "scan_out\[$index\]"]
  }
  set apex_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
  set apex_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  set flops [dict get $flops_of $domain]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {::scan_stitch::x_of $flop}]] / double([llength $flops])}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $flops {::scan_stitch::y_of $flop}]] / double([llength $flops])}]
  set frame [list $apex_x $apex_y [expr {atan2($centre_y - $apex_y, $centre_x - $apex_x)}]]

  # Rank the chains by where their pins stand across the direction of the flops
  set across_x [expr {-sin([lindex $frame 2])}]
  set across_y [expr {cos([lindex $frame 2])}]
  set sides {}
  foreach index $indices {
    lassign [::scan_stitch::pin_of $block "scan_in\[$index\]"] in_x in_y
    lassign [::scan_stitch::pin_of $block "scan_out\[$index\]"] out_x out_y
    set in_across [expr {($in_x - $apex_x) * $across_x + ($in_y - $apex_y) * $across_y}]
    set out_across [expr {($out_x - $apex_x) * $across_x + ($out_y - $apex_y) * $across_y}]
    lappend sides [list $index [expr {$in_across + $out_across}] [expr {$in_across >= $out_across}]]
  }
  set sides [lsort -real -decreasing -index 1 $sides]

  # Take the free flops nearest each chain's ports as its head and tail
  # The flops of the wedge apex are too few for every chain, so the ends are
  # chosen first and the wedges are cut from what remains.
  set ends_of [dict create]
  foreach side $sides {
    set index [lindex $side 0]
    set ends {}
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      lassign [::scan_stitch::pin_of $block $port] pin_x pin_y
      set nearest -1
      set best 0
      set position 0
      foreach flop $flops {
        set distance [expr {abs([::scan_stitch::x_of $flop] - $pin_x) + abs([::scan_stitch::y_of $flop] - $pin_y)}]
        if {$nearest < 0 || $distance < $best} {
          set nearest $position
          set best $distance
        }
        incr position
      }
      lappend ends [lindex $flops $nearest]
      set flops [lreplace $flops $nearest $nearest]
    }
    dict set ends_of $index $ends
  }

  set keyed [lmap flop $flops {
    list [lindex [::scan_stitch::polar $frame [::scan_stitch::x_of $flop] [::scan_stitch::y_of $flop]] 1] $flop
  }]
  set keyed [lsort -real -decreasing -index 0 $keyed]
  set size [llength $keyed]
  set start 0
  set cut 0
  foreach side $sides {
    lassign $side index across in_on_top
    incr cut
    set end [expr {$cut * $size / [llength $sides]}]
    set wedge [lmap entry [lrange $keyed $start [expr {$end - 1}]] {lindex $entry 1}]
    set middle [expr {[llength $wedge] / 2}]
    set upper [lrange $wedge 0 [expr {$middle - 1}]]
    set lower [lrange $wedge $middle end]
    if {$in_on_top} {
      set ordered [concat [::scan_stitch::leg $upper $frame] [lreverse [::scan_stitch::leg $lower $frame]]]
    } else {
      set ordered [concat [::scan_stitch::leg $lower $frame] [lreverse [::scan_stitch::leg $upper $frame]]]
    }
    lassign [dict get $ends_of $index] head tail
    lappend chains [list $index $domain [list $head {*}$ordered $tail]]
    set start $end
  }
}
set chains [lsort -integer -index 0 $chains]

# Check each chain before any connection is made
foreach chain $chains {
  lassign $chain index domain ordered
  foreach flop $ordered {
    if {[::scan_stitch::domain_of $flop] ne $domain} {
      utl::error FLW 916 "scan_stitch: chain $index mixes $domain with the clock of [$flop getName]"
    }
  }
  foreach end [list [lindex $ordered 0] [lindex $ordered end]] {
    if {[string match *first_stage* [$end getName]]} {
      utl::error FLW 917 "scan_stitch: chain $index ends on the synchronizer stage [$end getName]"
    }
  }
}

# Stitch SI pins and the scan ports
set ties_removed 0
set rows {}
set total_wire 0
foreach chain $chains {
  lassign $chain index domain ordered
  set previous [::scan_stitch::port_net $block "scan_in\[$index\]"]
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    incr ties_removed [::scan_stitch::release $scan_input]
    $scan_input connect $previous

    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_out"]
      $output connect $previous
    }
  }

  # Hand the port from its tie net to the last flop
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  if {$scan_output eq "NULL"} {
    utl::error FLW 911 "scan_stitch: no port scan_out\[$index\]"
  }
  set old_net [$scan_output getNet]
  if {$old_net ne "NULL"} {
    $scan_output disconnect
    incr ties_removed [::scan_stitch::remove_tie_net $old_net]
  }
  $scan_output connect $previous

  set wire [expr {[::scan_stitch::wire_length $ordered] / double($micron)}]
  set total_wire [expr {$total_wire + $wire}]
  set first [lindex $ordered 0]
  set last [lindex $ordered end]
  lassign [::scan_stitch::pin_of $block "scan_in\[$index\]"] in_x in_y
  lassign [::scan_stitch::pin_of $block "scan_out\[$index\]"] out_x out_y
  set in_distance [expr {(abs([::scan_stitch::x_of $first] - $in_x) + abs([::scan_stitch::y_of $first] - $in_y)) / $micron}]
  set out_distance [expr {(abs([::scan_stitch::x_of $last] - $out_x) + abs([::scan_stitch::y_of $last] - $out_y)) / $micron}]
  set first [$first getName]
  set last [$last getName]
  puts [format "scan_stitch: chain %2d %-8s %5d flops, %7.1f um between flops, first %s %.1f um from scan_in, last %s %.1f um from scan_out" \
    $index $domain [llength $ordered] $wire $first $in_distance $last $out_distance]
  lappend rows [list $index [llength $ordered] $first $last]
}

# Look for an SI pin that is still tied
set open {}
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} {
    continue
  }
  set net [[$instance findITerm SI] getNet]
  if {$net eq "NULL" || [$net getSigType] in {GROUND POWER}} {
    lappend open [$instance getName]
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend open [$instance getName]
    }
  }
}
if {[llength $open]} {
  utl::error FLW 918 "scan_stitch: [llength $open] SI pins not on a chain, such as [lrange $open 0 2]"
}

# Report the domains
dict for {domain count} $chains_of {
  set lengths {}
  foreach chain $chains {
    if {[lindex $chain 1] eq $domain} {
      lappend lengths [llength [lindex $chain 2]]
    }
  }
  puts [format "scan_stitch: %-8s %5d flops, %2d chains of %d to %d" $domain \
    [llength [dict get $flops_of $domain]] $count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
puts [format "scan_stitch: %d scan flops on %d chains, %.0f um between flops, %d tie cells removed" \
  $scan_total [llength $chains] $total_wire $ties_removed]

# Write the chain list
if {![info exists ::env(WORK_HOME)]} {
  utl::error FLW 919 "scan_stitch: WORK_HOME is not set, so the chain list has no place"
}
set list_path [file join $::env(WORK_HOME) scan_chains.tsv]
set file [open $list_path w]
puts $file "# Generated by flow/scripts/scan_stitch.tcl after global placement, do not edit"
puts $file [join {chain length first last} "\t"]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file
puts "scan_stitch: chain list written to $list_path"
