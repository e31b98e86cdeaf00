# Scan flop swap

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, with
# SE on the scan_en port and SI tied low until the chains are stitched. Both
# stages of every synchronizer stay plain flops, because the specification
# keeps them out of the chains.

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a net through inverters and buffers to the D pins of plain flops
proc driven_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    if {[string match DFFHQN* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $instance
    } elseif {$depth > 0 && [regexp {^(INV|BUF|HB)} $master]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[driven_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Find the synchronizer stages
set keep [dict create]
set first_stages 0
foreach instance [$block getInsts] {
  if {![string match DFFHQN* [[$instance getMaster] getName]]} {
    continue
  }
  if {![string match *first_stage* [$instance getName]]} {
    continue
  }
  incr first_stages
  dict set keep [$instance getName] first
  set output [$instance findITerm QN]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  foreach second [driven_flops [$output getNet] 2] {
    dict set keep [$second getName] second
  }
}
set second_stages [expr {[dict size $keep] - $first_stages}]
puts "scan_swap: $first_stages synchronizer first stages, $second_stages second stages kept"
if {$first_stages == 0 || $second_stages < $first_stages} {
  utl::error FLW 901 "scan_swap: synchronizer stages not found by the name first_stage"
}

# Find the scan enable and a tie-low net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 902 "scan_swap: no scan_en net"
}
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie findITerm $tie_pin] connect $tie_net

# Swap the flops
set swapped 0
set kept 0
foreach instance [$block getInsts] {
  set name [[$instance getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    continue
  }
  if {[dict exists $keep [$instance getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$instance getName]"
  }

  # Rebuild under the same name, because swapMaster needs equal pin lists
  set instance_name [$instance getName]
  set connections {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $instance
  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer flops kept"
