# Clock arrival, skew and schedule report

# Limits and plan, in ps
set insertion_limit 350.0
set port_window_low 280.0
set port_window_high 350.0
set skew_limit 80.0
set macro_plan -35.0
set plan_tolerance 25.0
set nominal_window 60.0

set modes {func shift}
set judged_corner slow
set nominal_clock clk_dsp

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [setting CLOCK_ODB build/flow/results/asap7/bta/base/6_final.odb]
set sdc_dir [setting CLOCK_SDC_DIR constraints]
set out_dir [setting CLOCK_OUT build/checks/clock_report]
set corners [setting CLOCK_CORNERS {slow fast}]

# Write escaped slashes in names plainly
# The clock tree builder escapes the slashes in the names of its buffers and
# nets under a kept module, and sign-off's extraction writes them plainly.
# Rename them so that every net of that SPEF finds its parasitics.
proc plain_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "clock_report: $renamed names with escaped slashes written plainly"
}

# Read a SPEF file with its own hierarchy divider
# Sign-off writes flat names that contain a slash and divides hierarchy with a
# bar, so the timer must split names on the divider that the file declares.
# The flow's own extraction keeps the escaped slashes of the database, and
# then no name is rewritten.
proc read_spef_file {path} {
  if {[catch {exec grep -q -m 1 {\\/} $path}]} {
    plain_names
  }
  set divider /
  set channel [open $path r]
  for {set line 0} {$line < 50 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $path
  sta::set_path_divider /
}

# Measure one mode at one corner
proc measure {mode corner} {
  global odb_file sdc_dir out_dir

  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF} $corner]
  suppress_message STA 1212
  suppress_message ODB 0227

  # Load one corner
  puts "clock_report: $mode $corner, reading Liberty"
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach macro {fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }

  puts "clock_report: $mode $corner, reading $odb_file"
  read_db $odb_file
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Estimate clock wires on M5, as the tree step does
  set_wire_rc -clock -layer M5

  # Record clock-path slew limits as the SDC sets them
  set ::clock_slew_limits {}
  rename ::set_max_transition ::clock_report_set_max_transition
  proc ::set_max_transition {args} {
    set clock_path [expr {"-clock_path" in $args || "-data_path" ni $args}]
    set values [lsearch -all -inline -not -regexp $args {^-}]
    if {$clock_path && [llength $values] == 2} {
      foreach object [lindex $values 1] {
        if {[catch {get_name $object} name]} {
          set name $object
        }
        if {[get_clocks -quiet $name] ne ""} {
          set limit [lindex $values 0]
          if {![dict exists $::clock_slew_limits $name]
              || $limit < [dict get $::clock_slew_limits $name]} {
            dict set ::clock_slew_limits $name $limit
          }
        }
      }
    }
    uplevel 1 [list ::clock_report_set_max_transition {*}$args]
  }

  puts "clock_report: $mode $corner, reading $sdc_dir/$mode.sdc"
  set ::clock_tree_built 1
  read_sdc $sdc_dir/$mode.sdc

  # Free scan_en for the clock trace in shift mode. With the test enable held
  # at 1, OpenSTA passes no rising edge through an ICG cell, and the registers
  # behind clock gates would show no clock. Only clock arrivals are read here.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # Read or estimate parasitics
  set spef [setting CLOCK_SPEF_[string toupper $corner] ""]
  if {$spef ne ""} {
    puts "clock_report: $mode $corner, reading $spef"
    read_spef_file $spef
  } else {
    puts "clock_report: $mode $corner, estimating parasitics from placement"
    estimate_parasitics -placement
  }

  # Find every macro clock pin
  # A register file's write clock has only check arcs, so all_registers leaves
  # it out. Take the macros' clock pins from their Liberty instead.
  set macro_pins {}
  set macro_masters {}
  set macro_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_masters [[$inst getMaster] getName] 1
      incr macro_count
    }
  }
  set macro_cells {}
  foreach master [dict keys $macro_masters] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
      dict set macro_cells [get_full_name $cell] 1
      foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        lappend macro_pins $pin
      }
    }
  }
  if {[dict size $macro_cells] != $macro_count} {
    puts "clock_report: $mode $corner, [dict size $macro_cells] of $macro_count macros found in the timing graph"
    exit 2
  }

  # Find the port registers
  set north {}
  foreach pin [get_fanout -from [get_ports fft_*] -endpoints_only -flat -trace_arcs all] {
    if {[get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    dict set north [get_full_name [get_cells -of_objects $pin]] 1
  }
  set south {}
  foreach pin [get_fanin -to [get_ports ifft_*] -startpoints_only -flat -trace_arcs all] {
    if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    dict set south [get_full_name [get_cells -of_objects $pin]] 1
  }

  # Leave out the spare flops whose clock pin is tied
  # A spare flop (spare_*) has every input on a tie cell, so no clock reaches
  # it and it is no sink of the tree. Once an ECO clocks it, it counts.
  set spares [open $out_dir/spares_${mode}_${corner}.tsv w]
  puts $spares "pin"
  set registers {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $macro_cells [get_full_name $cell]]} {
      continue
    }
    set tied 0
    set net [get_nets -quiet -of_objects $pin]
    if {[string match spare_* [get_full_name $cell]] && $net ne ""} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      puts $spares [get_full_name $pin]
    } else {
      lappend registers $pin
    }
  }
  close $spares

  # Read the arrival at every register and macro clock pin
  puts "clock_report: $mode $corner, reading clock arrivals"
  set arrivals [open $out_dir/arrivals_${mode}_${corner}.tsv w]
  puts $arrivals "pin\tkind\tclock\tarrival_ps\tport"
  foreach pin [concat $registers $macro_pins] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set kind [expr {[dict exists $macro_cells $cell_name] ? "macro" : "register"}]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$clocks eq {} || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
      set clocks [expr {$clocks eq {} ? "-" : [join $clocks ,]}]
      set arrival -
    } else {
      set clocks [join $clocks ,]
      set arrival [format %.2f $arrival]
    }
    set port -
    if {[dict exists $north $cell_name]} {
      set port north
    } elseif {[dict exists $south $cell_name]} {
      set port south
    }
    puts $arrivals "[get_full_name $pin]\t$kind\t$clocks\t$arrival\t$port"
  }
  close $arrivals

  # Read the slew at every pin of each clock tree
  puts "clock_report: $mode $corner, reading clock tree slews"
  set slews [open $out_dir/slews_${mode}_${corner}.tsv w]
  puts $slews "clock\tpin\tslew_ps\tlimit_ps"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit -
    if {[dict exists $::clock_slew_limits $name]} {
      set limit [dict get $::clock_slew_limits $name]
    }
    set tree {}
    foreach pin [get_fanout -from [get_property $clock sources] -flat] {
      dict set tree [get_full_name $pin] [get_property $pin slew_max]
    }
    dict for {pin slew} $tree {
      puts $slews [format "%s\t%s\t%.2f\t%s" $name $pin $slew $limit]
    }
  }
  close $slews
  puts "clock_report: $mode $corner, done"
}

if {[info exists ::env(CLOCK_SESSION)]} {
  lassign $::env(CLOCK_SESSION) mode corner
  if {[catch {measure $mode $corner} message]} {
    puts "clock_report: $mode $corner failed: $message"
    exit 2
  }
  exit 0
}

# Read one table into a list of dictionaries
proc read_table {path} {
  set rows {}
  set channel [open $path r]
  set header [split [gets $channel] \t]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      close $channel
      error "unparsed line in $path: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

proc fail_all {message} {
  puts "clock_report: $message"
  file delete $::out_dir/verdicts.tsv
  foreach key {clock_insertion clock_port_window clock_skew clock_schedule clock_tree_slew} {
    puts "CHECK $key FAIL $message"
  }
  exit 1
}

# Run one session for each mode and corner
if {![file readable $odb_file]} {
  fail_all "cannot read $odb_file"
}
if {$judged_corner ni $corners} {
  fail_all "the $judged_corner corner is not among CLOCK_CORNERS"
}
file mkdir $out_dir
file delete $out_dir/verdicts.tsv $out_dir/skew_schedule.tsv
set script [file normalize [info script]]
foreach corner $corners {
  foreach mode $modes {
    if {![file readable $sdc_dir/$mode.sdc]} {
      fail_all "cannot read $sdc_dir/$mode.sdc"
    }
    file delete $out_dir/arrivals_${mode}_${corner}.tsv $out_dir/slews_${mode}_${corner}.tsv \
      $out_dir/spares_${mode}_${corner}.tsv
    set ::env(CLOCK_SESSION) "$mode $corner"
    if {[catch {exec openroad -exit -no_init -threads 1 $script >@ stdout 2>@ stderr}]} {
      fail_all "the $mode $corner session failed"
    }
    unset ::env(CLOCK_SESSION)
    foreach table {arrivals slews} {
      if {[catch {set data($table,$mode,$corner) [read_table $out_dir/${table}_${mode}_${corner}.tsv]} message]} {
        fail_all $message
      }
      if {$data($table,$mode,$corner) eq {}} {
        fail_all "no clock pins in the $mode $corner $table table"
      }
    }
    if {[catch {set data(spares,$mode,$corner) [read_table $out_dir/spares_${mode}_${corner}.tsv]} message]} {
      fail_all $message
    }
    set spare_count($mode,$corner) [llength $data(spares,$mode,$corner)]
    if {$spare_count($mode,$corner) > 0} {
      puts "clock_report: $mode $corner, $spare_count($mode,$corner) spare flops (spare_*) with a tied clock left out"
    }
  }
}

# Group registers by their functional clock
foreach corner $corners {
  foreach row $data(arrivals,func,$corner) {
    dict set group($corner) [dict get $row pin] [dict get $row clock]
  }
}

set lines {}

# Insertion, skew and port windows
foreach corner $corners {
  foreach mode $modes {
    set worst -1e9
    set worst_pin -
    set unclocked 0
    set spans {}
    set port_range {}
    foreach row $data(arrivals,$mode,$corner) {
      set pin [dict get $row pin]
      set arrival [dict get $row arrival_ps]
      if {$arrival eq "-"} {
        incr unclocked
        if {$unclocked <= 5} {
          puts "clock_report: $mode $corner, no rising clock edge reaches $pin"
        }
        continue
      }
      if {$arrival > $worst} {
        set worst $arrival
        set worst_pin $pin
      }
      if {[dict get $row kind] ne "register"} {
        continue
      }
      set key shift-only
      if {[dict exists $group($corner) $pin]} {
        set key [dict get $group($corner) $pin]
      }
      if {![dict exists $spans $key]} {
        dict set spans $key [list $arrival $arrival]
      }
      lassign [dict get $spans $key] low high
      dict set spans $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      set port [dict get $row port]
      if {$port ne "-"} {
        if {![dict exists $port_range $port]} {
          dict set port_range $port [list $arrival $arrival]
        }
        lassign [dict get $port_range $port] low high
        dict set port_range $port [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      }
    }
    puts [format "clock_report: %s %s, insertion %.1f ps at %s, %d pins without a rising clock edge" \
      $mode $corner $worst $worst_pin $unclocked]
    set insertion($mode,$corner) [list $worst $worst_pin $unclocked]

    set worst_skew -1
    set worst_group -
    dict for {key span} $spans {
      lassign $span low high
      set skew [expr {$high - $low}]
      puts [format "clock_report: %s %s, %s registers from %.1f to %.1f ps, skew %.1f ps" \
        $mode $corner $key $low $high $skew]
      if {$skew > $worst_skew} {
        set worst_skew $skew
        set worst_group $key
      }
    }
    set spread($mode,$corner) [list $worst_skew $worst_group]

    foreach port {north south} {
      if {[dict exists $port_range $port]} {
        lassign [dict get $port_range $port] low high
        puts [format "clock_report: %s %s, %s port registers from %.1f to %.1f ps" $mode $corner $port $low $high]
      }
    }
    set ports($mode,$corner) $port_range
  }
}

# Judge insertion in both modes
set worst_line {}
set insertion_failed 0
foreach mode $modes {
  lassign $insertion($mode,$judged_corner) worst pin unclocked
  if {$worst > $insertion_limit || $unclocked > 0} {
    set insertion_failed 1
  }
  if {$worst_line eq {} || $worst > [lindex $worst_line 0]} {
    set worst_line [list $worst $mode $pin]
  }
}
lassign $worst_line worst mode pin
set figure [format "%.1f ps (%s, %s, %s, limit %.0f)" $worst $mode $judged_corner $pin $insertion_limit]
foreach mode $modes {
  set unclocked [lindex $insertion($mode,$judged_corner) 2]
  if {$unclocked > 0} {
    append figure ", $unclocked clock pins without a rising clock edge in $mode"
  }
}
set left_out [tcl::mathfunc::max {*}[lmap mode $modes {set spare_count($mode,$judged_corner)}]]
if {$left_out > 0} {
  append figure ", $left_out spare flops (spare_*) with a tied clock left out"
}
lappend lines [list clock_insertion [expr {$insertion_failed ? "FAIL" : "PASS"}] $figure]

# Judge the north and south port registers in functional mode
set port_failed 0
set parts {}
foreach port {north south} {
  if {![dict exists $ports(func,$judged_corner) $port]} {
    set port_failed 1
    lappend parts "no $port port registers found"
    continue
  }
  lassign [dict get $ports(func,$judged_corner) $port] low high
  if {$low < $port_window_low || $high > $port_window_high} {
    set port_failed 1
  }
  lappend parts [format "%s %.1f to %.1f ps" $port $low $high]
}
set figure "[join $parts {, }] (func, $judged_corner, window $port_window_low to $port_window_high)"
lappend lines [list clock_port_window [expr {$port_failed ? "FAIL" : "PASS"}] $figure]

# Judge skew among unscheduled registers, within each functional clock
set worst_line {}
foreach mode $modes {
  lassign $spread($mode,$judged_corner) value key
  if {$worst_line eq {} || $value > [lindex $worst_line 0]} {
    set worst_line [list $value $key $mode]
  }
}
lassign $worst_line value key mode
set figure [format "%.1f ps (%s, %s, %s, limit %.0f)" $value $key $mode $judged_corner $skew_limit]
lappend lines [list clock_skew [expr {$value > $skew_limit ? "FAIL" : "PASS"}] $figure]

# Measure each macro pin against nominal
set offsets {}
foreach corner $corners {
  set total 0.0
  set count 0
  foreach row $data(arrivals,func,$corner) {
    if {[dict get $row kind] eq "register" && [dict get $row clock] eq $nominal_clock
        && [dict get $row arrival_ps] ne "-"} {
      set total [expr {$total + [dict get $row arrival_ps]}]
      incr count
    }
  }
  if {$count == 0} {
    fail_all "no $nominal_clock register has an arrival at $corner"
  }
  set nominal($corner) [expr {$total / $count}]
  puts [format "clock_report: func %s, nominal %.1f ps over %d %s registers" \
    $corner $nominal($corner) $count $nominal_clock]
  foreach row $data(arrivals,func,$corner) {
    if {[dict get $row kind] eq "macro"} {
      set arrival [dict get $row arrival_ps]
      set offset [expr {$arrival eq "-" ? "-" : $arrival - $nominal($corner)}]
      dict set offsets [dict get $row pin] $corner $offset
    }
  }
}

# Judge the schedule and write its table
set schedule [open $out_dir/skew_schedule.tsv w]
puts $schedule "pin\tplanned_ps\t[join [lmap corner $corners {string cat achieved_ ${corner}_ps}] \t]"
set worst_plan 0.0
set worst_nominal 0.0
set schedule_failed 0
set missing 0
dict for {pin by_corner} $offsets {
  set fields [list $pin [format %.1f $macro_plan]]
  foreach corner $corners {
    set offset [dict get $by_corner $corner]
    lappend fields [expr {$offset eq "-" ? "-" : [format %.1f $offset]}]
  }
  puts $schedule [join $fields \t]
  set offset [dict get $by_corner $judged_corner]
  if {$offset eq "-"} {
    incr missing
    set schedule_failed 1
    continue
  }
  set from_plan [expr {abs($offset - $macro_plan)}]
  set from_nominal [expr {abs($offset)}]
  puts [format "clock_report: %s offset %.1f ps at %s, %.1f ps from plan" $pin $offset $judged_corner $from_plan]
  if {$from_plan > $plan_tolerance || $from_nominal > $nominal_window} {
    set schedule_failed 1
  }
  set worst_plan [expr {max($worst_plan, $from_plan)}]
  set worst_nominal [expr {max($worst_nominal, $from_nominal)}]
}
close $schedule
if {[dict size $offsets] == 0} {
  set schedule_failed 1
}
set figure [format "%d macro pins, worst %.1f ps from plan and %.1f ps from nominal %.1f (%s, limits %.0f and %.0f)" \
  [dict size $offsets] $worst_plan $worst_nominal $nominal($judged_corner) $judged_corner $plan_tolerance $nominal_window]
if {$missing > 0} {
  append figure ", $missing without a clock"
}
lappend lines [list clock_schedule [expr {$schedule_failed ? "FAIL" : "PASS"}] $figure]
puts "clock_report: schedule written to $out_dir/skew_schedule.tsv"

# Judge clock tree slew at every corner and mode
set limited 0
set over 0
set worst_line {}
foreach corner $corners {
  foreach mode $modes {
    foreach row $data(slews,$mode,$corner) {
      set slew [dict get $row slew_ps]
      set limit [dict get $row limit_ps]
      if {$limit ne "-"} {
        incr limited
        if {$slew > $limit} {
          incr over
          if {$over <= 10} {
            puts "clock_report: $mode $corner, slew $slew ps at [dict get $row pin] over $limit ps"
          }
        }
      }
      if {$worst_line eq {} || $slew > [lindex $worst_line 0]} {
        set worst_line [list $slew $limit $mode $corner [dict get $row pin]]
      }
    }
  }
}
lassign $worst_line slew limit mode corner pin
if {$limited == 0} {
  set figure [format "no -clock_path limit in the SDC, highest %.1f ps (%s, %s, %s)" $slew $mode $corner $pin]
} else {
  set figure [format "%d of %d clock tree pins over their limit, highest %.1f ps (%s, %s, %s)" \
    $over $limited $slew $mode $corner $pin]
}
lappend lines [list clock_tree_slew [expr {$over > 0 ? "FAIL" : "PASS"}] $figure]

# Print the verdicts and keep them for the documents
set failed 0
set verdicts [open $out_dir/verdicts.tsv w]
puts $verdicts "key\tresult\tfigure"
foreach line $lines {
  lassign $line key result figure
  puts "CHECK $key $result $figure"
  puts $verdicts [join [list $key $result $figure] \t]
  if {$result eq "FAIL"} {
    set failed 1
  }
}
close $verdicts
exit $failed
