# Spare cell groups

source $::env(SCRIPTS_DIR)/util.tcl

proc say {message} {
  puts "spare_apply: $message"
  flush stdout
}

proc stop {message} {
  utl::error FLW 981 "spare_apply: $message"
}

foreach name {SPARE_START SPARE_DIR SPARE_HOLD_ENDS SPARE_TIE_FANOUT SPARE_REACH SPARE_COLUMNS SPARE_BANDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set spare_dir $::env(SPARE_DIR)
set tie_fanout $::env(SPARE_TIE_FANOUT)
set reach [expr {round($::env(SPARE_REACH) * 1000)}]

read_db $::env(SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Record the pins of every net and the nets that have wires
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set pins_before [dict create]
set wired_before 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    incr wired_before
  }
}
set cells_before [llength [$block getInsts]]

# Start the incremental global route, as the functional ECO does
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Map the rows and what stands on them
# A site counts as free when nothing stands on it or a fill cell does (the
# platform's fill is fillers and decaps).
set rows {}
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
  lappend row_ys [$box yMin]
}
set row_ys [lsort -integer -unique $row_ys]
set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]
set row_base [lindex $row_ys 0]
set row_known [dict create]
foreach y $row_ys {
  dict set row_known $y 1
}
proc rows_under {y_min y_max} {
  global row_base row_height row_known
  set first [expr {($y_min - $row_base + $row_height - 1) / $row_height}]
  set ys {}
  for {set y [expr {$row_base + max($first, 0) * $row_height}]} {$y < $y_max} {incr y $row_height} {
    if {[dict exists $row_known $y]} {
      lappend ys $y
    }
  }
  return $ys
}
set taken [dict create]
set fillers [dict create]
set fill_area 0
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$instance getBBox]
  set is_filler [expr {[[$instance getMaster] getName] in $::env(FILL_CELLS)}]
  if {$is_filler} {
    set fill_area [expr {$fill_area + [$box getDX] * [$box getDY]}]
  }
  foreach y [rows_under [$box yMin] [$box yMax]] {
    if {$is_filler} {
      dict lappend fillers $y [list [$box xMin] [$box xMax] $instance]
    } else {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    foreach y [rows_under [$box yMin] [$box yMax]] {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
dict for {y spans} $taken {
  dict set taken $y [lsort -integer -index 0 $spans]
}
say [format "%.1f um2 of fill on the rows" [expr {$fill_area / 1e6}]]

# Find the free position nearest to want_x in a row, on the site grid
proc nearest_gap {row width want_x} {
  global taken
  lassign $row y x_min x_max site
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set best ""
  set start $x_min
  foreach span [concat $spans [list [list $x_max $x_max]]] {
    lassign $span span_min span_max
    set end [expr {min($span_min, $x_max)}]
    set low [expr {($start - $x_min + $site - 1) / $site}]
    set high [expr {($end - $width - $x_min) / $site}]
    if {$end - $width >= $x_min && $low <= $high} {
      set wanted [expr {round(double($want_x - $x_min) / $site)}]
      set x [expr {$x_min + min(max($wanted, $low), $high) * $site}]
      if {$best eq "" || abs($x - $want_x) < abs($best - $want_x)} {
        set best $x
      }
    }
    set start [expr {max($start, $span_max)}]
  }
  return $best
}

# Place a new cell on the free sites nearest to a point, taking out only
# the fillers that stand there
set fillers_removed {}
proc place_near {instance want_x want_y} {
  global rows row_height taken fillers fillers_removed
  set width [[$instance getMaster] getWidth]
  set want_x [expr {round($want_x - $width / 2.0)}]
  set best ""
  set order {}
  set index 0
  foreach row $rows {
    lappend order [list [expr {abs([lindex $row 0] + $row_height / 2.0 - $want_y)}] $index]
    incr index
  }

  # Try the rows nearest first, and keep the first row in the database's
  # order among equal costs
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry distance_y index
    if {$best ne "" && $distance_y > [lindex $best 0]} {
      break
    }
    set row [lindex $rows $index]
    set x [nearest_gap $row $width $want_x]
    if {$x eq ""} {
      continue
    }
    set cost [expr {$distance_y + abs($x - $want_x)}]
    if {$best eq "" || $cost < [lindex $best 0] || ($cost == [lindex $best 0] && $index < [lindex $best 3])} {
      set best [list $cost $x $row $index]
    }
  }
  if {$best eq ""} {
    stop "no free sites for [$instance getName] of width $width near $want_x $want_y"
  }
  lassign $best cost x row
  set y [lindex $row 0]
  $instance setOrient [lindex $row 4]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  dict lappend taken $y [list $x [expr {$x + $width}]]
  dict set taken $y [lsort -integer -index 0 [dict get $taken $y]]
  if {[dict exists $fillers $y]} {
    set kept {}
    foreach span [dict get $fillers $y] {
      lassign $span span_min span_max filler
      if {$span_max > $x && $span_min < $x + $width} {
        lappend fillers_removed [list [$filler getName] [[$filler getMaster] getName]]
        odb::dbInst_destroy $filler
      } else {
        lappend kept $span
      }
    }
    dict set fillers $y $kept
  }
}

proc centre {instance} {
  set box [$instance getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc new_cell {master_name name} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stop "no master $master_name"
  }
  set instance [odb::dbInst_create $block $master $name]
  if {$instance eq "NULL"} {
    stop "cannot create $name"
  }
  return $instance
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    stop "cannot create net $name"
  }
  return $net
}

# Put a delay cell ahead of each hold endpoint below the target
# Each listed pin gets its own buffer beside it, so only that load slows.
set delay_cells {}
set file [open $::env(SPARE_HOLD_ENDS)]
set hold_ends [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set index 0
foreach line $hold_ends {
  lassign [split $line \t] pin_name slack
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [regsub -all {([\[\]])} $pin_name {\\\1}]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "hold endpoint $pin_name is not a connected pin of the database"
  }
  set load [$iterm getInst]
  set unit [file dirname [$load getName]]
  set prefix [expr {$unit eq "." ? "" : "$unit/"}]
  set buffer [new_cell $::env(SPARE_DELAY_CELL) "${prefix}hold_delay_$index"]
  set net [new_net "${prefix}hold_delay_net_$index"]
  set old_net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [centre $load] x y
  place_near $buffer $x $y
  lappend delay_cells [list [$buffer getName] $pin_name $slack]
  say "delay cell [$buffer getName] ahead of $pin_name ($slack ps)"
  incr index
}

# Set the group grid over the core, in bands along the strip
set columns $::env(SPARE_COLUMNS)
set bands $::env(SPARE_BANDS)
set centres {}
for {set band 0} {$band < $bands} {incr band} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / double($columns)}]
    set y [expr {[$core yMin] + ($band + 0.5) * [$core dy] / double($bands)}]
    lappend centres [list $x $y grid]
  }
}

# Add a second group beside each unit of control logic
proc unit_centre {patterns y_min y_max} {
  global block
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master getName] in $::env(FILL_CELLS)} {
      continue
    }
    set name [$instance getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    lassign [centre $instance] x y
    if {$y < $y_min || $y > $y_max} {
      continue
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    stop "no cell matches $patterns"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
lappend centres [concat [unit_centre {u_ingress/* u_payload_buffer/* u_burst_control/*} $middle [$core yMax]] ingress]
lappend centres [concat [unit_centre {u_register_port/* u_table_bridge/*} [$core yMin] [$core yMax]] register_port]
lappend centres [concat [unit_centre {u_mac_port/*} [$core yMin] [$core yMax]] mac_port]

# Pick the groups to build (all of them unless a trial names some)
set chosen {}
if {[info exists ::env(SPARE_ONLY)] && $::env(SPARE_ONLY) ne ""} {
  set chosen $::env(SPARE_ONLY)
}

# Build each group, larger cells first, with its tie cells
# Every spare input is tied low, the spare flop's clock too, so the flop is
# no sink of the tree. Outputs stay open.
set content {
  SDFHx1 sdfh 2
  OA211x2 oa211 2
  AND4x1 and4 2
  OR4x1 or4 2
  XOR2x2 xor2 2
  AOI22x1 aoi22 2
  AO21x1 ao21 2
  BUFx4f bufx4 1
  BUFx2 bufx2 2
  NAND2x1 nand2 4
  NOR2x1 nor2 4
  INVx2 inv 4
}
set spares {}
set ties {}
set groups {}
set group 0
foreach point $centres {
  incr group
  if {[llength $chosen] && $group ni $chosen} {
    continue
  }
  lassign $point want_x want_y kind
  set tag [format spare_%02d $group]
  set members {}
  set inputs {}
  foreach {type short count} $content {
    for {set k 0} {$k < $count} {incr k} {
      set instance [new_cell ${type}_ASAP7_75t_L ${tag}_${short}_$k]
      place_near $instance $want_x $want_y
      lappend members $instance
      foreach iterm [$instance getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
    }
  }
  set tie_count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set k 0} {$k < $tie_count} {incr k} {
    set tie [new_cell TIELOx1_ASAP7_75t_L ${tag}_tielo_$k]
    place_near $tie $want_x $want_y
    set net [new_net ${tag}_tie_$k]
    [$tie findITerm L] connect $net
    lappend ties $tie
    lappend members $tie
  }
  set index 0
  foreach iterm $inputs {
    set tie [lindex $ties end-[expr {$tie_count - 1 - $index / $tie_fanout}]]
    $iterm connect [[$tie findITerm L] getNet]
    incr index
  }
  set sum_x 0.0
  set sum_y 0.0
  set spread 0
  foreach instance $members {
    lassign [centre $instance] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  foreach instance $members {
    lassign [centre $instance] x y
    set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  lappend groups [list $group $kind $centre_x $centre_y [llength $members] $tie_count [llength $inputs] $spread]
  set spares [concat $spares $members]
  say [format "group %2d (%s): %d cells about %.1f %.1f um, %d inputs on %d ties, %.1f um from centre at most" \
    $group $kind [llength $members] [expr {$centre_x / 1000}] [expr {$centre_y / 1000}] [llength $inputs] $tie_count [expr {$spread / 1000}]]
}
say [format "%d spare cells in %d groups, %d fillers taken out" [llength $spares] [llength $groups] [llength $fillers_removed]]
check_placement -verbose

# Measure every register's distance to the nearest group
set worst 0
set worst_name ""
set registers 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] || [string match spare_* [$instance getName]]} {
    continue
  }
  incr registers
  lassign [centre $instance] x y
  set nearest ""
  foreach entry $groups {
    set distance [expr {abs($x - [lindex $entry 2]) + abs($y - [lindex $entry 3])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$instance getName]
  }
}
say [format "%d registers, the farthest %.1f um from a group (%s)" $registers [expr {$worst / 1000.0}] $worst_name]
if {!([llength $chosen]) && $worst > $reach} {
  stop [format "register %s lies %.1f um from the nearest group, over %.1f um" $worst_name [expr {$worst / 1000.0}] [expr {$reach / 1000.0}]]
}

# Destroy the wires of every net whose pins changed
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
say "$destroyed wires destroyed on [dict size $touched] touched nets"
global_route -end_incremental

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
write_db [file join $spare_dir spare_placed.odb]

# Record the changes and the groups
set file [open [file join $spare_dir changes.tsv] w]
puts $file [join {change instance master reason} \t]
foreach instance $spares {
  puts $file [join [list added [$instance getName] [[$instance getMaster] getName] "spare cell"] \t]
}
foreach cell $delay_cells {
  lassign $cell name pin slack
  puts $file [join [list added $name $::env(SPARE_DELAY_CELL) "delay cell ahead of $pin, shift hold $slack ps"] \t]
}
foreach cell $fillers_removed {
  puts $file [join [concat removed $cell [list "filler on a new cell's sites"]] \t]
}
close $file
set file [open [file join $spare_dir groups.tsv] w]
puts $file [join {group kind x_um y_um cells ties inputs spread_um} \t]
foreach entry $groups {
  lassign $entry group kind x y cells tie_count inputs spread
  puts $file [join [list $group $kind [format %.2f [expr {$x / 1000}]] [format %.2f [expr {$y / 1000}]] \
    $cells $tie_count $inputs [format %.2f [expr {$spread / 1000.0}]]] \t]
}
close $file
set file [open [file join $spare_dir touched_nets.txt] w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open [file join $spare_dir summary.tsv] w]
puts $file [join [list added [expr {[llength $spares] + [llength $delay_cells]}]] \t]
puts $file [join [list spares [llength $spares]] \t]
puts $file [join [list delay_cells [llength $delay_cells]] \t]
puts $file [join [list groups [llength $groups]] \t]
puts $file [join [list resized 0] \t]
puts $file [join [list removed 0] \t]
puts $file [join [list fillers_removed [llength $fillers_removed]] \t]
puts $file [join [list cells_before $cells_before] \t]
puts $file [join [list touched_nets [dict size $touched]] \t]
puts $file [join [list nets_with_wires $routed] \t]
puts $file [join [list wires_lost [expr {$wired_before - $routed}]] \t]
puts $file [join [list farthest_register_um [format %.2f [expr {$worst / 1000.0}]]] \t]
close $file
say "done"
