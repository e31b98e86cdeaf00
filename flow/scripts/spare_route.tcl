# Spare step routing

source $::env(SCRIPTS_DIR)/util.tcl

proc say {message} {
  puts "spare_route: $message"
  flush stdout
}

proc stop {message} {
  utl::error FLW 982 "spare_route: $message"
}

foreach name {SPARE_DIR SPARE_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set spare_dir $::env(SPARE_DIR)
set_thread_count $::env(SPARE_THREADS)

# Read the repaired database alone, without timing data, to keep the
# router's memory down
read_db [file join $spare_dir spare_placed.odb]
set block [ord::get_db_block]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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

# Read what the repair changed
set summary [dict create]
set file [open [file join $spare_dir summary.tsv]]
foreach line [split [read $file] \n] {
  if {[llength [split $line \t]] == 2} {
    dict set summary {*}[split $line \t]
  }
}
close $file
foreach key {added wires_lost} {
  if {![dict exists $summary $key]} {
    stop "the repair's summary has no $key"
  }
}

# Check the memory and whether anything needs a route
set meminfo [open /proc/meminfo]
regexp {MemAvailable:\s+(\d+)} [read $meminfo] -> available
close $meminfo
say [format "%.1f GB available before the detailed route" [expr {$available / 1048576.0}]]
set route_drc [file join $spare_dir route_drc.rpt]
set route_args [list -output_drc $route_drc -verbose 1 -drc_report_iter_step 5]
set route_needed [expr {[dict get $summary added] > 0 || [dict get $summary wires_lost] > 0}]
if {$route_needed && ![grt::have_routes]} {
  stop "the repaired database has no global route"
}
if {!$route_needed} {
  say "no cell added and no wire lost, so the routed wires stand and the router does not run"
  set file [open $route_drc w]
  close $file
}

# Collect the gcell lines
set grid [$block getGCellGrid]
set grid_x [dict create]
foreach x [$grid getGridX] {
  dict set grid_x $x 1
}
set grid_y [dict create]
foreach y [$grid getGridY] {
  dict set grid_y $y 1
}

# Place the shapes of a pin on the die
proc pin_shapes {iterm} {
  set instance [$iterm getInst]
  set box [$instance getBBox]
  set width [[$instance getMaster] getWidth]
  set height [[$instance getMaster] getHeight]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      switch [$instance getOrient] {
        R0 {}
        MX {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        MY {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default {
          continue
        }
      }
      lappend shapes [list [$layer getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
        [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
  }
  return $shapes
}

# Find the nets whose wire is split on a pin at a gcell line
# The router cuts a wire where it leaves a worker's box, and the database
# keeps the cut as a vertex on a gcell line. A later session's worker that
# ends on the same line rips such a net up, takes the pin in through the
# vertex, finds the pin's access point just across the line and stops on
# DRT-1231 (total_pair[97]/D in ECO 1, cut at x = 228.570 um, access point
# at 228.573 um). Only the wires on the pins' own layers are read.
set decoder [odb::dbWireDecoder]
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set points {}
  set on_line {}
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    set point [list [[$decoder getLayer] getName] $x $y]
    lappend points $point
    if {[dict exists $grid_x $x] || [dict exists $grid_y $y]} {
      lappend on_line $point
    }
  }
  if {![llength $on_line]} {
    continue
  }
  set split ""
  foreach iterm [$net getITerms] {
    foreach shape [pin_shapes $iterm] {
      lassign $shape layer x0 y0 x1 y1
      foreach point $on_line {
        lassign $point point_layer x y
        if {$point_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          continue
        }
        foreach other $points {
          lassign $other other_layer other_x other_y
          if {$other_layer ne $layer || $other_x < $x0 || $other_x > $x1 || $other_y < $y0 || $other_y > $y1} {
            continue
          }
          if {([dict exists $grid_x $x] && $other_x != $x) || ([dict exists $grid_y $y] && $other_y != $y)} {
            set split "[$iterm getName] at $x $y on $layer"
          }
        }
      }
    }
  }
  if {$split ne ""} {
    say "split on a pin at a gcell line: [$net getName], $split"
    lappend split_nets $net
  }
}

# Route them again from their pins
if {$route_needed && [llength $split_nets]} {
  say "destroying the wires of [llength $split_nets] nets split on a pin at a gcell line"
  global_route -start_incremental
  destroy_wires $split_nets
  global_route -end_incremental
}

# Route the new nets in one session
set attempts [expr {$route_needed ? 1 : 0}]
if {$route_needed && [catch {detailed_route {*}$route_args} message]} {
  set log_path [file join $::env(LOG_DIR) spare_route.log]
  set pins {}
  if {[file readable $log_path]} {
    set log [open $log_path]
    set pins [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} [read $log]]
    close $log
  }
  stop "detailed_route stopped: $message [join $pins {, }]"
}

# Count what the router left
if {![file exists $route_drc]} {
  stop "the router wrote no report $route_drc"
}
set file [open $route_drc]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
say "$violations routing violations after $attempts detailed route runs"
if {$violations > 0} {
  stop "the router left $violations violations, see $route_drc"
}

# Fill, unless the repair kept the fillers, and tie every cell to the supplies
if {![dict exists $summary fillers_kept]} {
  filler_placement $::env(FILL_CELLS)
}
set held_cells {}
foreach instance [$block getInsts] {
  if {[$instance isDoNotTouch]} {
    lappend held_cells $instance
    $instance setDoNotTouch 0
  }
}
global_connect
foreach instance $held_cells {
  $instance setDoNotTouch 1
}

# Write the database, its DEF for the GDS and the netlist
write_db [file join $spare_dir bta_spare.odb]
file mkdir [file join $spare_dir results]
write_def [file join $spare_dir results 6_final.def]
write_verilog [file join $spare_dir bta_spare.v] -remove_cells [find_physical_only_masters]

# Extract the ECO database as the flow does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $spare_dir bta_spare.spef]

# Record the route
set file [open [file join $spare_dir summary.tsv] a]
puts $file [join [list route_runs $attempts] \t]
puts $file [join [list split_nets [llength $split_nets]] \t]
puts $file [join [list route_violations $violations] \t]
close $file
say "done"
