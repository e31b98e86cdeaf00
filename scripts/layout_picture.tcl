# Layout picture of the final database

set odb_file build/flow/results/asap7/bta/base/6_final.odb
if {[info exists ::env(PICTURE_ODB)]} {
  set odb_file $::env(PICTURE_ODB)
}
set out_file build/checks/route.png
if {[info exists ::env(PICTURE_OUT)]} {
  set out_file $::env(PICTURE_OUT)
}
if {![file readable $odb_file]} {
  puts "layout_picture: cannot read $odb_file"
  exit 1
}

# Read the database
puts "layout_picture: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Save signal wires over cells and macros, 960 pixels wide, without the
# supply straps that would hide them
file mkdir [file dirname $out_file]
set resolution [expr {[[$block getDieArea] dx] / double($micron) / 960.0}]
save_image -resolution $resolution -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} $out_file
puts "layout_picture: wrote $out_file"
