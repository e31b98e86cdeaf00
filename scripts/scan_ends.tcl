# Scan chain ends

if {![info exists ::env(SCAN_ENDS_ODB)]} {
  puts "CHECK scan_ends FAIL SCAN_ENDS_ODB is not set"
  exit 1
}
read_db $::env(SCAN_ENDS_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "scan_ends: reading $::env(SCAN_ENDS_ODB)"

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {bterm} {
  centre_of [[lindex [$bterm getBPins] 0] getBBox]
}

proc distance {a b} {
  global micron
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $micron}
}

# Estimate a net's length by the half-perimeter of its pins' box
proc net_length {net} {
  global micron
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [pin_centre $bterm] x y
    lappend xs $x
    lappend ys $y
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}
}

proc is_repeater {instance} {
  regexp {^(BUF|INV|HB)} [[$instance getMaster] getName]
}

# Follow a scan input through repeaters to its SI pin
proc head_of {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $instance [list $net]]
    }
    if {$depth > 0 && [is_repeater $instance]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [head_of [$output getNet] [expr {$depth - 1}]] flop nets
          if {$flop ne ""} {
            return [list $flop [linsert $nets 0 $net]]
          }
        }
      }
    }
  }
  return {"" {}}
}

# Follow a scan output back through repeaters to its flop
proc tail_of {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    if {[string match SDFH* [[$instance getMaster] getName]]} {
      return [list $instance [list $net]]
    }
    if {$depth > 0 && [is_repeater $instance]} {
      foreach input [$instance getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lassign [tail_of [$input getNet] [expr {$depth - 1}]] flop nets
          return [list $flop [concat $nets [list $net]]]
        }
      }
    }
  }
  return {"" {}}
}

proc path_length {nets} {
  set total 0.0
  foreach net $nets {
    set total [expr {$total + [net_length $net]}]
  }
  return $total
}

# Measure the first and last link of every chain
set failed 0
puts [format "%-5s %8s %8s %8s %8s %s | %s" chain in_dist in_wire out_dist out_wire first last]
for {set index 0} {$index < 16} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    puts "scan_ends: chain $index has an unconnected port"
    set failed 1
    continue
  }
  lassign [head_of [$scan_in getNet] 12] first in_nets
  lassign [tail_of [$scan_out getNet] 12] last out_nets
  if {$first eq "" || $last eq ""} {
    puts "scan_ends: chain $index has no flop at one end"
    set failed 1
    continue
  }
  set in_distance [distance [pin_centre $scan_in] [centre_of [$first getBBox]]]
  set out_distance [distance [pin_centre $scan_out] [centre_of [$last getBBox]]]
  set in_wire [path_length $in_nets]
  set out_wire [path_length $out_nets]
  puts [format "%-5d %8.1f %8.1f %8.1f %8.1f %s | %s" $index $in_distance $in_wire \
    $out_distance $out_wire [$first getName] [$last getName]]
}
puts "scan_ends: distances are from the port pin to the flop's centre, wire is the half-perimeter sum over the nets between them (um)"
if {$failed} {
  puts "CHECK scan_ends FAIL"
  exit 1
}
