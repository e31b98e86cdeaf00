# Deliberate test bug: one arc of the slow model shifted by 20 ps
#
# Fault for the views' own check. The setup constraint of fft_sob rising
# is moved in build/views/bta_ss.lib, or in FAULT_LIB.

set path [expr {[info exists ::env(FAULT_LIB)] ? $::env(FAULT_LIB) : "build/views/bta_ss.lib"}]
set channel [open $path r]
set lines [split [read $channel] \n]
close $channel

set pin ""
set type ""
set done 0
set index 0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type\s*:\s*(\w+)} $line -> type
  if {$pin eq "fft_sob" && $type eq "setup_rising" && !$done
      && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set shifted [format %.5f [expr {$value + 20.0}]]
    lset lines $index "$head$shifted$tail"
    puts "shift_arc: fft_sob setup_rising $value to $shifted ps"
    set done 1
  }
  incr index
}
if {!$done} {
  puts "shift_arc: no setup arc of fft_sob in $path"
  exit 1
}
set channel [open $path w]
puts -nonewline $channel [join $lines \n]
close $channel
