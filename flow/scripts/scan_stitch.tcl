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

# Order one chain in serpentine strips that run north and south
# The strip width follows the flop density, about sqrt(2 * area / flops), so a
# strip holds roughly two flops across.
proc ::scan_stitch::serpentine {flops} {
  set xs [lmap flop $flops {x_of $flop}]
  set ys [lmap flop $flops {y_of $flop}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strips [expr {max(1, round($width / sqrt(2.0 * $width * $height / [llength $flops])))}]
  set strip_width [expr {double($width) / $strips}]

  set keyed {}
  foreach flop $flops x $xs y $ys {
    set strip [expr {min($strips - 1, int(($x - $x_low) / $strip_width))}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along $x $flop]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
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

# Cut each domain into slabs from west to east, one a chain
# Slab sizes differ by one flop at most, so lengths within a domain stay balanced.
set chains {}
dict for {domain count} $chains_of {
  set flops [lsort -integer -index 0 [lmap flop [dict get $flops_of $domain] {list [::scan_stitch::x_of $flop] $flop}]]
  set size [llength $flops]
  set start 0
  for {set slab 0} {$slab < $count} {incr slab} {
    set end [expr {($slab + 1) * $size / $count}]
    set members [lmap entry [lrange $flops $start [expr {$end - 1}]] {lindex $entry 1}]
    set ordered [::scan_stitch::serpentine $members]
    set centre [expr {[tcl::mathop::+ {*}[lmap flop $ordered {::scan_stitch::x_of $flop}]] / [llength $ordered]}]
    lappend chains [list $centre $domain $ordered]
    set start $end
  }
}

# Number the clk_dsp chains from west to east, then clk_mac and clk_cfg
# Fixed numbers let the func constraints time each scan port against the
# clock of its chain.
set order {clk_dsp 0 clk_mac 1 clk_cfg 2}
set chains [lsort -integer -index 0 $chains]
set chains [lsort -command [list apply {{order a b} {
  expr {[dict get $order [lindex $a 1]] - [dict get $order [lindex $b 1]]}
}} $order] $chains]

# Check each chain before any connection is made
set index 0
foreach chain $chains {
  lassign $chain centre domain ordered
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
  incr index
}

# Stitch SI pins and the scan ports
set ties_removed 0
set rows {}
set total_wire 0
set index 0
foreach chain $chains {
  lassign $chain centre domain ordered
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
  set first [[lindex $ordered 0] getName]
  set last [[lindex $ordered end] getName]
  puts [format "scan_stitch: chain %2d %-8s %5d flops, %7.1f um between flops, first %s, last %s" \
    $index $domain [llength $ordered] $wire $first $last]
  lappend rows [list $index [llength $ordered] $first $last]
  incr index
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
