# Port, pin and supply strap report

set modes {func shift}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [setting PORT_ODB build/flow/results/asap7/bta/base/6_final.odb]
set sdc_dir [setting PORT_SDC_DIR constraints]
set out_dir [setting PORT_OUT build/checks/port_report]
set corners [setting PORT_CORNERS {slow fast}]

# Write the pins and supply straps of the database
proc layout {} {
  global odb_file out_dir

  puts "port_report: reading $odb_file"
  read_db $odb_file
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set die_left [$die xMin]
  set die_bottom [$die yMin]
  set die_right [$die xMax]
  set die_top [$die yMax]

  set pins [open $out_dir/pins.tsv w]
  puts $pins "port\tdirection\tuse\tedge\tlayer\tx_um\ty_um\twidth_um\theight_um"
  set count 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edges {}
        if {[$box xMin] <= $die_left} {
          lappend edges west
        }
        if {[$box xMax] >= $die_right} {
          lappend edges east
        }
        if {[$box yMin] <= $die_bottom} {
          lappend edges south
        }
        if {[$box yMax] >= $die_top} {
          lappend edges north
        }
        if {[llength $edges] > 1} {
          error "[$bterm getName] has a pin in a corner of the die ([join $edges {, }])"
        }
        set edge [expr {$edges eq {} ? "inside" : [lindex $edges 0]}]
        puts $pins [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] \
          [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] $edge \
          [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}] \
          [expr {([$box xMax] - [$box xMin]) / $scale}] \
          [expr {([$box yMax] - [$box yMin]) / $scale}]]
        incr count
      }
    }
  }
  close $pins
  puts "port_report: $count pin shapes of [llength [$block getBTerms]] ports"

  set outline [open $out_dir/outline.tsv w]
  puts $outline "die_width_um\tdie_height_um"
  puts $outline [format "%.3f\t%.3f" [expr {($die_right - $die_left) / $scale}] [expr {($die_top - $die_bottom) / $scale}]]
  close $outline
}

# Copy a sequential library with unconditional clock gate arcs
# The ICG cells' clock arcs hold only "when (ENA) + (!ENA * SE)", and OpenSTA
# then passes no rising edge through a gate whose test enable is held at 1,
# which leaves the registers behind clock gates untimed in shift mode. The
# copy drops that condition from the timing arcs alone.
proc ungated_copy {library} {
  global out_dir
  set copy $out_dir/liberty/[file tail $library]
  file mkdir [file dirname $copy]
  set source [open $library r]
  set lines [split [read $source] \n]
  close $source
  set dropped 0
  set previous ""
  set kept {}
  foreach line $lines {
    if {[string match {*when : "(ENA) + (!ENA \* SE)";*} $line]
        && [string match "*timing_type : combinational*" $previous]} {
      incr dropped
    } else {
      lappend kept $line
    }
    set previous $line
  }
  if {$dropped == 0} {
    error "no clock gate arc condition found in $library"
  }
  set target [open $copy w]
  puts -nonewline $target [join $kept \n]
  close $target
  puts "port_report: [file tail $library], $dropped clock gate arc conditions dropped"
  return $copy
}

# Time every port in one mode at one corner
proc timing {mode corner} {
  global odb_file sdc_dir out_dir

  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF} $corner]
  suppress_message STA 1212
  suppress_message ODB 0227

  # Parasitics must be extracted ones, since the port budgets count from the
  # mean clock arrival, which an estimate would move.
  set spef [setting PORT_SPEF_[string toupper $corner] ""]
  if {$spef eq "" || ![file readable $spef]} {
    error "no SPEF for the $corner corner (PORT_SPEF_[string toupper $corner])"
  }

  # Load one corner
  puts "port_report: $mode $corner, reading Liberty"
  define_corners $corner
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      set library $lib_dir/asap7sc7p5t_[format $group $vt $tag]
      if {[string match SEQ_* $group]} {
        set library [ungated_copy $library]
      }
      read_liberty -corner $corner $library
    }
  }
  foreach macro {fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }

  puts "port_report: $mode $corner, reading $odb_file"
  read_db $odb_file

  puts "port_report: $mode $corner, reading $spef"
  set divider /
  set channel [open $spef r]
  for {set line 0} {$line < 50 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
  }
  close $channel

  # Write escaped slashes in names plainly, as sign-off's extraction does.
  # The clock tree builder escapes them in the names of its buffers and nets
  # under a kept module.
  set renamed 0
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "port_report: $mode $corner, $renamed names with escaped slashes written plainly"

  # Split names on the divider that the file declares. Sign-off writes flat
  # names that contain a slash and divides hierarchy with a bar.
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /

  puts "port_report: $mode $corner, reading $sdc_dir/$mode.sdc"
  set ::clock_tree_built 1
  read_sdc $sdc_dir/$mode.sdc

  # Read the port delays back as the timer holds them
  set written $out_dir/written_${mode}_${corner}.sdc
  write_sdc $written
  set budgets {}
  set bounds {}
  set channel [open $written r]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s.*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} \
        $line -> kind value clock ports]} {
      set sides [expr {[string match "* -min *" $line] ? "min" : [string match "* -max *" $line] ? "max" : "min max"}]
      foreach port $ports {
        foreach side $sides {
          dict set budgets $port $side $value
        }
        dict set budgets $port clock $clock
      }
    } elseif {[regexp {^set_max_delay\s.*-from \[(list )?\[get_ports} $line] && ![string match "* -to *" $line]} {
      regexp {(\S+)\s*$} $line -> value
      foreach {match ports} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
        foreach port $ports {
          dict set bounds $port $value
        }
      }
    }
  }

  # Measure each port's worst setup and hold path
  # Time only the scan ports in shift mode, where the other ports are quiet
  set timed [get_ports [dict get {func * shift {scan_in* scan_out*}} $mode]]
  puts "port_report: $mode $corner, timing [llength $timed] ports"
  set table [open $out_dir/ports_${mode}_${corner}.tsv w]
  puts $table "port\tdirection\tclock\tbudget_max_ps\tbudget_min_ps\tbound_ps\tsetup_ps\tsetup_pin\thold_ps\thold_pin"
  set done 0
  foreach port [lsort -dictionary [lmap object $timed {get_full_name $object}]] {
    set direction [get_property [get_ports $port] direction]
    set results {}
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      set worst -
      set far -
      foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          continue
        }
        if {$worst eq "-" || $slack < $worst} {
          set worst $slack
          set far [get_full_name [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
        }
      }
      lappend results [expr {$worst eq "-" ? "-" : [format %.2f $worst]}] $far
    }
    set clock -
    set high -
    set low -
    if {[dict exists $budgets $port]} {
      set clock [dict get $budgets $port clock]
      if {[dict exists $budgets $port max]} {
        set high [format %.1f [dict get $budgets $port max]]
      }
      if {[dict exists $budgets $port min]} {
        set low [format %.1f [dict get $budgets $port min]]
      }
    }
    set bound [expr {[dict exists $bounds $port] ? [format %.1f [dict get $bounds $port]] : "-"}]
    puts $table [join [concat [list $port $direction $clock $high $low $bound] $results] \t]
    incr done
    if {$done % 100 == 0} {
      puts "port_report: $mode $corner, $done ports timed"
    }
  }
  close $table

  # Read what each clock pin sees and drives
  set clocks [open $out_dir/clocks_${mode}_${corner}.tsv w]
  puts $clocks "clock\tport\tperiod_ps\tmean_arrival_ps\tslew_ps\tloads"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      set loads {}
      set net [[[ord::get_db_block] findBTerm $port] getNet]
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} {
          lappend loads "[get_property [get_cells -of_objects $pin] ref_name] [get_full_name $pin]"
        }
      }
      puts $clocks [format "%s\t%s\t%.3f\t%.1f\t%.1f\t%s" $name $port [get_property $clock period] \
        [mean_clock_arrival $name] [get_property [get_ports $port] slew_max] [join $loads ,]]
    }
  }
  close $clocks
  puts "port_report: $mode $corner, done"
}

if {[info exists ::env(PORT_LAYOUT)]} {
  if {[catch layout message]} {
    puts "port_report: layout failed: $message"
    exit 2
  }
  exit 0
}

if {[info exists ::env(PORT_SESSION)]} {
  if {[catch {timing {*}$::env(PORT_SESSION)} message]} {
    puts "port_report: $::env(PORT_SESSION) failed: $message"
    exit 2
  }
  exit 0
}

# Run the layout session, then one timing session for each mode and corner
if {![file readable $odb_file]} {
  puts "port_report: cannot read $odb_file"
  exit 1
}
file mkdir $out_dir
set script [file normalize [info script]]
set sessions [list layout]
foreach corner $corners {
  foreach mode $modes {
    lappend sessions [list $mode $corner]
  }
}
set failed 0
foreach session $sessions {
  if {$session eq "layout"} {
    set ::env(PORT_LAYOUT) 1
    set outputs [list pins.tsv outline.tsv]
  } else {
    lassign $session mode corner
    set ::env(PORT_SESSION) $session
    set outputs [list ports_${mode}_${corner}.tsv clocks_${mode}_${corner}.tsv]
  }
  foreach output $outputs {
    file delete $out_dir/$output
  }
  if {[catch {exec openroad -exit -no_init -threads 1 $script >@ stdout 2>@ stderr}]} {
    puts "port_report: the session [join $session { }] failed"
    set failed 1
  }
  unset -nocomplain ::env(PORT_LAYOUT) ::env(PORT_SESSION)
  foreach output $outputs {
    if {![file exists $out_dir/$output]} {
      puts "port_report: no $out_dir/$output"
      set failed 1
    }
  }
}
puts "port_report: [expr {$failed ? "failed" : "done"}], tables in $out_dir"
exit $failed
