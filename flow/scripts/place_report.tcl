# Placement picture and density

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
columns::plan $block $::env(BTA_CENTRE_WIDTH)

# Save the placement density over the macros, without supplies and wires.
# Display options go with save_image, because a batch session has no display
# controls of its own.
set resolution [expr {[[$block getDieArea] dx] / double($micron) / 960.0}]
save_image -resolution $resolution -display_option {{Heat Maps/Placement Density} true} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(REPORTS_DIR)/3_place.png

# List the regions, each lane and the centre column in a south and a north half
set middle [expr {($columns::bottom + $columns::top) / 2.0}]
set regions {}
foreach column {0 1 2 3 centre 4 5 6 7} {
  if {$column eq "centre"} {
    set x0 $columns::centre_left
    set x1 $columns::centre_right
  } else {
    set x0 [columns::lane_left $column]
    set x1 [expr {$x0 + $columns::lane_width}]
  }
  lappend regions [list $column south $x0 $columns::bottom $x1 $middle]
  lappend regions [list $column north $x0 $middle $x1 $columns::top]
}

# Sum cell area by region, and the area that macros and their halos take
set halo $::env(BTA_MACRO_HALO)
set cells [dict create]
set blocked [dict create]
foreach region $regions {
  dict set cells [lrange $region 0 1] 0.0
  dict set blocked [lrange $region 0 1] 0.0
}
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  set x0 [expr {[$box xMin] / double($micron)}]
  set y0 [expr {[$box yMin] / double($micron)}]
  set x1 [expr {[$box xMax] / double($micron)}]
  set y1 [expr {[$box yMax] / double($micron)}]
  if {[[$instance getMaster] isBlock]} {
    foreach region $regions {
      lassign $region column half rx0 ry0 rx1 ry1
      set dx [expr {min($x1 + $halo, $rx1) - max($x0 - $halo, $rx0)}]
      set dy [expr {min($y1 + $halo, $ry1) - max($y0 - $halo, $ry0)}]
      if {$dx > 0 && $dy > 0} {
        dict set blocked [list $column $half] [expr {[dict get $blocked [list $column $half]] + $dx * $dy}]
      }
    }
    continue
  }
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set key [list [columns::at $x] [expr {$y < $middle ? "south" : "north"}]]
  dict set cells $key [expr {[dict get $cells $key] + ($x1 - $x0) * ($y1 - $y0)}]
}

# Write the density table
set report [open $::env(REPORTS_DIR)/3_density.txt w]
puts $report [format "%-7s %-6s %10s %10s %8s" column half cells_um2 free_um2 density]
foreach region $regions {
  lassign $region column half rx0 ry0 rx1 ry1
  set free [expr {($rx1 - $rx0) * ($ry1 - $ry0) - [dict get $blocked [list $column $half]]}]
  set area [dict get $cells [list $column $half]]
  puts $report [format "%-7s %-6s %10.1f %10.1f %7.1f%%" $column $half $area $free [expr {100.0 * $area / $free}]]
}
close $report
puts "place_report: placement density by column"
puts [exec cat $::env(REPORTS_DIR)/3_density.txt]
