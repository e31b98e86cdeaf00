# Timing ECO by sizing and hold buffers, with a route of the changes
#
# Sourced by eco.tcl, with both corners timed in func mode. Its one run, on
# run signoff-4, lost setup to delay cells on shared D pins (runs/eco-2).

# Take the fillers out, then record every cell, the pins of every net and
# the nets that have wires
remove_fillers
set wired_before 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired_before
  }
}
set masters_before [dict create]
foreach instance [$block getInsts] {
  dict set masters_before [$instance getName] [[$instance getMaster] getName]
}
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Start the incremental global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Repair setup, then hold, within explicit margins and iteration bounds
# Pin swaps and buffer removal are left out, so that every change shows as a
# new or resized cell or a net whose pins changed. Setup is repaired by sizing
# alone, because rebuffering builds its trees from global routes, which the
# incremental start does not give for every net (RSZ-0074).
set bounds [list -max_iterations $::env(ECO_MAX_ITERATIONS) -skip_pin_swap -skip_buffer_removal]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning {*}$bounds
say "setup repaired, [figures]"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$bounds
say "hold repaired, [figures]"

# Delay what the hold repair left, one cell at a time
# RSZ-0064 leaves endpoints that the repair gives up on. Shift misses count
# with the func slack that they have gained so far.
set delay_cells {}
proc insert_delay {name} {
  global block delay_cells
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set location [[sta::sta_to_db_inst [[lindex $pin 0] instance]] getLocation]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      stop "no pin or port $name"
    }
    set box [$bterm getBBox]
    set location [list [$box xMin] [$box yMin]]
  }
  set micron [$block getDbUnitsPerMicron]
  set index [llength $delay_cells]
  insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [endpoint $name] \
    -location [list [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}]] \
    -buffer_name hold_eco_$index -net_name hold_eco_net_$index
  lappend delay_cells hold_eco_$index
}
set margin $::env(ECO_HOLD_MARGIN)
for {set step 0} {$step < $::env(ECO_DELAY_STEPS)} {incr step} {
  set short {}
  foreach corner {slow fast} {
    foreach path [sta::find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -slack_max 0] {
      lappend short [get_full_name [$path pin]]
    }
  }
  dict for {pin slack} $shift_misses {
    set gained [expr {[hold_slack $pin] - [dict get $func_hold_before $pin]}]
    if {$slack + $gained < $margin} {
      lappend short $pin
    }
  }
  set short [lsort -unique $short]
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    say [format "delay cell %d before %s, hold %.1f ps in func" [llength $delay_cells] $pin [hold_slack $pin]]
    insert_delay $pin
  }
}
say "[llength $delay_cells] delay cells, [figures]"

# Sort the cells into added, resized and unchanged
set added {}
set resized {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $masters_before $name]} {
    lappend added $instance
  } elseif {[dict get $masters_before $name] ne [[$instance getMaster] getName]} {
    lappend resized $instance
  }
}
set removed 0
dict for {name master} $masters_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
say "[llength $added] cells added, [llength $resized] resized, $removed removed"

# Legalize only the added and resized cells
set locked {}
set moving [dict create]
foreach instance [concat $added $resized] {
  dict set moving [$instance getName] 1
}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED" && ![dict exists $moving [$instance getName]]} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement -verbose
say "[llength $locked] cells held in place"

# Destroy the wires of every net whose pins changed or moved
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
foreach instance [concat $added $resized] {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
say "[destroy_wires [dict values $touched]] wires destroyed on [dict size $touched] touched nets"
global_route -end_incremental

# Write the repaired database for the route session, with the wire count
# that shows how much the router must redo
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
say "$routed of [llength [$block getNets]] nets keep their wires"
write_db [file join $eco_dir eco_repaired.odb]

# Record the changes
set file [open [file join $eco_dir changes.tsv] w]
puts $file [join {change instance from to} \t]
foreach instance $added {
  puts $file [join [list added [$instance getName] {} [[$instance getMaster] getName]] \t]
}
foreach instance $resized {
  puts $file [join [list resized [$instance getName] [dict get $masters_before [$instance getName]] [[$instance getMaster] getName]] \t]
}
close $file
set file [open [file join $eco_dir summary.tsv] w]
puts $file [join [list added [llength $added]] \t]
puts $file [join [list resized [llength $resized]] \t]
puts $file [join [list removed $removed] \t]
puts $file [join [list delay_cells [llength $delay_cells]] \t]
puts $file [join [list touched_nets [dict size $touched]] \t]
puts $file [join [list nets_with_wires $routed] \t]
puts $file [join [list wires_lost [expr {$wired_before - $routed}]] \t]
close $file
say "repair done"
