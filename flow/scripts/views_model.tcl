# Timing model of one corner

set tag $::env(VIEWS_CORNER)
set corner [dict get {ss slow ff fast} $tag]
set odb_file $::env(VIEWS_ODB)
set out_dir $::env(VIEWS_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64}

proc fail {message} {
  puts "views_model: $::tag, $message"
  exit 1
}

# Load this corner alone
# With both corners in one session the fast model takes the slow
# clock-to-output times, which hides hold misses at the top.
suppress_message STA 1212
puts "views_model: $tag, reading Liberty"
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt [string toupper $tag]]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
puts "views_model: $tag, reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
puts "views_model: $tag, reading bta_$tag.spef"
read_spef $out_dir/bta_$tag.spef

# Read the hand-off constraints without drivers, loads and reference pins
# write_timing_model counts the clock port's driving cell (about 25 ps) and
# the SDC load of an output into every arc, and the model has no inner pin
# for a port budget to refer to.
set channel [open $out_dir/bta_func.sdc r]
set text [read $channel]
close $channel
regsub -all -line {^set_(driving_cell|load) .*$} $text "" text
regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $text "" text
set channel [open $out_dir/model_$tag.sdc w]
puts -nonewline $channel $text
close $channel
puts "views_model: $tag, reading model_$tag.sdc"
read_sdc $out_dir/model_$tag.sdc

# Write the model
# The source latency is zero, so that the model holds the block's own
# latency alone.
set_clock_latency -source 0 [all_clocks]
puts "views_model: $tag, writing the timing model"
write_timing_model -library_name bta_$tag -cell_name bta $out_dir/bta_$tag.model

# Measure every port and the clock latency of the port registers
proc port_figures {} {
  set figures {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set registers {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} {
      continue
    }
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        dict set figures $name $property $value
      }
    }
    if {![dict exists $figures $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
    } else {
      set pins {}
      foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs all] {
        if {[get_property $pin direction] eq "input"} {
          lappend pins $pin
        }
      }
    }
    foreach pin $pins {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne ""} {
        dict set registers [get_full_name $inst] 1
      }
    }
  }
  foreach clock [all_clocks] {
    set early 1e30
    set late -1e30
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
      }
    }
    if {$late > -1e30} {
      dict set figures [get_name $clock] latency [list $early $late]
    }
  }
  return $figures
}

# Measure the share of the derates
# write_timing_model leaves out set_timing_derate, so every arc is moved by
# what the derates take from the same port in this session, and the model
# carries the block's own OCV. A top must not derate it again.
puts "views_model: $tag, timing the ports with and without derates"
set derated [port_figures]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early 1.0 -cell_delay [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set plain [port_figures]

proc shift_of {pin type} {
  global derated plain
  switch $type {
    setup_rising { set property slack_max }
    hold_rising { set property slack_min }
    rising_edge { set property slack_max }
    min_clock_tree_path - max_clock_tree_path {
      if {![dict exists $derated $pin latency]} {
        return ""
      }
      set index [expr {$type eq "min_clock_tree_path" ? 0 : 1}]
      return [expr {[lindex [dict get $derated $pin latency] $index] - [lindex [dict get $plain $pin latency] $index]}]
    }
    default { return "" }
  }
  if {![dict exists $derated $pin $property] || ![dict exists $plain $pin $property]} {
    return ""
  }
  return [expr {[dict get $plain $pin $property] - [dict get $derated $pin $property]}]
}

# Move the arcs and write the model
set channel [open $out_dir/bta_$tag.model r]
set lines [split [read $channel] \n]
close $channel
set pin ""
set type ""
set shift ""
set table ""
set moved {}
set unmoved {}
set output [list "/* Generated by make views from the final database at the $corner corner (flow/scripts/views_model.tcl) */"]
foreach line $lines {
  if {[regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> group]} {
    set table $group
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    set shift [shift_of $pin $type]
    if {$shift eq ""} {
      lappend unmoved "$pin $type"
    } else {
      lappend moved "$pin $type"
    }
  } elseif {$type ne "" && $shift ne "" && $table in {cell_rise cell_fall rise_constraint fall_constraint}
            && [regexp {^\s*values\(} $line]} {
    if {![regexp {^(\s*values\()(.*)(\);)\s*$} $line -> head values tail]} {
      fail "a table of $pin $type spans several lines"
    }
    set shifted {}
    foreach row [regexp -all -inline {"[^"]*"} $values] {
      set numbers [lmap number [split [string trim $row \"] ,] {format %.5f [expr {[string trim $number] + $shift}]}]
      lappend shifted "\"[join $numbers {, }]\""
    }
    set line "$head[join $shifted {, }]$tail"
  }
  lappend output $line
}
if {![llength $moved]} {
  fail "no arc of the model was moved"
}
puts "views_model: $tag, [llength $moved] arcs moved by their derates, [llength $unmoved] left as written"
foreach arc [lrange $unmoved 0 9] {
  puts "views_model: $tag, left as written: $arc"
}
set channel [open $out_dir/bta_$tag.lib w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $out_dir/bta_$tag.model
puts "views_model: $tag, done"
