# Deliberate test bug: SLVT twins for a fifth of the LVT and RVT cells
#
# Fault for the own check of cell shares. The database (the timing ECO's, or
# FAULT_ODB) is rewritten in place with its old date, so that make does not
# rebuild the GDS.

set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/eco/bta_eco.odb"}]
set date [file mtime $odb_file]
read_db $odb_file
set db [ord::get_db]

# Swap every fifth logic cell that has an SLVT twin and no dont-touch
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t)_(L|R)$} [$master getName] -> stem]} {
    continue
  }
  incr count
  if {$count % 5} {
    continue
  }
  set twin [$db findMaster ${stem}_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "slvt_share: $swapped cells swapped to SLVT"
write_db $odb_file
file mtime $odb_file $date
