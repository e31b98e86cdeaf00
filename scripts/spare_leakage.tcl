# Spare cell leakage

foreach name {LEAKAGE_ODB LEAKAGE_OUT TC_NLDM_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare_leakage: $name is not set"
    exit 1
  }
}

# Load the typical corner, which sign-off's power figure uses
foreach library $::env(TC_NLDM_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LEAKAGE_ODB)

# Sum the leakage column of an instance report
proc leakage_of {instances} {
  sta::redirect_string_begin
  report_power -instances $instances -digits 6
  set text [sta::redirect_string_end]
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$} $line -> internal switching leakage all name]} {
      set total [expr {$total + $leakage}]
      incr count
    }
  }
  if {$count != [llength $instances]} {
    puts "spare_leakage: read $count of [llength $instances] instances from the power report"
    exit 1
  }
  return $total
}

# Compare the spares with every cell
set spares [get_cells spare_*]
if {![llength $spares]} {
  puts "spare_leakage: the database has no spare cell"
  exit 1
}
set spare_leakage [leakage_of $spares]
set all_leakage [leakage_of [get_cells *]]
set file [open $::env(LEAKAGE_OUT) w]
puts $file [format "spare cells\t%d" [llength $spares]]
puts $file [format "spare leakage (uW, TT)\t%.3f" [expr {$spare_leakage * 1e6}]]
puts $file [format "block leakage (uW, TT)\t%.3f" [expr {$all_leakage * 1e6}]]
puts $file [format "spare share\t%.3f%%" [expr {100.0 * $spare_leakage / $all_leakage}]]
close $file
puts [format "spare_leakage: %d spare cells leak %.3f uW of the block's %.3f uW at TT" \
  [llength $spares] [expr {$spare_leakage * 1e6}] [expr {$all_leakage * 1e6}]]
