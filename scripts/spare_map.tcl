# Spare groups and their clock leaves

set odb_file build/spare/timing/bta_spare.odb
if {[info exists ::env(SPARE_MAP_ODB)]} {
  set odb_file $::env(SPARE_MAP_ODB)
}
set out_dir build/spare/checks/spare_map
if {[info exists ::env(SPARE_MAP_MEASURED)]} {
  set out_dir $::env(SPARE_MAP_MEASURED)
}
set domains {clk_dsp clk_mac clk_cfg}

proc give_up {message} {
  puts "spare_map: FAIL $message"
  exit 1
}

# Read the database
if {![file readable $odb_file]} {
  give_up "cannot read $odb_file"
}
puts "spare_map: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  give_up "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  give_up "$odb_file holds no block"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc pin_point {iterm} {
  global micron
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / $micron}] [expr {$y / $micron}]]
}

# Find the cell of the clock tree's buffers
# The tree is built from one buffer cell. A tree buffer with another cell was
# given a slower threshold twin by the timing ECO (useful skew), so every
# leaf below it is clocked late on purpose.
set tree_cells [dict create]
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)clkbuf_} [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
    dict incr tree_cells [[$inst getMaster] getName]
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  give_up "no clock tree buffers (clkbuf_*) in $odb_file"
}
set tree_cell ""
dict for {cell count} $tree_cells {
  if {$tree_cell eq "" || $count > [dict get $tree_cells $tree_cell]} {
    set tree_cell $cell
  }
}
puts "spare_map: tree buffer cell $tree_cell ([dict get $tree_cells $tree_cell] of $tree_buffers tree buffers)"

# Walk each functional clock from its port
# A net is gated below a clock gate, and scheduled below a macro clock tap,
# a port register delay buffer or a slowed tree buffer. Only the cells of
# the root mux, the tree and the clock gates may pass the clock on.
set leaves {}
set registers [dict create]
set slowed {}
foreach domain $domains {
  set port [$block findBTerm $domain]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "no port net for $domain"
  }
  set queue [list [list [$port getNet] ""]]
  set seen [dict create]
  dict set registers $domain {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net state
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocked 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[$master getType] eq "BLOCK"} {
        continue
      }
      set next $state
      if {[regexp {^ICG} $cell]} {
        set next gated
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict lappend registers $domain [pin_point $iterm]
        incr clocked
        continue
      } elseif {![regexp {^(BUF|INV|CKINV|AO21|AND2)} $cell]} {
        give_up "$domain reaches [$inst getName]/[[$iterm getMTerm] getName] ($cell), which is no clock cell"
      }
      set slow [expr {[regexp {(^|/)clkbuf_} [$inst getName]] && [regexp {^BUF} $cell] && $cell ne $tree_cell}]
      if {$slow} {
        lappend slowed "[$inst getName] ($cell)"
      }
      if {$next eq ""} {
        if {[regexp {(^|/)macro_clock_tap_} [$inst getName]]} {
          set next "macro tap"
        } elseif {[regexp {(^|/)port_clock_delay_} [$inst getName]]} {
          set next "port delay"
        } elseif {$slow} {
          set next "slowed"
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
    if {$clocked} {
      set points {}
      foreach iterm [$net getITerms] {
        lappend points [pin_point $iterm]
      }
      set class [expr {$state eq "" ? "usable" : $state}]
      lappend leaves [list $domain [$net getName] $class $clocked $points]
    }
  }
  if {![llength [dict get $registers $domain]]} {
    give_up "$domain clocks no register"
  }
}
foreach buffer $slowed {
  puts "spare_map: slowed tree buffer $buffer"
}

# Count the leaves of each domain by class
file mkdir $out_dir
set out [open $out_dir/clock_leaves.tsv w]
puts $out "domain\tregisters\tleaves\tusable\tgated\tmacro_tap\tport_delay\tslowed"
foreach domain $domains {
  set counts [dict create usable 0 gated 0 "macro tap" 0 "port delay" 0 slowed 0]
  set total 0
  foreach leaf $leaves {
    lassign $leaf leaf_domain name class
    if {$leaf_domain eq $domain} {
      dict incr counts $class
      incr total
    }
  }
  puts $out [join [list $domain [llength [dict get $registers $domain]] $total [dict get $counts usable] \
    [dict get $counts gated] [dict get $counts "macro tap"] [dict get $counts "port delay"] [dict get $counts slowed]] "\t"]
  puts [format "spare_map: %s, %d registers on %d leaves, %d usable, %d gated, %d scheduled" $domain \
    [llength [dict get $registers $domain]] $total [dict get $counts usable] [dict get $counts gated] \
    [expr {[dict get $counts "macro tap"] + [dict get $counts "port delay"] + [dict get $counts slowed]}]]
}
close $out

# Collect the spares by group and the standard-cell area
set groups [dict create]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {^spare_([0-9]{2})_} [$inst getName] -> group]} {
    dict lappend groups $group [list $inst $area]
  }
}
if {![dict size $groups]} {
  give_up "no spare cells (spare_NN_*) in $odb_file"
}
set out [open $out_dir/design.tsv w]
puts $out "standard_cells\tstandard_cell_area_um2"
puts $out [format "%d\t%.3f" $cells $cell_area]
close $out

# Judge each spare free or used
# A spare is free while no output has a net and every input sits on a tie
# net of its own group
proc is_free {inst group} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp "^spare_${group}_tie_\[0-9\]+\$" [$net getName]]} {
      return 0
    }
  }
  return 1
}

set group_out [open $out_dir/spare_groups.tsv w]
puts $group_out "group\tx_um\ty_um\tcells\tfree\tarea_um2"
set cell_out [open $out_dir/spare_cells.tsv w]
puts $cell_out "group\ttype\tplaced\tfree"
set clock_out [open $out_dir/spare_clocks.tsv w]
puts $clock_out "group\tdomain\tregister_um\tnet\tnet_um\tskipped"
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]

  # Find the centre, the cells by type and the free ones
  set sx 0.0
  set sy 0.0
  set area 0.0
  set free 0
  set types [dict create]
  foreach member $members {
    lassign $member inst cell_area_um2
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set area [expr {$area + $cell_area_um2}]
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} type
    if {![dict exists $types $type]} {
      dict set types $type [list 0 0]
    }
    lassign [dict get $types $type] placed type_free
    incr placed
    if {![regexp {^TIE} $type] && [is_free $inst $group]} {
      incr type_free
      incr free
    }
    dict set types $type [list $placed $type_free]
  }
  set x [expr {$sx / [llength $members]}]
  set y [expr {$sy / [llength $members]}]
  puts $group_out [format "%s\t%.2f\t%.2f\t%d\t%d\t%.3f" $group $x $y [llength $members] $free $area]
  dict for {type counts} $types {
    puts $cell_out [join [list $group $type {*}$counts] "\t"]
  }

  # Find the nearest register and the nearest usable leaf of each domain
  foreach domain $domains {
    set register_distance 1e9
    foreach point [dict get $registers $domain] {
      lassign $point px py
      set register_distance [expr {min($register_distance, abs($px - $x) + abs($py - $y))}]
    }
    set best_net "-"
    set best_distance 1e9
    set skipped {}
    foreach leaf $leaves {
      lassign $leaf leaf_domain name class count points
      if {$leaf_domain ne $domain} {
        continue
      }
      set distance 1e9
      foreach point $points {
        lassign $point px py
        set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
      }
      if {$class eq "usable"} {
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_net $name
        }
      } else {
        lappend skipped [list $name $class $distance]
      }
    }

    # Note the excluded leaves that lie nearer than the chosen one
    set nearer {}
    foreach entry [lsort -real -index 2 $skipped] {
      lassign $entry name class distance
      if {$distance < $best_distance && [llength $nearer] < 3} {
        lappend nearer [format "%s %s %.1f" $name [string map {" " _} $class] $distance]
      }
    }
    puts $clock_out [format "%s\t%s\t%.2f\t%s\t%s\t%s" $group $domain $register_distance $best_net \
      [expr {$best_net eq "-" ? "-" : [format %.2f $best_distance]}] [expr {[llength $nearer] ? [join $nearer ,] : "-"}]]
  }
  puts [format "spare_map: group %s at %.1f %.1f um, %d cells, %d free" $group $x $y [llength $members] $free]
}
close $group_out
close $cell_out
close $clock_out
puts "spare_map: wrote [dict size $groups] groups to $out_dir"
