# Functional ECO 1: cone of the changed registers in the patched netlist

proc say {message} {
  puts "eco1_cone: $message"
  flush stdout
}

proc stop {message} {
  utl::error FLW 970 "eco1_cone: $message"
}

foreach name {ECO1_NETLIST ECO1_REGISTERS ECO1_CONE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

# Link the patched netlist on the kit's abstracts
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(ECO1_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
say "linked [llength [$block getInsts]] cells of $::env(ECO1_NETLIST)"

# Registers end the cone, and so do macros and clock gates
proc is_boundary {instance} {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Walk back from each register's D pin to registers and ports
set targets {}
foreach pattern $::env(ECO1_REGISTERS) {
  set matched 0
  foreach instance [$block getInsts] {
    if {[string match $pattern [$instance getName]]} {
      lappend targets $instance
      incr matched
    }
  }
  if {!$matched} {
    stop "no register matches $pattern"
  }
}
set cone [dict create]
set leaves [dict create]
set pending {}
set lines {}
foreach register $targets {
  set iterm [$register findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "[$register getName] has no connected D pin"
  }
  lappend pending [$iterm getNet]
  lappend lines [join [list target [$register getName] D [[$iterm getNet] getName]] \t]
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {![llength $bterms]} {
      stop "net [$net getName] has no driver"
    }
    dict set leaves [$net getName] [list port [[lindex $bterms 0] getName] {}]
    continue
  }
  set instance [$driver getInst]
  if {[is_boundary $instance]} {
    dict set leaves [$net getName] [list register [$instance getName] [[$driver getMTerm] getName]]
    continue
  }
  dict set cone [$instance getName] $instance
  foreach iterm [$instance getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# Write the cone: its cells, their pins, and where each outside net comes from
dict for {name instance} $cone {
  lappend lines [join [list cell $name [[$instance getMaster] getName]] \t]
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend lines [join [list pin $name [[$iterm getMTerm] getName] [$net getName]] \t]
    }
  }
}
dict for {net leaf} $leaves {
  lappend lines [join [concat leaf $net $leaf] \t]
}
set file [open $::env(ECO1_CONE) w]
puts $file [join $lines \n]
close $file
say "[llength $targets] registers, [dict size $cone] cells, [dict size $leaves] nets from outside the cone"
