# Timing ECO by threshold voltage
#
# Sourced by eco.tcl, with both corners timed in func mode from the extracted
# parasitics. Cells on the paths that miss setup, or come within
# ECO_SETUP_MARGIN of it, are swapped for a faster twin; cells on paths that
# miss hold are swapped for a slower one. A twin has the same size, pins and
# layout (the kit's L, R and SL cells differ only in their implants), so the
# routed wires stand, the fillers stay, and nothing is placed or routed again.
# The SLVT share of the logic cells stays at or below ECO_SLVT_LIMIT.

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
# Hold repair aims at this slack (ps), and at 0 when ECO_HOLD_TARGET is unset
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0}]
set slvt_limit $::env(ECO_SLVT_LIMIT)
set rounds $::env(ECO_MAX_ROUNDS)
set corner_count [llength [sta::scenes]]

# Flavors from slow to fast
set flavors {R L SL}

proc flavor_of {name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    return $flavor
  }
  return ""
}

# Find the twin of a master in another flavor: same name stem, size and pins,
# and a Liberty cell at every corner
set twins [dict create]
proc twin_of {master flavor} {
  global twins corner_count
  set key "[$master getName] $flavor"
  if {[dict exists $twins $key]} {
    return [dict get $twins $key]
  }
  set name [regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] _ASAP7_75t_$flavor]
  set found ""
  set other [[ord::get_db] findMaster $name]
  if {$name ne [$master getName] && $other ne "NULL"
      && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]
      && [lsort [lmap term [$master getMTerms] {$term getName}]] eq [lsort [lmap term [$other getMTerms] {$term getName}]]
      && [llength [get_lib_cells -quiet */$name]] >= $corner_count} {
    set found $other
  }
  dict set twins $key $found
  return $found
}

# The clock network: nets that STA traces as clocks and nets that the tree
# step marked. A cell that drives one of them is never swapped.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getId] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getId] 1
  }
}
proc swappable {inst} {
  global clock_nets
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master getType] ne "CORE" || [flavor_of [$master getName]] eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $clock_nets [$net getId]]} {
      return 0
    }
  }
  return 1
}

# Count the SLVT cells among the logic cells, as the cell share check does
proc slvt_count {} {
  global block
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

# Worst slack through the pins of a cell (its timing instance), in ps
proc cell_slack {cell kind} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cells of a path's data part, from its end back to the launching
# register, each as its database and its timing instance. ::data_port tells
# whether that part starts or ends at a port.
proc data_cells {path_end} {
  set cells {}
  set names [dict create]
  set first 1
  set ::data_port 0
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      # A port on the data part: the path's end or its start
      set ::data_port 1
      set first 0
      continue
    }
    set cell [$pin instance]
    if {$cell eq "" || $cell eq "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    if {![dict exists $names [$inst getName]]} {
      dict set names [$inst getName] 1
      lappend cells [list $inst $cell]
    }
    # The launching register's clock pin ends the data part
    if {!$first && [sta::pin_direction $pin] eq "input" && [[$inst getMaster] isSequential]} {
      break
    }
    set first 0
  }
  return $cells
}

# Worst and total slack, in ps, as STA reports them in the constraints' unit
proc timing_figures {} {
  list [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]
}
proc describe {figures} {
  lassign $figures wns tns hold_fast hold_slow
  format "setup WNS %.1f ps, TNS %.3f ns (slow), hold WNS %.1f ps (fast), %.1f ps (slow)" \
    $wns [expr {$tns / 1000.0}] $hold_fast $hold_slow
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
# Macro clock taps to their plan by threshold voltage (flow/scripts/eco_clock_vt.tcl)
source [file join [file dirname [info script]] eco_clock_vt.tcl]

set start [timing_figures]
lassign [slvt_count] slvt logic
set slvt_goal [expr {int(floor($slvt_limit * $logic / 100.0))}]
say [format "vt: %d of %d logic cells SLVT (%.2f%%), at most %d (%s%%)" $slvt $logic \
  [expr {100.0 * $slvt / $logic}] $slvt_goal $slvt_limit]
say "vt: before, [describe $start]"

# Setup: swap the cells of every path within the margin to the fastest twin
# that the SLVT limit allows, then undo each swap that takes a path through
# the cell below the hold margin, or below its own hold slack if that was
# already lower
set setup_swaps 0
set hold_undone 0
proc setup_rounds {pass} {
  global rounds setup_margin hold_margin slvt slvt_goal setup_swaps hold_undone
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [timing_figures]
    # Read every path's cells before any further timing query, which frees
    # the paths
    set paths {}
    foreach path [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $setup_margin] {
      if {[$path slack] * 1e12 < $setup_margin} {
        lappend paths [data_cells $path]
      }
    }
    if {![llength $paths]} {
      say "vt: setup pass $pass round $round, no path within $setup_margin ps"
      break
    }
    set batch {}
    set seen [dict create]
    foreach path $paths {
      foreach pair $path {
        lassign $pair inst cell
        if {[dict exists $seen [$inst getName]] || ![swappable $inst]} {
          continue
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        set flavor [flavor_of [$master getName]]
        set target ""
        if {$flavor ne "SL" && $slvt < $slvt_goal} {
          set target [twin_of $master SL]
        }
        if {$target eq "" && $flavor eq "R"} {
          set target [twin_of $master L]
        }
        if {$target eq ""} {
          continue
        }
        lappend batch [list $inst $master $target [cell_slack $cell slack_min] $cell [cell_slack $cell slack_max]]
        if {[string match *_SL [$target getName]]} {
          incr slvt
        }
      }
    }
    if {![llength $batch]} {
      say "vt: setup pass $pass round $round, [llength $paths] paths within $setup_margin ps and no cell left to swap"
      break
    }
    foreach entry $batch {
      [lindex $entry 0] swapMaster [lindex $entry 2]
    }
    # Undo a swap that takes a path through the cell below the hold margin,
    # or that leaves the cell's own setup slack lower than before (a twin
    # whose tables do not match its flavor)
    set kept {}
    set undone {}
    foreach entry $batch {
      lassign $entry inst master target hold_before cell setup_before
      if {[cell_slack $cell slack_min] < min($hold_margin, $hold_before)} {
        lappend undone $entry
        incr hold_undone
      } elseif {[cell_slack $cell slack_max] < $setup_before - 0.5} {
        lappend undone $entry
        say "vt: $target on [$inst getName] slowed it, undone"
      } else {
        lappend kept $entry
      }
    }
    foreach entry $undone {
      lassign $entry inst master target
      $inst swapMaster $master
      if {[string match *_SL [$target getName]]} {
        incr slvt -1
      }
    }
    set now [timing_figures]

    # Undo the whole round if it lost setup
    if {[lindex $now 0] < [lindex $before 0] - 0.5} {
      foreach entry $kept {
        lassign $entry inst master target
        $inst swapMaster $master
        if {[string match *_SL [$target getName]]} {
          incr slvt -1
        }
      }
      say "vt: setup pass $pass round $round lost setup ([describe $now]), undone"
      break
    }
    incr setup_swaps [llength $kept]
    say "vt: setup pass $pass round $round, [llength $paths] paths, [llength $kept] of [llength $batch] swaps kept, [describe $now]"
    if {![llength $kept] || [lindex $now 0] <= [lindex $before 0] && [lindex $now 1] <= [lindex $before 1]} {
      break
    }
  }
}
setup_rounds 1

# Useful skew by threshold voltage. Where a path still misses setup once its
# cells are at their fastest twins, the leaf buffer that clocks its capturing
# register, or else the buffer that drives that leaf, takes its next slower
# twin (SL, then L, then R), which delays those registers' clock by a few ps
# with the same layout. A step is kept only if the worst setup slack gains
# at least 0.3 ps, hold through every register below the buffer stays at or
# above ECO_SKEW_HOLD_MARGIN (or its own slack, if that was lower), the
# design's worst hold slack at each corner stays at or above the lower of
# its value before and that margin, and no register below clocks after
# ECO_CLOCK_LATEST ps at SS, so that insertion in shift mode, whose scan
# clock reaches the clk_dsp root about 28 ps after the functional clock,
# stays under 350 ps. The north and south port registers, clocked from
# 288.0 to 312.5 ps in run signoff-6, then stay inside their window of 280
# to 350 ps. The ECO's timing equals sign-off's (run signoff-5), so the margin is
# smaller than the flow's. In run signoff-6 the one path left after the
# swaps (lane 4's CORDIC pair stage, -6.3 ps) was captured 49 ps earlier
# than it was launched.
set clock_latest $::env(ECO_CLOCK_LATEST)
# The register and macro clock pins below a clock buffer, through the
# tree's buffers and inverters
proc clock_sinks {inst} {
  set sinks {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } else {
        lappend sinks [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}
proc sinks_hold {sinks} {
  set worst 1e30
  foreach clock_pin $sinks {
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $clock_pin] -filter "direction==input"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc sinks_latest {sinks} {
  set latest 0.0
  foreach clock_pin $sinks {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

set skew_hold_margin $::env(ECO_SKEW_HOLD_MARGIN)
set skew_swaps {}
for {set step 1} {$step <= $::env(ECO_SKEW_STEPS)} {incr step} {
  sta::delays_invalid
  set before [timing_figures]
  if {[lindex $before 0] >= 0} {
    break
  }
  # Read the end pins before any other query, which frees the paths
  set end_pins {}
  foreach path [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
      -endpoint_path_count 1 -slack_max 0] {
    lappend end_pins [lindex [[$path path] pins] 0]
  }
  # The capturing registers' leaf buffers of the failing paths, then the
  # buffers that drive those leaves
  set leaves {}
  foreach end_pin $end_pins {
    if {[$end_pin is_top_level_port]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects [$end_pin instance] -filter "is_clock==1"]
    if {$clock_pin eq ""} {
      continue
    }
    set clock_net [get_nets -quiet -of_objects $clock_pin]
    if {$clock_net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $clock_net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[lsearch -exact $leaves $leaf] < 0} {
      lappend leaves $leaf
    }
  }
  set candidates $leaves
  foreach leaf $leaves {
    set feed [[$leaf findITerm A] getNet]
    if {$feed ne "NULL" && [$feed getFirstOutput] ne "NULL"} {
      set parent [[$feed getFirstOutput] getInst]
      if {[lsearch -exact $candidates $parent] < 0} {
        lappend candidates $parent
      }
    }
  }
  set taken 0
  foreach inst $candidates {
    set master [$inst getMaster]
    set index [lsearch -exact $flavors [flavor_of [$master getName]]]
    if {![regexp {^BUF} [$master getName]] || $index <= 0} {
      continue
    }
    set target [twin_of $master [lindex $flavors [expr {$index - 1}]]]
    if {$target eq ""} {
      continue
    }
    set sinks [clock_sinks $inst]
    set hold_before [sinks_hold $sinks]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $target
    # Time the whole design again: after a swap on a branch buffer the
    # incremental update reported -718 ps on paths that a new session timed
    # at -13 ps, and kept that figure after the swap was undone
    sta::delays_invalid
    set now [timing_figures]
    set hold_after [sinks_hold $sinks]
    set latest [sinks_latest $sinks]
    set clock_ok [expr {$hold_after >= min($skew_hold_margin, $hold_before)
        && [lindex $now 2] >= min([lindex $before 2], $skew_hold_margin)
        && [lindex $now 3] >= min([lindex $before 3], $skew_hold_margin)
        && $latest <= $clock_latest}]
    if {$clock_ok && [lindex $now 0] >= [lindex $before 0] + 0.3} {
      $inst setDoNotTouch $touch
      lappend skew_swaps [list $inst $master $target]
      say [format "vt: skew step %d, %s to %s (%d clock pins below), %s, their hold %.1f to %.1f ps, latest clock %.1f ps" \
        $step [$inst getName] [$target getName] [llength $sinks] [describe $now] $hold_before $hold_after $latest]
      set taken 1
      break
    }
    # A step that helps the failing ends but moves the worst path elsewhere
    # is kept if swaps on the new worst paths then gain on the worst slack
    # before the step; otherwise it is undone with those swaps
    set ends_after 1e30
    foreach end_pin $end_pins {
      set ends_after [expr {min($ends_after, [get_property $end_pin slack_max])}]
    }
    if {$clock_ok && $ends_after >= [lindex $before 0] + 0.3} {
      set snapshot [dict create]
      foreach other [$block getInsts] {
        dict set snapshot [$other getName] [$other getMaster]
      }
      say [format "vt: skew step %d, %s to %s moves the worst path (%s), swapping on it" $step \
        [$inst getName] [$target getName] [describe $now]]
      setup_rounds "$step after the skew"
      sta::delays_invalid
      set repaired [timing_figures]
      set hold_after [sinks_hold $sinks]
      if {[lindex $repaired 0] >= [lindex $before 0] + 0.3
          && $hold_after >= min($skew_hold_margin, $hold_before)
          && [lindex $repaired 2] >= min([lindex $before 2], $skew_hold_margin)
          && [lindex $repaired 3] >= min([lindex $before 3], $skew_hold_margin)} {
        $inst setDoNotTouch $touch
        lappend skew_swaps [list $inst $master $target]
        say [format "vt: skew step %d, %s to %s (%d clock pins below) kept with the swaps, %s, their hold %.1f to %.1f ps, latest clock %.1f ps" \
          $step [$inst getName] [$target getName] [llength $sinks] [describe $repaired] $hold_before $hold_after $latest]
        set taken 1
        break
      }
      foreach other [$block getInsts] {
        if {[$other getMaster] ne [dict get $snapshot [$other getName]]} {
          $other swapMaster [dict get $snapshot [$other getName]]
        }
      }
      lassign [slvt_count] slvt logic
      say [format "vt: skew step %d, the swaps after %s reached %s, undone" $step [$inst getName] [describe $repaired]]
    }
    $inst swapMaster $master
    $inst setDoNotTouch $touch
    sta::delays_invalid
    say [format "vt: skew step %d, %s to %s (%d clock pins below) not kept: %s, their hold %.1f ps, latest clock %.1f ps" \
      $step [$inst getName] [$target getName] [llength $sinks] [describe $now] $hold_after $latest]
  }
  if {!$taken} {
    break
  }
}
if {[llength $skew_swaps]} {
  setup_rounds 2
}
say "vt: [llength $skew_swaps] leaf buffers slowed for setup"

# Hold: swap the cells of every path that misses hold to the next slower
# twin where setup through the cell keeps 20 ps over its margin, and undo
# each swap that leaves less than the margin
set hold_swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  set before [timing_figures]
  set paths {}
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_target] {
    if {[$path slack] * 1e12 < $hold_target} {
      lappend paths [data_cells $path]
    }
  }

  # Shift-mode misses that start or end at a port: their data path is the
  # func hold path to the same pin, and their slack is the shift slack plus
  # what the func slack has gained. Others, such as crossings that only
  # shift times, are left to the clock roots.
  dict for {pin slack} $shift_misses {
    if {$slack + [hold_slack $pin] - [dict get $func_hold_before $pin] >= $hold_target} {
      continue
    }
    foreach path [sta::find_timing_paths -path_delay min -to [endpoint $pin] -group_path_count 1 -endpoint_path_count 1] {
      set cells [data_cells $path]
      if {$::data_port} {
        lappend paths $cells
      }
    }
  }
  if {![llength $paths]} {
    say "vt: hold round $round, no path misses hold"
    break
  }
  set batch {}
  set seen [dict create]
  foreach path $paths {
    foreach pair $path {
      lassign $pair inst cell
      if {[dict exists $seen [$inst getName]] || ![swappable $inst]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      set index [lsearch -exact $flavors [flavor_of [$master getName]]]
      if {$index <= 0 || [cell_slack $cell slack_max] < $setup_margin + 20.0} {
        continue
      }
      set target [twin_of $master [lindex $flavors [expr {$index - 1}]]]
      if {$target ne ""} {
        lappend batch [list $inst $master $target $cell]
      }
    }
  }
  if {![llength $batch]} {
    say "vt: hold round $round, [llength $paths] paths miss hold and no cell has a slower twin with setup to spare"
    break
  }
  foreach entry $batch {
    [lindex $entry 0] swapMaster [lindex $entry 2]
  }
  set kept {}
  foreach entry $batch {
    lassign $entry inst master target cell
    if {[cell_slack $cell slack_max] < $setup_margin} {
      $inst swapMaster $master
    } else {
      lappend kept $entry
    }
  }
  set now [timing_figures]

  # Undo the whole round if it lost setup or hold
  if {[lindex $now 0] < min([lindex $before 0], $setup_margin) - 0.5
      || min([lindex $now 2], [lindex $now 3]) < min([lindex $before 2], [lindex $before 3]) - 0.5} {
    foreach entry $kept {
      lassign $entry inst master
      $inst swapMaster $master
    }
    say "vt: hold round $round lost slack ([describe $now]), undone"
    break
  }
  foreach entry $kept {
    if {[string match *_SL [[lindex $entry 1] getName]]} {
      incr slvt -1
    }
  }
  incr hold_swaps [llength $kept]
  say "vt: hold round $round, [llength $paths] paths, [llength $kept] of [llength $batch] swaps kept, [describe $now]"
  if {![llength $kept]} {
    break
  }
}

# Keep the result only if it is no worse than the start
set end [timing_figures]
lassign $start wns tns hold_fast hold_slow
lassign $end end_wns end_tns end_hold_fast end_hold_slow
if {$end_wns < $wns - 0.5 || min($end_hold_fast, $end_hold_slow) < min($hold_fast, $hold_slow) - 0.5} {
  say "vt: the design got worse ([describe $end]), so every swap is undone"
  foreach inst [$block getInsts] {
    set name [dict get $masters_before [$inst getName]]
    if {[[$inst getMaster] getName] ne $name} {
      $inst swapMaster [[ord::get_db] findMaster $name]
    }
  }
  set end [timing_figures]
}
lassign [slvt_count] slvt logic
say [format "vt: after, %s, SLVT %.2f%%" [describe $end] [expr {100.0 * $slvt / $logic}]]

# Record the swaps and write the database for the route session, which has
# nothing to route unless a clock tap moved
set resized {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [dict get $masters_before [$inst getName]]} {
    lappend resized $inst
  }
}
set file [open [file join $eco_dir changes.tsv] w]
puts $file [join {change instance from to} \t]
foreach inst $resized {
  puts $file [join [list swapped [$inst getName] [dict get $masters_before [$inst getName]] [[$inst getMaster] getName]] \t]
}
close $file
set file [open [file join $eco_dir summary.tsv] w]
foreach {key value} [list repair vt added 0 resized [llength $resized] removed 0 delay_cells 0 touched_nets 0 \
    nets_with_wires $wired wires_lost $::clock_tap_wires {*}[expr {$::clock_tap_fillers_removed ? {} : {fillers_kept 1}}] setup_swaps $setup_swaps hold_undone $hold_undone \
    hold_swaps $hold_swaps skew_swaps [llength $skew_swaps] tap_swaps $::clock_tap_swaps slvt_share [format %.2f [expr {100.0 * $slvt / $logic}]]] {
  puts $file [join [list $key $value] \t]
}
close $file
write_db [file join $eco_dir eco_repaired.odb]
say "vt: [llength $resized] cells swapped, repair done"
