# Cell outlines by unit for the layout picture

source [file join [file dirname [info script]] units.tcl]

set odb_file build/flow/results/asap7/bta/base/6_final.odb
if {[info exists ::env(PICTURE_ODB)]} {
  set odb_file $::env(PICTURE_ODB)
}
set out_file build/checks/layout_units.txt
if {[info exists ::env(PICTURE_BOXES)]} {
  set out_file $::env(PICTURE_BOXES)
}
if {![file readable $odb_file]} {
  puts "layout_picture: cannot read $odb_file"
  exit 1
}

# Read the database
puts "layout_picture: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  global micron
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

# Write the outline, the macros, the spare cells by group and each other
# cell with its unit, leaving out tap and fill cells
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "die\t[microns [$block getDieArea]]"
puts $out "core\t[microns [$block getCoreArea]]"
set cells 0
set macros 0
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $out "macro\t[string map {\\ {}} $name]\t[[$inst getMaster] getName]\t[microns $box]"
    incr macros
    continue
  }
  if {[regexp {^spare_([0-9]{2})_} $name -> group]} {
    puts $out "spare\t$group\t[microns $box]"
    incr spares
    continue
  }
  set unit [units::of $name]
  if {$unit in {"tap cells" "fill and decap"}} {
    continue
  }
  puts $out "cell\t$unit\t[microns $box]"
  incr cells
}
close $out
if {$cells == 0 || $macros == 0} {
  puts "layout_picture: found $cells cells and $macros macros in $odb_file"
  exit 1
}
puts "layout_picture: wrote $cells cells, $macros macros and $spares spare cells to $out_file"
