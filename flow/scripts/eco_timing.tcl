# ECO timing of one mode at one corner

# Each session loads one corner, as sign-off does, because a second corner
# in the session mixes the corners' clock latencies into the port budgets.
foreach name {ECO_ODB ECO_SPEF ECO_MODE ECO_CORNER ECO_SDC ECO_TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_timing: $name is not set"
    exit 1
  }
}
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set libraries_name "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($libraries_name)]} {
  puts "eco_timing: $libraries_name is not set"
  exit 1
}
foreach path [list $::env(ECO_ODB) $::env(ECO_SPEF) $::env(ECO_SDC)] {
  if {![file readable $path]} {
    puts "eco_timing: cannot read $path"
    exit 1
  }
}

# Load one corner
# The clock gates' arcs lose their when condition, as in sign-off's own
# copy of the kit. With scan_en held at 1 the timer passes no clock edge
# through them, and the gated registers drop out of shift timing.
suppress_message STA 1212
define_corners $corner
set liberty_dir [file rootname $::env(ECO_TIMING_OUT)].liberty
file mkdir $liberty_dir
foreach library $::env($libraries_name) {
  if {[string match *_SEQ_* [file tail $library]]} {
    set file [open $library]
    set text [string map {{when : "(ENA) + (!ENA * SE)";} {}} [read $file]]
    close $file
    set library [file join $liberty_dir [file tail $library]]
    set file [open $library w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty -corner $corner $library
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1

# Read the parasitics before the constraints and again after them
# at_mean_arrival picks the reference register of the port budgets while the
# SDC is read, and without parasitics it picks another one.
read_spef -corner $corner $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC)
read_spef -corner $corner $::env(ECO_SPEF)
puts "eco_timing: $mode at the $corner corner, [file tail $::env(ECO_ODB)] with [file tail $::env(ECO_SPEF)]"

# Refuse a design with loaded nets that have no parasitics
# A driver without a net or load, such as the tree builder's dummy loads,
# needs none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  puts "eco_timing: cannot read the parasitic annotation report"
  exit 1
}
set block [ord::get_db_block]
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $name]]
  }
  if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] < 2)} {
    incr unloaded
    continue
  }
  lappend unannotated $name
}
if {[llength $unannotated]} {
  puts "eco_timing: [llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 2]"
  exit 1
}
puts "eco_timing: every loaded driver annotated, $unloaded drivers without a load"

# Count the failing endpoints of each check, and list those below the hold
# target that the repair aims at (ECO_HOLD_TARGET, ps, 0 when unset)
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0}]
set out [open $::env(ECO_TIMING_OUT) w]
foreach {side check} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set failing 0
  set total 0.0
  set listed [expr {$check eq "hold" ? max(0.0, $hold_target) : 0.0}]
  set ends [open [file rootname $::env(ECO_TIMING_OUT)].${check}_ends w]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -slack_max $listed] {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack < $listed} {
      puts $ends [join [list [get_full_name [$end pin]] [format %.1f $slack]] \t]
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  close $ends
  puts $out [join [list $mode $corner $check [format %.1f $worst] [format %.1f $total] $failing] \t]
  puts [format "eco_timing: %-5s %-4s %-5s worst %8.1f ps, total %10.1f ps, %d failing endpoints" \
    $mode $corner $check $worst $total $failing]
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 \
    > [file rootname $::env(ECO_TIMING_OUT)].$check.rpt
}
close $out

# Slew over the limits, as a line of the log (flow/scripts/eco_slew.tcl
# repairs it in func at both corners)
set worst_slew_slack [sta::max_slew_check_slack]
puts [format "eco_timing: %-5s %-4s slew  %d pins over their limit, worst slack %.1f ps" \
  $mode $corner [sta::max_slew_violation_count] [expr {$worst_slew_slack > 1e20 ? 0.0 : $worst_slew_slack}]]
