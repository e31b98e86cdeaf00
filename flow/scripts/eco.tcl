# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl

proc say {message} {
  puts "eco: $message"
  flush stdout
}

proc stop {message} {
  utl::error FLW 960 "eco: $message"
}

foreach name {ECO_ODB ECO_SPEF ECO_SDC ECO_DIR ECO_BEFORE ECO_THREADS ECO_SETUP_MARGIN ECO_HOLD_MARGIN
  ECO_MAX_ITERATIONS ECO_DELAY_CELL ECO_DELAY_STEPS ECO_REPAIR ECO_SLVT_LIMIT ECO_MAX_ROUNDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)
suppress_message STA 1212

# Load both corners with the func constraints and the extracted parasitics
# With ECO_PORT_TIMING = signoff, the port budgets are timed as sign-off times
# them: the clock gates lose their when condition, which otherwise stops the
# clock of every gated register, and the parasitics are read before the
# constraints, since at_mean_arrival picks its reference register as the SDC
# is read. Release 1.2's timing ECO ran with the flow's order (flow).
set port_timing [expr {[info exists ::env(ECO_PORT_TIMING)] ? $::env(ECO_PORT_TIMING) : "flow"}]
if {$port_timing ni {flow signoff}} {
  stop "ECO_PORT_TIMING is $port_timing, not flow or signoff"
}
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {$port_timing eq "signoff" && [string match *_SEQ_* [file tail $library]]} {
      set file [open $library]
      set text [string map {{when : "(ENA) + (!ENA * SE)";} {}} [read $file]]
      close $file
      file mkdir [file join $eco_dir liberty]
      set library [file join $eco_dir liberty [file tail $library]]
      set file [open $library w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$port_timing eq "signoff"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_sdc $::env(ECO_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc figures {} {
  format "setup %.1f ps (slow), hold %.1f ps (slow), %.1f ps (fast)" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]
}

# Find an endpoint, a pin or an output port
proc endpoint {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    stop "no pin or port $name"
  }
  return $object
}

proc hold_slack {pin} {
  set slacks {}
  foreach corner {slow fast} {
    foreach path [sta::find_timing_paths -path_delay min -scenes $corner -to [endpoint $pin] -group_path_count 1] {
      lappend slacks [expr {[$path slack] * 1e12}]
    }
  }
  if {![llength $slacks]} {
    stop "no func hold path ends at $pin"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
say "loaded, [figures]"

# Read the hold misses of the shift mode
# The session times func only, so each shift miss is tracked by the change
# of its func hold slack, which comes from the same data path.
set shift_misses [dict create]
foreach path [glob -nocomplain [file join $::env(ECO_BEFORE) shift_*.hold_ends]] {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] pin slack
    if {![dict exists $shift_misses $pin] || $slack < [dict get $shift_misses $pin]} {
      dict set shift_misses $pin $slack
    }
  }
  close $file
}
set func_hold_before [dict create]
dict for {pin slack} $shift_misses {
  dict set func_hold_before $pin [hold_slack $pin]
  say [format "shift hold miss at %s, %.1f ps, func %.1f ps" $pin $slack [dict get $func_hold_before $pin]]
}

# Move macro clock taps off gated clocks
source [file join [file dirname [info script]] eco_clock_taps.tcl]

# Repair by threshold voltage (vt) or by sizing and hold buffers (resize)
set repair_script [file join [file dirname [info script]] eco_$::env(ECO_REPAIR).tcl]
if {![file readable $repair_script]} {
  stop "no repair script for ECO_REPAIR $::env(ECO_REPAIR)"
}
source $repair_script

# Buffer the loads of nets whose routed slew passes the limit
source [file join [file dirname [info script]] eco_slew.tcl]
