# Timing ECO routing

source $::env(SCRIPTS_DIR)/util.tcl

proc say {message} {
  puts "eco_route: $message"
  flush stdout
}

proc stop {message} {
  utl::error FLW 961 "eco_route: $message"
}

foreach name {ECO_DIR ECO_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

# Read the repaired database alone, without timing data, to keep the
# router's memory down
read_db [file join $eco_dir eco_repaired.odb]
set block [ord::get_db_block]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Read what the repair changed
set summary [dict create]
set file [open [file join $eco_dir summary.tsv]]
foreach line [split [read $file] \n] {
  if {[llength [split $line \t]] == 2} {
    dict set summary {*}[split $line \t]
  }
}
close $file
foreach key {added wires_lost} {
  if {![dict exists $summary $key]} {
    stop "the repair's summary has no $key"
  }
}

# Route the touched nets
# DRT-1231 can stop the router on a pin without an access point, on a net
# that was not touched. A router that has stopped once leaves its session
# unfit for a second run, so this session records the net in
# route_blocked.txt and fails, and the next session destroys the wires of
# every recorded net before it routes (make reruns the session).
set blocked_file [file join $eco_dir route_blocked.txt]
set blocked {}
set attempts 1
if {[file exists $blocked_file]} {
  set file [open $blocked_file]
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq "session"} {
      incr attempts
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stop "no net $name, recorded in $blocked_file"
    }
    lappend blocked $net
  }
  close $file
}
set meminfo [open /proc/meminfo]
regexp {MemAvailable:\s+(\d+)} [read $meminfo] -> available
close $meminfo
say [format "%.1f GB available before the detailed route" [expr {$available / 1048576.0}]]
set route_drc [file join $eco_dir route_drc.rpt]
set route_args [list -output_drc $route_drc -verbose 1 -drc_report_iter_step 5]
set route_needed [expr {[dict get $summary added] > 0 || [dict get $summary wires_lost] > 0}]
if {$route_needed && ![grt::have_routes]} {
  stop "the repaired database has no global route"
}
if {!$route_needed} {
  set attempts 0
  say "no cell added and no wire lost, so the routed wires stand and the router does not run"
  set file [open $route_drc w]
  close $file
}
if {$route_needed && [llength $blocked]} {
  say "destroying the wires of [llength $blocked] nets that stopped an earlier route: [join [lmap net $blocked {$net getName}] {, }]"
  global_route -start_incremental
  destroy_wires $blocked
  global_route -end_incremental
}
if {$route_needed && [catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    stop "detailed_route stopped: $message"
  }

  # Find the pins in the session's log, since the error carries only its code
  set log_path [file join $::env(LOG_DIR) eco_route.log]
  if {![file readable $log_path]} {
    stop "DRT-1231, and no log $log_path to read its pins from"
  }
  set log [open $log_path]
  set text [read $log]
  close $log
  set names [lmap net $blocked {$net getName}]
  set found 0
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $names} {
      lappend names [[$iterm getNet] getName]
      incr found
    }
  }
  if {!$found} {
    stop "DRT-1231 names no new pin with a net in $log_path"
  }
  set file [open $blocked_file a]
  puts $file session
  foreach name [lrange $names [llength $blocked] end] {
    puts $file $name
  }
  close $file
  stop "DRT-1231 after $attempts sessions, $found nets recorded in $blocked_file for the next session"
}

# Count what the router left
if {![file exists $route_drc]} {
  stop "the router wrote no report $route_drc"
}
set file [open $route_drc]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
say "$violations routing violations after $attempts detailed route runs"
if {$violations > 0} {
  stop "the router left $violations violations, see $route_drc"
}

# Fill, unless the repair kept the fillers, and tie every cell to the supplies
if {![dict exists $summary fillers_kept]} {
  filler_placement $::env(FILL_CELLS)
}
set held_cells {}
foreach instance [$block getInsts] {
  if {[$instance isDoNotTouch]} {
    lappend held_cells $instance
    $instance setDoNotTouch 0
  }
}
global_connect
foreach instance $held_cells {
  $instance setDoNotTouch 1
}

# Write the database, its DEF for the GDS and the netlist
write_db [file join $eco_dir bta_eco.odb]
file mkdir [file join $eco_dir results]
write_def [file join $eco_dir results 6_final.def]
write_verilog [file join $eco_dir bta_eco.v] -remove_cells [find_physical_only_masters]

# Extract the ECO database as the flow does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $eco_dir bta_eco.spef]

# Record the route
set file [open [file join $eco_dir summary.tsv] a]
puts $file [join [list route_runs $attempts] \t]
puts $file [join [list route_violations $violations] \t]
close $file
say "done"
