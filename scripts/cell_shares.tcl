# Hold-cell area and SLVT share

set hold_limit_pct 10.0
set slvt_limit_pct 28.0

proc fail_check {message} {
  puts "cell_shares: $message"
  puts "CHECK hold_cell_area FAIL $message"
  puts "CHECK slvt_cell_share FAIL $message"
  exit 1
}

# Read the database
if {[info exists ::env(CELL_SHARES_ODB)]} {
  set odb_file $::env(CELL_SHARES_ODB)
} else {
  set odb_file build/flow/results/asap7/bta/base/6_final.odb
}
if {![file readable $odb_file]} {
  fail_check "cannot read $odb_file"
}
puts "cell_shares: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail_check "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail_check "$odb_file holds no block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count logic cells, leaving out macros, taps, fill and decap
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set masters {}
set delay_cells 0
set spare_cells 0
set spare_area 0.0
set spare_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]

  # Count resizer hold buffers (holdN, also inside a module), the ECO's
  # delay cells (hold_eco_N), the spare step's delay cells (hold_delay_N)
  # and the kit's HB delay cells
  set inst_name [$inst getName]
  if {[regexp {(^|/)hold(_eco_|_delay_)?[0-9]+$} $inst_name] || [regexp {^(HB[0-9]|DLY)} $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict incr masters $name
    if {[regexp {(^|/)hold_delay_[0-9]+$} $inst_name]} {
      incr delay_cells
    }
  }

  set slvt [string match *_ASAP7_75t_SL $name]
  incr slvt_cells $slvt

  # Count the spare cells apart, for the figures without them
  if {[string match spare_* $inst_name]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    incr spare_slvt $slvt
  }
}
if {$cells == 0} {
  fail_check "no standard cells in $odb_file"
}
puts [format "cell_shares: %d standard cells, %.1f um2" $cells $cell_area]
dict for {name count} $masters {
  puts [format "cell_shares:   %-24s %d" $name $count]
}
if {$delay_cells} {
  puts "cell_shares: $delay_cells delay cells of the spare step (hold_delay_N) among the hold cells"
}
if {$spare_cells} {
  set rest [expr {$cells - $spare_cells}]
  puts [format "cell_shares: %d spare cells (spare_*) among the logic cells, %.1f um2, %d SLVT" \
    $spare_cells $spare_area $spare_slvt]
  puts [format "cell_shares: without the spare cells, hold cells %.2f%% of %.1f um2 and SLVT %.2f%% of %d cells" \
    [expr {100.0 * $hold_area / ($cell_area - $spare_area)}] [expr {$cell_area - $spare_area}] \
    [expr {100.0 * ($slvt_cells - $spare_slvt) / $rest}] $rest]
}

# Judge both shares
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set failed 0

set figure [format "%.2f%% (%d cells, %.1f of %.1f um2, limit under %.0f%%)" \
  $hold_pct $hold_cells $hold_area $cell_area $hold_limit_pct]
if {$hold_pct < $hold_limit_pct} {
  set hold_verdict PASS
} else {
  set hold_verdict FAIL
  set failed 1
}
set hold_line "CHECK hold_cell_area $hold_verdict $figure"

set figure [format "%.2f%% (%d of %d cells, limit %.0f%%)" $slvt_pct $slvt_cells $cells $slvt_limit_pct]
if {$slvt_pct <= $slvt_limit_pct} {
  set slvt_verdict PASS
} else {
  set slvt_verdict FAIL
  set failed 1
}
puts $hold_line
puts "CHECK slvt_cell_share $slvt_verdict $figure"
exit $failed
