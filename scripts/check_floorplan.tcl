# Floorplan and scan check

# Inputs, or others named by BTA_CHECK_PLACED, BTA_CHECK_FLOORPLAN and BTA_CHECK_CONFIG
set results build/flow/results/asap7/bta/base
set placed_path [expr {[info exists ::env(BTA_CHECK_PLACED)] ? $::env(BTA_CHECK_PLACED) : "$results/3_place.odb"}]
set floorplan_path [expr {[info exists ::env(BTA_CHECK_FLOORPLAN)] ? $::env(BTA_CHECK_FLOORPLAN) : "$results/2_floorplan.odb"}]
set config_path [expr {[info exists ::env(BTA_CHECK_CONFIG)] ? $::env(BTA_CHECK_CONFIG) : "flow/config.mk"}]

set failures 0
set checks 0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc give_up {message} {
  puts "check_floorplan: FAIL $message"
  puts "check_floorplan: cannot check, stopped"
  exit 1
}

# Read the settings
if {![file readable $config_path]} {
  give_up "settings $config_path cannot be read"
}
set settings [dict create]
set file [open $config_path]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+|override\s+export\s+)?(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER PDN_TCL BTA_CENTRE_WIDTH BTA_MACRO_HALO} {
  if {![dict exists $settings $name]} {
    give_up "settings $config_path have no $name"
  }
}
puts "check_floorplan: settings from $config_path"

# Read both databases
foreach {role path} [list floorplan $floorplan_path placed $placed_path] {
  if {![file readable $path]} {
    give_up "$role database $path cannot be read"
  }
  set database($role) [odb::dbDatabase_create]
  if {[catch {odb::read_db $database($role) $path} message]} {
    give_up "$role database $path: $message"
  }
  set chip [$database($role) getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up "$role database $path holds no design"
  }
  set block($role) [$chip getBlock]
  puts "check_floorplan: $role design from $path"
}

source [file join [file dirname [info script]] .. flow scripts columns.tcl]
set placed $block(placed)
set micron [$placed getDbUnitsPerMicron]
columns::plan $placed [dict get $settings BTA_CENTRE_WIDTH]
set halo [dict get $settings BTA_MACRO_HALO]

proc microns {value} {
  global micron
  return [expr {$value / double($micron)}]
}

# Utilization and shape at the floorplan
set cell_area 0.0
set core [$block(floorplan) getCoreArea]
foreach instance [$block(floorplan) getInsts] {
  set master [$instance getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
# The outline was sized at 52% at the RTL freeze and is held by the outline
# check below. Changes after the freeze move the utilization, which must stay
# within 4 points of that start to leave the repairs and the router room.
check utilization [expr {$utilization >= 50 && $utilization <= 56}] \
  [format "%.1f%% of the core at the floorplan, sized at 52%% at the freeze, 50%% to 56%% allowed" $utilization]
set die [$block(floorplan) getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
check outline [expr {$outline eq "0.000 0.000 402.740 103.685" && [dict get $settings DIE_AREA] eq "0 0 402.740 103.685"}] \
  "die $outline um, frozen at 0 0 402.740 103.685"
set aspect [expr {[$core dx] / double([$core dy])}]
check aspect [expr {abs($aspect - 4) <= 0.1}] \
  [format "core %.2f x %.2f um, %.2f to 1, long edges north and south" \
    [microns [$core dx]] [microns [$core dy]] $aspect]

# Macros by kind
set macros {}
foreach instance [$placed getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}
set counts [dict create fakeram7_256x32 0 fakeram7_64x28 0 fakeregfile_128x64 0]
foreach instance $macros {
  dict incr counts [[$instance getMaster] getName]
}
check macro_count [expr {[llength $macros] == 15 && [dict get $counts fakeram7_256x32] == 8 \
  && [dict get $counts fakeram7_64x28] == 5 && [dict get $counts fakeregfile_128x64] == 2}] \
  "[llength $macros] macros: $counts"

# Placed, fixed, inside the core and apart
set core [$placed getCoreArea]
foreach instance $macros {
  set box [$instance getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set status [$instance getPlacementStatus]
  check placed/[$instance getName] [expr {$status in {FIRM LOCKED} && $inside}] \
    [format "%s at %.3f %.3f, inside the core %s" $status [microns [$box xMin]] [microns [$box yMin]] \
      [expr {$inside ? "yes" : "no"}]]
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
check macro_overlap [expr {![llength $overlaps]}] "[llength $overlaps] overlapping pairs $overlaps"

# Halos, and no standard cell inside one
set keepouts {}
foreach instance $macros {
  set box [$instance getBBox]
  set margin [expr {round($halo * $micron)}]
  lappend keepouts [list [$instance getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set own [$instance getHalo]
  set ok [expr {$own ne "NULL"}]
  if {$ok} {
    set ok [expr {min([$own xMin], [$own yMin], [$own xMax], [$own yMax]) >= $margin}]
  }
  check halo/[$instance getName] $ok "keep-out of $halo um on every side"
}
set intruders {}
set unplaced {}
foreach instance [$placed getInsts] {
  if {[[$instance getMaster] isBlock]} {
    continue
  }
  if {[$instance getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$instance getName]
    continue
  }
  set box [$instance getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend intruders "[$instance getName] in $name"
    }
  }
}
check cells_placed [expr {![llength $unplaced]}] "[llength $unplaced] standard cells unplaced [lrange $unplaced 0 4]"
check halo_clear [expr {![llength $intruders]}] \
  "[llength $intruders] standard cells inside a macro keep-out [lrange $intruders 0 4]"

# Orientation and column of each macro
set middle [expr {($columns::bottom + $columns::top) / 2.0}]
foreach instance $macros {
  set name [$instance getName]
  set box [$instance getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set orientation [$instance getOrient]
  set column [columns::at [expr {($x0 + $x1) / 2.0}]]
  set same [expr {[columns::at [expr {$x0 + 0.001}]] eq [columns::at [expr {$x1 - 0.001}]]}]
  set south [expr {abs($y0 - $columns::bottom) < 0.001}]
  switch [[$instance getMaster] getName] {
    fakeram7_256x32 {
      regexp {lane\\?\[(\d+)\\?\]} $name -> lane
      set want [expr {$lane < 4 ? "MY" : "R0"}]
      check macro/$name [expr {$column == $lane && $same && $south && $orientation eq $want}] \
        "table of lane $lane in column $column, south edge [expr {$south ? "yes" : "no"}], $orientation (want $want)"
    }
    fakeregfile_128x64 {
      set half [expr {[string match *low* $name] ? 0 : 1}]
      set lane [expr {$half == 0 ? 1 : 6}]
      set want [expr {$half == 0 ? "R0" : "MY"}]
      check macro/$name [expr {$column == $lane && $same && $south && $orientation eq $want}] \
        "payload macro beside the tables of lanes [expr {$half == 0 ? "1 and 2" : "5 and 6"}] in column $column, south edge [expr {$south ? "yes" : "no"}], $orientation (want $want)"
    }
    fakeram7_64x28 {
      regexp {\[(\d+)\\?\]} $name -> bank
      set lane [lindex {0 2 centre 5 7} $bank]
      set want [expr {$bank < 2 ? "MY" : "R0"}]
      check macro/$name [expr {$column eq $lane && $y0 >= $middle && $orientation eq $want}] \
        "training bank $bank over column $column (want $lane), north half [expr {$y0 >= $middle ? "yes" : "no"}], $orientation (want $want)"
    }
  }
}

# Pins by edge, and each lane's data bits over its column
set die [$placed getDieArea]
set misplaced {}
set pins 0
foreach bterm [$placed getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge inside
  }
  switch -glob $name {
    fft_* - clk_dsp - rst_dsp_n - scan_clk - test_mode { set want north }
    ifft_* { set want south }
    mac_* - clk_mac - rst_mac_n - {scan_in\[14\]} - {scan_out\[14\]} { set want east }
    default { set want west }
  }
  if {$edge ne $want} {
    lappend misplaced "$name on $edge, not $want"
    continue
  }
  if {[regexp {^i?fft_data\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 16}]
    if {[columns::at $x] != $lane} {
      lappend misplaced "$name over column [columns::at $x], not lane $lane"
    }
  }
  if {$name in {clk_dsp scan_clk test_mode rst_dsp_n} && [columns::at $x] ne "centre"} {
    lappend misplaced "$name off the centre column"
  }
  if {[scan [string range $layer 1 end] %d] > 7} {
    lappend misplaced "$name on $layer"
  }
}
check pins [expr {$pins > 0 && ![llength $misplaced]}] "$pins pins, [llength $misplaced] misplaced [lrange $misplaced 0 5]"

# Routing and supply layers
set top [dict get $settings MAX_ROUTING_LAYER]
check routing_layer [expr {$top eq "M7"}] "MAX_ROUTING_LAYER $top, signals on M1 to M7"
foreach supply {VDD VSS} {
  set net [$placed findNet $supply]
  set layers {}
  set macro_vias 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
  }
  set pin_layers {}
  set bterm [$placed findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set upper [expr {"M8" in $layers && "M9" in $layers}]
  set fed [expr {[llength $pin_layers] && [lsort -unique $pin_layers] eq "M9"}]
  check supply/$supply [expr {$upper && $fed}] \
    "straps on [lsort $layers], pins on [lsort -unique $pin_layers]"
}

# Supply reaches every macro: a via from its M4 bars up to the grid
foreach instance $macros {
  set box [$instance getBBox]
  set reached {}
  foreach supply {VDD VSS} {
    set found 0
    foreach swire [[$placed findNet $supply] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getTechVia] eq "NULL" && [$sbox getBlockVia] eq "NULL"} {
          continue
        }
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] \
          && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr found
        }
      }
    }
    lappend reached $supply $found
  }
  check grid/[$instance getName] [expr {[dict get $reached VDD] > 0 && [dict get $reached VSS] > 0}] \
    "M4 to M5 vias over the macro: $reached"
}

# Scan flops: only synchronizer stages stay plain
# Collect the flops whose D a net reaches through inverters and buffers
proc drives_flop {net seen} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    if {[regexp {^(DFFHQN|SDFH)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      dict set seen [$instance getName] 1
    } elseif {[regexp {^(INV|BUF|HB)} $master]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set seen [drives_flop [$output getNet] $seen]
        }
      }
    }
  }
  return $seen
}

set synchronizers [dict create]
foreach instance [$placed getInsts] {
  if {[string match *first_stage* [$instance getName]] && [regexp {^(DFFHQN|SDFH)} [[$instance getMaster] getName]]} {
    dict set synchronizers [$instance getName] 1
    set output [$instance findITerm QN]
    if {[$output getNet] ne "NULL"} {
      set synchronizers [drives_flop [$output getNet] $synchronizers]
    }
  }
}
set plain {}
set scan_flops {}
set unconnected {}
set in_chains {}
foreach instance [$placed getInsts] {
  set name [$instance getName]
  set master [[$instance getMaster] getName]
  if {[string match DFFHQN* $master] && ![dict exists $synchronizers $name]} {
    lappend plain $name
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $instance
    if {[dict exists $synchronizers $name]} {
      lappend in_chains $name
    }
    foreach pin {SI SE} {
      if {[[$instance findITerm $pin] getNet] eq "NULL"} {
        lappend unconnected "$name/$pin"
      }
    }
  }
}
check scan_flops [expr {[llength $scan_flops] > 0 && ![llength $plain] && ![llength $unconnected]}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops outside synchronizers [lrange $plain 0 4], [llength $unconnected] open scan pins [lrange $unconnected 0 4]"
check synchronizers [expr {[dict size $synchronizers] > 0 && ![llength $in_chains]}] \
  "[dict size $synchronizers] synchronizer stages kept plain, [llength $in_chains] swapped [lrange $in_chains 0 4]"

# Scan chains
# Collect the input ports behind a clock net, through clock gates (CLK only) and any combinational cell
set clock_sources_of [dict create]
proc clock_sources {net depth} {
  global clock_sources_of
  set key [$net getName]
  if {[dict exists $clock_sources_of $key]} {
    return [dict get $clock_sources_of $key]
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
    if {$depth == 0 || [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|TIE)} [$master getName]]} {
      lappend sources unknown
      continue
    }
    foreach input [$instance getITerms] {
      if {![$input isInputSignal] || [string match ICG* [$master getName]] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[$input getNet] eq "NULL"} {
        lappend sources unknown
      } else {
        lappend sources {*}[clock_sources [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  set sources [lsort -unique $sources]
  dict set clock_sources_of $key $sources
  return $sources
}

# Name the functional clock of a flop, or "unknown"
proc flop_domain {instance} {
  set net [[$instance findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return unknown
  }
  set found {}
  foreach source [clock_sources $net 32] {
    if {$source in {clk_dsp clk_mac clk_cfg}} {
      lappend found $source
    } elseif {$source ni {scan_clk test_mode}} {
      return unknown
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "unknown"}]
}

# Follow a net through buffers and inverters to the SI pins and scan_out ports that it reaches
proc scan_reach {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $instance]
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_reach [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Walk each chain from scan_in[i] to scan_out[i]
set chain_of [dict create]
set twice {}
set lengths_of [dict create]
set mixed {}
set bad_ends {}
for {set index 0} {$index < 16} {incr index} {
  set members {}
  set problem ""
  set bterm [$placed findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set problem "scan_in\[$index\] is not connected"
    set reached {}
  } else {
    set reached [scan_reach [$bterm getNet] 8]
  }
  while {$problem eq ""} {
    set flops {}
    set ports {}
    foreach item $reached {
      lassign $item kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } else {
        lappend ports $object
      }
    }
    if {![llength $flops] && $ports eq [list "scan_out\[$index\]"]} {
      break
    }
    if {[llength $flops] != 1 || [llength $ports]} {
      set from [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$index\]"}]
      set problem "after $from: [llength $flops] SI pins and ports {$ports}"
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $chain_of [$flop getName]]} {
      lappend twice [$flop getName]
      set problem "[$flop getName] is already on chain [dict get $chain_of [$flop getName]]"
      break
    }
    dict set chain_of [$flop getName] $index
    lappend members $flop
    set reached {}
    set output [$flop findITerm QN]
    if {[$output getNet] ne "NULL"} {
      set reached [scan_reach [$output getNet] 8]
    }
  }

  set domains [lsort -unique [lmap flop $members {flop_domain $flop}]]
  set domain [expr {[llength $domains] == 1 ? [lindex $domains 0] : "mixed"}]
  if {$domain in {mixed unknown}} {
    lappend mixed "$index ($domains)"
  } else {
    dict lappend lengths_of $domain [llength $members]
  }
  foreach end [list [lindex $members 0] [lindex $members end]] {
    if {$end ne "" && ([string match *first_stage* [$end getName]] || [dict exists $synchronizers [$end getName]])} {
      lappend bad_ends "$index [$end getName]"
    }
  }
  set detail [expr {$problem eq "" ? "scan_in\[$index\] to scan_out\[$index\]" : "broken, $problem"}]
  check chain/$index [expr {$problem eq "" && [llength $members] > 0}] \
    "[llength $members] flops, $domain, $detail"
}

# Judge the chains together
check chain_domains [expr {![llength $mixed]}] "[llength $mixed] chains without one clock domain [lrange $mixed 0 3]"
set balance {}
set balanced 1
foreach domain {clk_dsp clk_mac clk_cfg} {
  if {![dict exists $lengths_of $domain]} {
    set balanced 0
    lappend balance "$domain no chain"
    continue
  }
  set lengths [dict get $lengths_of $domain]
  set low [tcl::mathfunc::min {*}$lengths]
  set high [tcl::mathfunc::max {*}$lengths]
  if {$high - $low > 1} {
    set balanced 0
  }
  lappend balance "$domain [llength $lengths] chains of $low to $high"
}
check chain_balance $balanced "[join $balance {, }], lengths within a domain may differ by one"
check chain_ends [expr {![llength $bad_ends]}] "[llength $bad_ends] chains end on a synchronizer stage [lrange $bad_ends 0 3]"

# Count the spare flops apart, which must stay off the chains
# A spare flop counts apart while its clock pin is on a tie cell. A spare
# that a fix clocks must be on a chain like any other scan flop.
set spare_flops {}
set chained_spares {}
set regular 0
set missing {}
foreach flop $scan_flops {
  set name [$flop getName]
  set tied 0
  set clock_net [[$flop findITerm CLK] getNet]
  if {[string match spare_* $name] && $clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    lappend spare_flops $name
    if {[dict exists $chain_of $name]} {
      lappend chained_spares "$name on chain [dict get $chain_of $name]"
    }
    continue
  }
  incr regular
  if {![dict exists $chain_of $name]} {
    lappend missing $name
  }
}
check chain_cover [expr {![llength $missing] && ![llength $twice] && $regular > 0}] \
  "[expr {$regular - [llength $missing]}] of $regular scan flops on a chain, [llength $missing] on none [lrange $missing 0 2], [llength $twice] reached twice"
if {[llength $spare_flops]} {
  check spare_flops [expr {![llength $chained_spares]}] \
    "[expr {[llength $spare_flops] - [llength $chained_spares]}] spare flops (spare_*) off the chains, [llength $chained_spares] on a chain [lrange $chained_spares 0 2]"
}

puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
  puts "check_floorplan: FAIL"
  exit 1
}
puts "check_floorplan: PASS"
