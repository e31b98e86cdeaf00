# Table of cells by unit

# Read the options. -lanes adds the eight lanes up, part by part.
set lanes_together 0
set figures {cells area}
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option]
  switch -- $option {
    -lanes { set lanes_together 1 }
    -figures { set argv [lassign $argv figures] }
    default {
      puts stderr "unit_table: unknown option $option"
      exit 1
    }
  }
}
if {[llength $argv] == 0 || [llength $argv] % 2} {
  puts stderr "usage: unit_table.tcl ?-lanes? ?-figures {cells registers area}? label counts.tsv ..."
  exit 1
}

# Read each counts file
set order {}
set columns {}
foreach {label file} $argv {
  if {[catch {open $file} in]} {
    puts stderr "unit_table: cannot read $file"
    exit 1
  }
  set table {}
  while {[gets $in line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    if {[llength [split $line \t]] != 4} {
      puts stderr "unit_table: cannot parse '$line' in $file"
      exit 1
    }
    lassign [split $line \t] unit cells registers area
    if {$lanes_together} {
      regsub {^lane [0-7] } $unit {lanes 0 to 7, } unit
    }
    if {$unit ni $order} {
      lappend order $unit
    }
    foreach figure {cells registers area} value [list $cells $registers $area] {
      dict set table $unit $figure [expr {[dict exists $table $unit $figure] ? [dict get $table $unit $figure] + $value : $value}]
    }
  }
  close $in
  if {![dict exists $table macros] || ![dict exists $table traced]} {
    puts stderr "unit_table: $file lacks the macros or traced line"
    exit 1
  }
  lappend columns $label $table
}

# Format a figure with thousands separators
proc show {figure value} {
  if {$figure eq "area"} {
    set text [format %.1f $value]
  } else {
    set text [format %d $value]
  }
  regexp {^(\d+)(.*)$} $text -> whole rest
  set grouped ""
  set length [string length $whole]
  for {set index 0} {$index < $length} {incr index} {
    if {$index > 0 && ($length - $index) % 3 == 0} {
      append grouped ,
    }
    append grouped [string index $whole $index]
  }
  return "$grouped$rest"
}

# Write the header
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - unit"
foreach {label table} $columns {
  foreach figure $figures {
    switch $figure {
      cells { puts "     - $label, cells" }
      registers { puts "     - $label, registers" }
      area { puts "     - $label, area (um2)" }
    }
  }
}

# Write a row for each unit that any column holds, then the totals
set inserted {"tap cells" "fill and decap"}
set totals {}
foreach unit $order {
  if {$unit in {macros traced}} {
    continue
  }
  set cells 0
  foreach {label table} $columns {
    incr cells [dict get $table $unit cells]
  }
  if {$cells == 0} {
    continue
  }
  puts "   * - $unit"
  foreach {label table} $columns {
    foreach figure $figures {
      set value [dict get $table $unit $figure]
      puts "     - [show $figure $value]"
      if {$unit ni $inserted} {
        dict set totals $label $figure [expr {[dict exists $totals $label $figure] ? [dict get $totals $label $figure] + $value : $value}]
      }
    }
  }
}
puts "   * - total without tap and fill cells"
foreach {label table} $columns {
  foreach figure $figures {
    puts "     - [show $figure [dict get $totals $label $figure]]"
  }
}
