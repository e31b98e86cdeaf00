# Threshold voltage recovery

# The step runs in procedures of its own namespace, so that the globals of
# the report stage stay untouched.
namespace eval vt_recover {

variable block
variable db
variable source

proc say {message} {
  puts "vt_recover: $message"
  flush stdout
}

# Estimate parasitics. Extraction here would drop the router's patch wires
# before the final database and DEF are written, which left 31,718 M2
# min-area faults in the routing check of run signoff-2, so the step
# estimates, and the 20 ps margin covers the difference.
proc get_parasitics {} {
  variable source
  if {[grt::have_routes]} {
    set source global_routing
    say "estimating parasitics from the global route"
    estimate_parasitics -global_routing
  } else {
    set source placement
    say "no global route in the database, so parasitics are estimated from the placement"
    estimate_parasitics -placement
  }
}

# Re-estimate after a change of cells, since a master swap drops the
# estimated parasitics of the nets on the cell
proc refresh {} {
  variable source
  estimate_parasitics -$source
}

proc measure {} {
  list [sta::worst_slack -corner slow -max] \
    [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] \
    [sta::worst_slack -corner slow -min]
}

# Tell whether the design lost more than the tolerance of setup slack or of
# hold slack at the slow corner, or any hold slack at the fast corner
proc worse {now base tolerance} {
  lassign $now wns tns hold hold_slow
  lassign $base base_wns base_tns base_hold base_hold_slow
  expr {$wns < $base_wns - $tolerance || $tns < $base_tns - $tolerance
    || $hold < $base_hold || $hold_slow < $base_hold_slow - $tolerance}
}

proc figures {wns tns hold hold_slow} {
  format "setup WNS %.2f ps, TNS %.3f ns (slow), hold WNS %.2f ps (fast), %.2f ps (slow)" \
    $wns [expr {$tns / 1000.0}] $hold $hold_slow
}

# Worst setup slack over a list of pins, counted as infinite on a pin that
# no path reaches. A pin's slack is the worst over the corners, which for
# setup is the slow one.
proc slack_through {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Count SLVT cells among the logic cells, by the rule of the cell share check
proc count_cells {} {
  variable block
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $slvt $logic
}

proc share {slvt logic} {
  expr {$logic ? 100.0 * $slvt / $logic : 0.0}
}

# Find the LVT twin of an SLVT master, one with the same size and pins
# that both corners can time
proc twin_of {master} {
  variable db
  set name [regsub {_SL$} [$master getName] _L]
  set twin [$db findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  set pins {}
  foreach terms [list [$master getMTerms] [$twin getMTerms]] {
    set names {}
    foreach term $terms {
      lappend names [$term getName]
    }
    lappend pins [lsort $names]
  }
  if {[lindex $pins 0] ne [lindex $pins 1] || [llength [get_lib_cells -quiet */$name]] < [llength [sta::scenes]]} {
    return ""
  }
  return $twin
}

# List the pins whose slack a swap must keep: those of the cell and the
# outputs of the combinational cells that it drives. STA keeps the worst
# slew at a pin, so the slower edge of a swapped cell slows every path
# through its loads, also those that never pass the cell itself.
proc watched_pins {inst} {
  set pins [get_pins -of_objects $inst]
  foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach load [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==input"]] {
      set master [[sta::sta_to_db_inst $load] getMaster]
      if {[$master getType] eq "CORE" && ![$master isSequential]} {
        lappend pins {*}[get_pins -quiet -of_objects $load -filter "direction==output"]
      }
    }
  }
  return $pins
}

proc revert {entries} {
  foreach entry $entries {
    [lindex $entry 0] swapMaster [lindex $entry 1]
  }
}

proc recover {} {
  variable block
  variable db
  variable source
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Check that the design can be timed
  if {$block eq "NULL" || $block eq ""} {
    utl::error FLW 941 "vt_recover: no design is loaded"
  }
  foreach corner {slow fast} {
    if {$corner ni [sta::scenes]} {
      utl::error FLW 942 "vt_recover: no $corner corner (corners: [sta::scenes])"
    }
  }
  if {[llength [all_clocks]] == 0} {
    utl::error FLW 943 "vt_recover: the constraints define no clock"
  }

  # Propagate the clocks here, because the report stage does so only after
  # this step
  set_propagated_clock [all_clocks]

  # Count signal nets and the routed ones among them
  set signal_nets 0
  set routed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }

  say "$routed_nets of $signal_nets signal nets carry wires"
  get_parasitics

  # Check that the nets carry parasitics
  sta::with_output_to_variable annotation {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    utl::error FLW 944 "vt_recover: cannot read the parasitic annotation report"
  }
  if {$signal_nets == 0 || $unannotated > $signal_nets / 10} {
    utl::error FLW 945 "vt_recover: $unannotated of $signal_nets nets have no parasitics"
  }
  say "parasitics from $source, $unannotated of $signal_nets nets without them"

  # Time the design before any change
  set base [measure]
  lassign $base base_wns base_tns base_hold base_hold_slow
  lassign [count_cells] slvt logic
  set base_slvt $slvt
  if {$logic == 0} {
    utl::error FLW 946 "vt_recover: no logic cells in the design"
  }
  say [format "SLVT share %.2f%% (%d of %d cells)" [share $slvt $logic] $slvt $logic]
  say "before: [figures {*}$base]"

  # Collect the clock nets, both those that STA traces and those that the
  # clock tree step marked
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getId] 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getId] 1
    }
  }

  # Pick SLVT cells off the clock network that have a twin
  set candidates {}
  set twins [dict create]
  set on_clock 0
  set no_twin 0
  set fixed 0
  foreach inst [sta::network_leaf_instances] {
    set dbi [sta::sta_to_db_inst $inst]
    set master [$dbi getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_SL $name] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    if {$name eq "BUFx12f_ASAP7_75t_SL"} {
      incr on_clock
      continue
    }
    if {[$dbi isDoNotTouch]} {
      incr fixed
      continue
    }
    set clocked 0
    foreach iterm [$dbi getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets [$net getId]]} {
        set clocked 1
        break
      }
    }
    if {$clocked} {
      incr on_clock
      continue
    }
    if {![dict exists $twins $name]} {
      dict set twins $name [twin_of $master]
    }
    set twin [dict get $twins $name]
    if {$twin eq ""} {
      incr no_twin
      continue
    }
    set pins [watched_pins $inst]
    lappend candidates [list $dbi $master $twin $pins [slack_through $pins]]
  }
  set candidates [lsort -real -decreasing -index 4 $candidates]
  say "[llength $candidates] candidates, $on_clock SLVT cells on clock nets, $no_twin without an LVT twin, $fixed fixed"

  # Swap in batches, most slack first, until the share reaches the target.
  # Keep 20 ps of setup slack through every swapped cell, to cover the
  # difference between this session's parasitics and the sign-off extraction.
  set target_pct 25.0
  set margin 20.0
  # Allow setup WNS and TNS and slow-corner hold to lose 1 ps, for slew and
  # load changes beyond the watched pins
  set tolerance 1.0
  set largest_batch 2000
  set smallest_batch 125
  set goal [expr {int(floor($target_pct * $logic / 100.0))}]
  set batch_size $largest_batch
  set position 0
  set kept_all {}
  set tried 0
  set undone_total 0
  set passed 0
  set furthest 0
  set dropped 0
  set batch_count 0
  set stop_reason "no candidate left"
  while {$slvt > $goal && $position < [llength $candidates]} {

    # Take the next candidates that still have the margin
    set first $position
    set wanted [expr {min($batch_size, $slvt - $goal)}]
    set batch {}
    while {[llength $batch] < $wanted && $position < [llength $candidates]} {
      set entry [lindex $candidates $position]
      incr position
      if {[slack_through [lindex $entry 3]] < $margin} {
        if {$position > $furthest} {
          incr passed
        }
        continue
      }
      lappend batch $entry
    }
    set furthest [expr {max($furthest, $position)}]
    if {![llength $batch]} {
      break
    }
    incr batch_count

    # Swap, then undo each swap that leaves less than the margin
    foreach entry $batch {
      [lindex $entry 0] swapMaster [lindex $entry 2]
    }
    refresh
    set kept {}
    set undone {}
    foreach entry $batch {
      if {[slack_through [lindex $entry 3]] < $margin} {
        lappend undone $entry
      } else {
        lappend kept $entry
      }
    }
    if {[llength $undone]} {
      revert $undone
      refresh
    }
    incr tried [llength $batch]
    incr undone_total [llength $undone]

    # Undo the whole batch when the design got worse, and retry it in
    # halves. A swapped cell loads its driver less, which can speed up a
    # hold path through a side branch.
    set now [measure]
    if {[worse $now $base $tolerance]} {
      revert $kept
      refresh
      incr undone_total [llength $kept]
      say "batch $batch_count: [llength $batch] swapped, all undone, since [figures {*}$now]"
      if {[llength $batch] > $smallest_batch} {
        set batch_size [expr {max($smallest_batch, [llength $batch] / 2)}]
        set position $first
      } elseif {[incr dropped] >= 3} {
        set stop_reason "three small batches made the design worse"
        break
      }
      continue
    }

    lappend kept_all {*}$kept
    set slvt [expr {$slvt - [llength $kept]}]
    set batch_size [expr {min($largest_batch, 2 * $batch_size)}]
    say [format "batch %d: %d swapped, %d undone, share %.2f%%, %s" $batch_count \
      [llength $batch] [llength $undone] [share $slvt $logic] [figures {*}$now]]
  }
  if {$slvt <= $goal} {
    set stop_reason "target reached"
  }

  # Keep the result only if setup and hold hold their ground
  set now [measure]
  if {[worse $now $base $tolerance]} {
    say "the design got worse ([figures {*}$now]), so every swap of this step is reverted"
    set stop_reason "$stop_reason, then every swap reverted"
    revert $kept_all
    refresh
    set kept_all {}
    set now [measure]
  }
  lassign $now wns tns hold hold_slow

  # Report
  lassign [count_cells] slvt logic
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  say "stopped after $batch_count batches: $stop_reason"
  say "$tried swaps tried, $undone_total undone, [llength $kept_all] kept, $passed candidates passed over for lack of slack"
  say [format "%-22s %12s %12s" "" before after]
  say [format "%-22s %11.2f%% %11.2f%%" "SLVT share" [share $base_slvt $logic] [share $slvt $logic]]
  say [format "%-22s %12d %12d" "SLVT cells" $base_slvt $slvt]
  say [format "%-22s %12.2f %12.2f" "setup WNS slow (ps)" $base_wns $wns]
  say [format "%-22s %12.3f %12.3f" "setup TNS slow (ns)" [expr {$base_tns / 1000.0}] [expr {$tns / 1000.0}]]
  say [format "%-22s %12.2f %12.2f" "hold WNS fast (ps)" $base_hold $hold]
  say [format "%-22s %12.2f %12.2f" "hold WNS slow (ps)" $base_hold_slow $hold_slow]
  say [format "run time %.0f s, target %.0f%%, margin %.0f ps" $seconds $target_pct $margin]
}

}

vt_recover::recover
