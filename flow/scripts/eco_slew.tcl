# Slew repair of the routed database
#
# Sourced by eco.tcl after the repair script, which has written
# eco_repaired.odb, changes.tsv and summary.tsv. The session times both
# corners with the extracted parasitics. Run signoff-11 left 24 to 30 load
# pins over the 320 ps slew limit on one scan enable net of the slope fit's
# divider: 84 pins within 21 by 14 um, driven by a BUFx24 whose own output
# slew was 66 ps, and 350 ps at its far loads once routed, where the flow's
# repair had estimated them under its 240 ps target. Each net with a load
# over ECO_SLEW_LIMIT keeps its driver. Its loads over the target
# (ECO_SLEW_LIMIT less ECO_SLEW_MARGIN percent) are gathered, worst first,
# into groups of at most ECO_SLEW_GROUP pins within ECO_SLEW_RADIUS um of the
# group's worst pin, and each group moves behind one ECO_SLEW_BUFFER at its
# centre. Only the new buffers are legalized, and the wires of the nets
# whose pins changed are destroyed within an incremental global route, so
# that the route session routes them. The summary and the change list are
# then written again with the buffers added.

foreach name {ECO_SLEW_LIMIT ECO_SLEW_MARGIN ECO_SLEW_GROUP ECO_SLEW_RADIUS ECO_SLEW_BUFFER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "slew: $name is not set"
  }
}
set slew_limit $::env(ECO_SLEW_LIMIT)
set slew_target [expr {$slew_limit * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
set slew_group $::env(ECO_SLEW_GROUP)
set slew_radius $::env(ECO_SLEW_RADIUS)
if {[[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)] eq "NULL"} {
  stop "slew: no cell $::env(ECO_SLEW_BUFFER)"
}

# Pins over the limit, both corners, from the timer's own check report
# Every line of the report must parse: a line that does not stops the stage.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      stop "slew: cannot parse the line '$line' of the slew check report"
    }
    dict set pins $pin $slew
  }
  if {[dict size $pins] != [sta::max_slew_violation_count]} {
    stop "slew: the report lists [dict size $pins] pins, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

proc pin_slew {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    stop "slew: no pin $name"
  }
  # In the kit's time unit, ps
  get_property $pin slew_max
}

set violators [slew_violators]
set worst_before 0.0
dict for {pin slew} $violators {
  set worst_before [expr {max($worst_before, $slew)}]
}
say [format "slew: %d pins over %.0f ps before the repair, worst %.1f ps" [dict size $violators] $slew_limit $worst_before]

# The nets of those pins, as the timer and the database name them
set slew_nets [dict create]
dict for {pin slew} $violators {
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1} {
    stop "slew: no single pin $pin"
  }
  set iterm [lindex [sta::sta_to_db_pin $sta_pin] 0]
  if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
    stop "slew: $pin is not a connected pin of a cell"
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    stop "slew: $pin is on [$net getName], a [$net getSigType] net, which this repair does not buffer"
  }
  dict set slew_nets [$net getName] [list $net [get_nets -of_objects $sta_pin]]
}

set slew_buffers {}
set slew_moved 0
if {[dict size $slew_nets]} {
  set micron [$block getDbUnitsPerMicron]
  if {!$::clock_tap_fillers_removed} {
    remove_fillers
  }
  set masters_before [dict create]
  foreach instance [$block getInsts] {
    dict set masters_before [$instance getName] 1
  }
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental

  set touched [dict create]
  dict for {name nets} $slew_nets {
    lassign $nets net sta_net
    # The loads over the target, with their slew and place (pins are kept
    # as the timer's objects, whose names need no escaping)
    set loads {}
    set load_count 0
    foreach sta_pin [get_pins -of_objects $sta_net] {
      if {[get_property $sta_pin direction] ne "input"} {
        continue
      }
      incr load_count
      # slew_max is in the kit's time unit, ps
      set slew [get_property $sta_pin slew_max]
      if {$slew > $slew_target} {
        set iterm [lindex [sta::sta_to_db_pin $sta_pin] 0]
        if {$iterm eq "NULL" || $iterm eq ""} {
          stop "slew: [get_full_name $sta_pin] is not a pin of a cell"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          stop "slew: [get_full_name $sta_pin] has no place"
        }
        lappend loads [list $sta_pin $slew [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
      }
    }
    if {$load_count != [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} {
      stop "slew: the timer and the database disagree on the loads of $name"
    }
    set loads [lsort -real -decreasing -index 1 $loads]
    say [format "slew: net %s, %d of %d loads over %.0f ps" $name [llength $loads] $load_count $slew_target]

    # Group them, worst pin first
    while {[llength $loads]} {
      lassign [lindex $loads 0] seed_pin seed_slew seed_x seed_y
      set near {}
      foreach load $loads {
        lassign $load pin slew x y
        set distance [expr {hypot($x - $seed_x, $y - $seed_y)}]
        if {$distance <= $slew_radius} {
          lappend near [list $distance $load]
        }
      }
      set group [lmap entry [lrange [lsort -real -index 0 $near] 0 [expr {$slew_group - 1}]] {lindex $entry 1}]
      set pins [lmap load $group {lindex $load 0}]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 2]}]
        set sum_y [expr {$sum_y + [lindex $load 3]}]
      }
      set index [llength $slew_buffers]
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      # insert_buffer appends a number to both names and returns the buffer
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pins \
        -location $centre -buffer_name slew_eco_$index -net_name slew_eco_net_$index]]
      if {$buffer eq "NULL" || $buffer eq ""} {
        stop "slew: insert_buffer made no buffer slew_eco_$index"
      }
      set output [$buffer getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        stop "slew: [$buffer getName] drives no net"
      }
      set driven [llength [[$output getNet] getITerms]]
      if {$driven != [llength $group] + 1} {
        stop "slew: [$buffer getName] has [expr {$driven - 1}] loads, not [llength $group]"
      }
      lappend slew_buffers [$buffer getName]
      incr slew_moved [llength $group]
      say [format "slew: %s at (%.2f, %.2f) um drives %d loads of %s, worst %.1f ps" \
        [$buffer getName] {*}$centre [llength $group] $name $seed_slew]
      set left {}
      foreach load $loads {
        if {[lindex $load 0] ni $pins} {
          lappend left $load
        }
      }
      set loads $left
    }
  }

  # Legalize the new buffers alone
  set locked {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $masters_before [$instance getName]]} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose

  # Destroy the wires of the nets whose pins changed, and of every net on a
  # new buffer
  foreach buffer $slew_buffers {
    foreach iterm [[$block findInst $buffer] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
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
  global_route -end_incremental
  say "slew: [llength $slew_buffers] buffers drive $slew_moved loads, $destroyed wires destroyed on [dict size $touched] nets"

  # Write the summary and the change list again, with the buffers
  set summary [list]
  set file [open [file join $eco_dir summary.tsv]]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] key value
    if {$key eq "fillers_kept"} {
      continue
    }
    if {$key eq "added"} {
      set value [expr {$value + [llength $slew_buffers]}]
    } elseif {$key eq "wires_lost"} {
      set value [expr {$value + $destroyed}]
    } elseif {$key eq "touched_nets"} {
      set value [expr {$value + [dict size $touched]}]
    } elseif {$key eq "nets_with_wires"} {
      set value 0
      foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
          incr value
        }
      }
    }
    lappend summary $key $value
  }
  close $file
  set file [open [file join $eco_dir summary.tsv] w]
  foreach {key value} $summary {
    puts $file [join [list $key $value] \t]
  }
  puts $file [join [list slew_buffers [llength $slew_buffers]] \t]
  puts $file [join [list slew_loads_moved $slew_moved] \t]
  close $file
  set file [open [file join $eco_dir changes.tsv] a]
  foreach buffer $slew_buffers {
    puts $file [join [list added $buffer {} $::env(ECO_SLEW_BUFFER)] \t]
  }
  close $file
  write_db [file join $eco_dir eco_repaired.odb]
} else {
  set file [open [file join $eco_dir summary.tsv] a]
  puts $file [join [list slew_buffers 0] \t]
  close $file
}
say "slew: done"
