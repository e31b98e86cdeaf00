# Spare pin access

source $::env(SCRIPTS_DIR)/util.tcl

proc stop {message} {
  utl::error FLW 983 "spare_access: $message"
}

foreach name {SPARE_ACCESS_ODB SPARE_ACCESS_OUT SPARE_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set out $::env(SPARE_ACCESS_OUT)
file mkdir $out
set_thread_count $::env(SPARE_THREADS)
read_db $::env(SPARE_ACCESS_ODB)
set block [ord::get_db_block]

# Give each open spare pin a net of its own
# The router computes and keeps access points only for connected pins, and
# a spare output stays open until a fix uses it. The probe nets live in
# this session alone.
set pins {}
set probes 0
foreach instance [$block getInsts] {
  if {![string match spare_* [$instance getName]]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "spare_access_probe_$probes"]
      $iterm connect $net
      incr probes
    }
    lappend pins $iterm
  }
}
if {![llength $pins]} {
  stop "the database has no spare cell"
}
puts "spare_access: [llength $pins] spare pins, $probes of them open"

# List spare pins under a routing obstruction
# The router judges one representative of each unique instance, so a
# blockage over a single spare would pass its pin access.
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  foreach iterm $pins {
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] < [$box xMax] && [$pin_box xMax] > [$box xMin] \
        && [$pin_box yMin] < [$box yMax] && [$pin_box yMax] > [$box yMin]} {
      lappend obstructed "[$iterm getName] under [[$box getTechLayer] getName]"
    }
  }
}
puts "spare_access: [llength $obstructed] spare pins under an obstruction"

# Run the router's pin access on the whole block
# The router stops on the first pin that has no access point at all
# (DRT-0073), so read its log for the pins it names.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[catch {pin_access} message]} {
  set named {}
  set log_path [file join $::env(LOG_DIR) spare_access.log]
  if {[file readable $log_path]} {
    set log [open $log_path]
    foreach {line pin} [regexp -all -inline {DRT-0073\] No access point for (\S+)} [read $log]] {
      lappend named $pin
    }
    close $log
  }
  stop "the router's pin access stopped ($message), pins without an access point: [expr {[llength $named] ? [join $named {, }] : {none named in the log}}]"
}

# List every spare pin without a preferred access point
set missing {}
foreach iterm $pins {
  if {![llength [$iterm getPrefAccessPoints]]} {
    lappend missing [$iterm getName]
  }
}
set file [open [file join $out missing.txt] w]
puts $file [join $missing \n]
close $file
set file [open [file join $out summary.txt] w]
puts $file "spare pins\t[llength $pins]"
puts $file "open pins\t$probes"
puts $file "without access point\t[llength $missing]"
puts $file "under an obstruction\t[llength $obstructed]"
close $file
set file [open [file join $out obstructed.txt] w]
puts $file [join $obstructed \n]
close $file
puts "spare_access: [expr {[llength $pins] - [llength $missing]}] of [llength $pins] spare pins have an access point"
if {[llength $obstructed]} {
  stop "[llength $obstructed] spare pins lie under an obstruction, such as [lrange $obstructed 0 4]"
}
if {[llength $missing]} {
  stop "[llength $missing] spare pins have no access point, such as [lrange $missing 0 4] (see [file join $out missing.txt])"
}
