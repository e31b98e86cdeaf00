# Functional ECO 1: new cone into the released database

source $::env(SCRIPTS_DIR)/util.tcl

proc say {message} {
  puts "eco1_apply: $message"
  flush stdout
}

proc stop {message} {
  utl::error FLW 971 "eco1_apply: $message"
}

foreach name {ECO1_START ECO1_CONE ECO_DIR ECO_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

read_db $::env(ECO1_START)
set block [ord::get_db_block]
set db [ord::get_db]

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

# Start the incremental global route, as the timing ECO's resize does
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Read the cone
set cone_cells {}
set cone_masters [dict create]
set cone_pins {}
set targets {}
set leaves [dict create]
set file [open $::env(ECO1_CONE)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lappend cone_cells [lindex $fields 1]
      dict set cone_masters [lindex $fields 1] [lindex $fields 2]
    }
    pin {
      lappend cone_pins [lrange $fields 1 3]
    }
    target {
      lappend targets [lrange $fields 1 3]
    }
    leaf {
      dict set leaves [lindex $fields 1] [lrange $fields 2 4]
    }
    default {
      stop "unexpected line in $::env(ECO1_CONE): $line"
    }
  }
}
close $file
if {![llength $cone_cells] || ![llength $targets]} {
  stop "$::env(ECO1_CONE) holds no cone"
}

# Map each outside net to the database's net on the same register pin
# The database has buffered high-fanout registers, such as the reset, since
# synthesis. A new cell joins the buffered net of that register whose driver
# lies nearest to the changed registers, so that no long wire is added.
proc centre {instance} {
  set box [$instance getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set reference_x 0.0
set reference_y 0.0
foreach target $targets {
  set instance [$block findInst [lindex $target 0]]
  if {$instance eq "NULL"} {
    stop "register [lindex $target 0] is not in the database"
  }
  lassign [centre $instance] x y
  set reference_x [expr {$reference_x + $x / [llength $targets]}]
  set reference_y [expr {$reference_y + $y / [llength $targets]}]
}
proc buffered_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|HB)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && [lsearch -exact $found $next] < 0} {
          lappend found $next
          lappend queue $next
        }
      }
    }
  }
  return $found
}
set net_map [dict create]
set rejoined 0
dict for {name leaf} $leaves {
  lassign $leaf kind owner pin
  if {$kind ne "register"} {
    stop "the cone reaches $kind $owner, and only registers are expected"
  }
  set instance [$block findInst $owner]
  if {$instance eq "NULL"} {
    stop "register $owner is not in the database"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "register pin $owner/$pin has no net in the database"
  }
  set best [$iterm getNet]
  set best_distance ""
  foreach net [buffered_nets [$iterm getNet]] {
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT"} {
        lassign [centre [$driver getInst]] x y
        set distance [expr {abs($x - $reference_x) + abs($y - $reference_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best ne [$iterm getNet]} {
    incr rejoined
  }
  dict set net_map $name $best
}
say "[dict size $leaves] outside nets mapped, $rejoined of them to a buffered copy nearer the cone"
set outside_nets [dict create]
foreach net [dict values $net_map] {
  dict set outside_nets [$net getName] 1
}

# Create the cone's cells and nets, named after their unit
set added {}
set cell_map [dict create]
set index 0
foreach name $cone_cells {
  set master [$db findMaster [dict get $cone_masters $name]]
  if {$master eq "NULL"} {
    stop "no master [dict get $cone_masters $name]"
  }
  set unit [file dirname $name]
  set new_name [expr {$unit eq "." ? "eco1_cell_$index" : "$unit/eco1_cell_$index"}]
  incr index
  set instance [odb::dbInst_create $block $master $new_name]
  if {$instance eq "NULL"} {
    stop "cannot create $new_name"
  }
  dict set cell_map $name $instance
  lappend added $instance
}
set index 0
foreach pin $cone_pins {
  lassign $pin name mterm net_name
  if {![dict exists $net_map $net_name]} {
    set unit [file dirname $name]
    set new_name [expr {$unit eq "." ? "eco1_net_$index" : "$unit/eco1_net_$index"}]
    incr index
    set net [odb::dbNet_create $block $new_name]
    if {$net eq "NULL"} {
      stop "cannot create net $new_name"
    }
    dict set net_map $net_name $net
  }
  set iterm [[dict get $cell_map $name] findITerm $mterm]
  if {$iterm eq "NULL"} {
    stop "no pin $mterm on the copy of $name"
  }
  $iterm connect [dict get $net_map $net_name]
}

# Move each register's D pin to the new cone
set old_nets {}
set registers {}
foreach target $targets {
  lassign $target name pin net_name
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    stop "register $name is not in the database"
  }
  if {![dict exists $net_map $net_name]} {
    stop "the cone does not drive $net_name"
  }
  set iterm [$instance findITerm $pin]
  lappend old_nets [$iterm getNet]
  lappend registers $instance
  $iterm disconnect
  $iterm connect [dict get $net_map $net_name]
}
say "[llength $added] cells added, [llength $registers] registers moved to the new cone"

# Sweep the gates that no longer drive anything
proc is_boundary {instance} {
  set master [$instance getMaster]
  if {[$master isBlock] || [$instance isDoNotTouch]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAP|FILL|DECAP)} [$master getName]]
}
set removed {}
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
    continue
  }
  set instance [$driver getInst]
  if {[is_boundary $instance]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
      lappend pending $input_net
    }
  }
  lappend removed [list [$instance getName] [[$instance getMaster] getName]]
  odb::dbInst_destroy $instance
  odb::dbNet_destroy $net
}
say "[llength $removed] dead gates swept"

# Give each new cell a target at the mean of the placed pins that it
# connects to: the driver of each outside net, whose other loads lie
# anywhere, and the changed registers' D pins
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set target [dict create]
foreach instance $added {
  set fixed {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set outside [dict exists $outside_nets [$net getName]]
    foreach other [$net getITerms] {
      if {[[$other getInst] getPlacementStatus] eq "NONE"} {
        continue
      }
      if {!$outside || [$other getIoType] eq "OUTPUT"} {
        lappend fixed [pin_centre $other]
      }
    }
  }
  dict set target [$instance getName] $fixed
}
set position [dict create]
set all_fixed [concat {*}[dict values $target]]
set mean_x [expr {[tcl::mathop::+ {*}[lmap point $all_fixed {lindex $point 0}]] / [llength $all_fixed]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap point $all_fixed {lindex $point 1}]] / [llength $all_fixed]}]
foreach instance $added {
  dict set position [$instance getName] [list $mean_x $mean_y]
}

# Relax the targets toward the new neighbours
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach instance $added {
    set points [dict get $target [$instance getName]]
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$instance getName] && [dict exists $position $other_name]} {
          lappend points [dict get $position $other_name]
        }
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set next [$instance getName] [list $x $y]
  }
  set position $next
}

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
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$instance getBBox]
  set is_filler [expr {[[$instance getMaster] getName] in $::env(FILL_CELLS)}]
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

# Place each new cell on the nearest free sites, taking out only the
# fillers that stand there
set fillers_removed {}
foreach instance $added {
  set width [[$instance getMaster] getWidth]
  lassign [dict get $position [$instance getName]] want_x want_y
  set want_x [expr {round($want_x - $width / 2.0)}]
  set best ""
  foreach row $rows {
    set distance_y [expr {abs([lindex $row 0] + $row_height / 2.0 - $want_y)}]
    if {$best ne "" && $distance_y >= [lindex $best 0]} {
      continue
    }
    set x [nearest_gap $row $width $want_x]
    if {$x eq ""} {
      continue
    }
    set cost [expr {$distance_y + abs($x - $want_x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $row]
    }
  }
  if {$best eq ""} {
    foreach row [lrange [lsort -real -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $want_y)}] $row}]] 0 2] {
      set row [lindex $row 1]
      set y [lindex $row 0]
      say "row $row: [expr {[dict exists $taken $y] ? [llength [dict get $taken $y]] : 0}] spans taken"
    }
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
say [format "%d cells placed, %d fillers taken out under them" [llength $added] [llength $fillers_removed]]
check_placement -verbose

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
write_db [file join $eco_dir eco_repaired.odb]

# Record the changes
set file [open [file join $eco_dir changes.tsv] w]
puts $file [join {change instance master reason} \t]
foreach instance $added {
  puts $file [join [list added [$instance getName] [[$instance getMaster] getName] "new cone of the burst number"] \t]
}
foreach cell $removed {
  puts $file [join [concat removed $cell [list "dead gate of the old cone"]] \t]
}
foreach cell $fillers_removed {
  puts $file [join [concat removed $cell [list "filler on a new cell's sites"]] \t]
}
foreach register $registers {
  puts $file [join [list reconnected [$register getName] [[$register getMaster] getName] "D pin to the new cone"] \t]
}
close $file
set file [open [file join $eco_dir touched_nets.txt] w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open [file join $eco_dir summary.tsv] w]
puts $file [join [list added [llength $added]] \t]
puts $file [join [list resized 0] \t]
puts $file [join [list removed [llength $removed]] \t]
puts $file [join [list fillers_removed [llength $fillers_removed]] \t]
puts $file [join [list cells_before $cells_before] \t]
puts $file [join [list touched_nets [dict size $touched]] \t]
puts $file [join [list nets_with_wires $routed] \t]
puts $file [join [list wires_lost [expr {$wired_before - $routed}]] \t]
close $file
say "done"
