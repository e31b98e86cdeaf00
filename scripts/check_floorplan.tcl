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
foreach name {CORE_UTILIZATION CORE_ASPECT_RATIO MAX_ROUTING_LAYER PDN_TCL BTA_CENTRE_WIDTH BTA_MACRO_HALO} {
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
set target [dict get $settings CORE_UTILIZATION]
check utilization [expr {$target == 52 && abs($utilization - 52) <= 2}] \
  [format "%.1f%% of the core at the floorplan, setting %s%%, target 52%%" $utilization $target]
set aspect [expr {[$core dx] / double([$core dy])}]
check aspect [expr {abs($aspect - 4) <= 0.1 && [dict get $settings CORE_ASPECT_RATIO] == 0.25}] \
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
    mac_* - clk_mac - rst_mac_n { set want east }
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
set scan 0
set unconnected {}
set in_chains {}
foreach instance [$placed getInsts] {
  set name [$instance getName]
  set master [[$instance getMaster] getName]
  if {[string match DFFHQN* $master] && ![dict exists $synchronizers $name]} {
    lappend plain $name
  }
  if {[string match SDFH* $master]} {
    incr scan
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
check scan_flops [expr {$scan > 0 && ![llength $plain] && ![llength $unconnected]}] \
  "$scan scan flops, [llength $plain] plain flops outside synchronizers [lrange $plain 0 4], [llength $unconnected] open scan pins [lrange $unconnected 0 4]"
check synchronizers [expr {[dict size $synchronizers] > 0 && ![llength $in_chains]}] \
  "[dict size $synchronizers] synchronizer stages kept plain, [llength $in_chains] swapped [lrange $in_chains 0 4]"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
  puts "check_floorplan: FAIL"
  exit 1
}
puts "check_floorplan: PASS"
