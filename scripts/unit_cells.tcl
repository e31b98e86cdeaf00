# Cells and area by unit

source [file join [file dirname [info script]] units.tcl]

proc fail {message} {
  puts "unit_cells: $message"
  exit 1
}

foreach variable {UNIT_CELLS_INPUT UNIT_CELLS_COUNTS} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set input $::env(UNIT_CELLS_INPUT)
set counts_file $::env(UNIT_CELLS_COUNTS)
if {![file readable $input]} {
  fail "cannot read $input"
}

# Read a database, or link a netlist against the kit's and the macros' LEF
puts "unit_cells: reading $input"
if {[file extension $input] eq ".v"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
  }
  read_verilog $input
  link_design bta
} else {
  read_db $input
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$input holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Give each instance its unit by name
set macros 0
set unit_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr macros
    continue
  }
  dict set unit_of $inst [units::of [$inst getName]]
}
if {[dict size $unit_of] == 0} {
  fail "no standard cells in $input"
}
puts "unit_cells: [dict size $unit_of] standard cells, $macros macros"

# A flat mapping names its logic cells _N_ at the top. With
# UNIT_CELLS_FANOUT set, each such cell takes the unit of the nearest named
# cell that it drives, searched backward from the named cells. The split is
# then an estimate, because logic shared between units goes to one of them.
set traced 0
if {[info exists ::env(UNIT_CELLS_FANOUT)] && $::env(UNIT_CELLS_FANOUT)} {
  set queue {}
  dict for {inst unit} $unit_of {
    if {![regexp {^_[0-9]+_$} [$inst getName]]} {
      lappend queue $inst
    }
  }
  set assigned {}
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set unit [dict get $unit_of $inst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {[dict exists $assigned $source] || ![regexp {^_[0-9]+_$} [$source getName]]} {
            continue
          }
          dict set assigned $source 1
          dict set unit_of $source $unit
          lappend next $source
          incr traced
        }
      }
    }
    set queue $next
  }
  puts "unit_cells: $traced unnamed cells given the unit of the cells they drive"
}

# Count cells, registers and area by unit
set counts {}
foreach unit [units::order] {
  dict set counts $unit [list 0 0 0.0]
}
dict for {inst unit} $unit_of {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set register [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
  lassign [dict get $counts $unit] cells registers unit_area
  dict set counts $unit [list [incr cells] [incr registers $register] [expr {$unit_area + $area}]]
}

# Write one line for each unit
file mkdir [file dirname $counts_file]
set out [open $counts_file w]
puts $out "# unit\tcells\tregisters\tarea_um2\t$input"
dict for {unit figures} $counts {
  lassign $figures cells registers area
  puts $out [format "%s\t%d\t%d\t%.3f" $unit $cells $registers $area]
  puts [format "unit_cells: %-38s %7d cells %6d registers %10.1f um2" $unit $cells $registers $area]
}
puts $out [format "macros\t%d\t0\t0" $macros]
puts $out [format "traced\t%d\t0\t0" $traced]
close $out
puts "unit_cells: wrote $counts_file"
