# Deliberate test bug: one SRAM left without its clock
#
# Fault for the own clock report. The database (the timing ECO's, or
# FAULT_ODB) is rewritten in place with its old date, so that make does not
# rebuild the GDS.

set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/eco/bta_eco.odb"}]
set date [file mtime $odb_file]
read_db $odb_file

# Disconnect the clock pin of the first SRAM found
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} {
    continue
  }
  puts "macro_clock: disconnecting [$inst getName]/clk from [[$iterm getNet] getName]"
  $iterm disconnect
  break
}
write_db $odb_file
file mtime $odb_file $date
