# Macro and pin placement

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo $::env(BTA_MACRO_HALO)
columns::plan $block $::env(BTA_CENTRE_WIDTH)
puts [format "floorplan: core %.3f x %.3f um, lane columns %.3f um, centre column %.3f um" \
  $columns::width $columns::height $columns::lane_width $columns::centre_width]

# Snap to sites and rows, fix, and give the macro its keep-out
# The y step is 2.16 um, a whole number of rows (0.27 um) and of M4 tracks
# (0.048 um), so that the macros' M4 pins lie on the routing grid. At
# 61.56 um the training row's pins fell between tracks and detailed routing
# stopped (DRT-0418, DRT-0255 in runs/signoff-1).
proc place_macro {instance x y orientation halo} {
  set micron [[$instance getBlock] getDbUnitsPerMicron]
  set x [expr {$columns::left + round(($x - $columns::left) / 0.054) * 0.054}]
  set y [expr {$columns::bottom + round(($y - $columns::bottom) / 2.16) * 2.16}]
  $instance setOrient $orientation
  $instance setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $instance setPlacementStatus FIRM
  set margin [expr {round($halo * $micron)}]
  $instance setHalo $margin $margin $margin $margin 0
  set box [$instance getBBox]
  puts [format "floorplan: %-46s %-2s %8.3f %7.3f to %8.3f %7.3f" [$instance getName] $orientation \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

proc width_of {instance} {
  return [expr {[[$instance getMaster] getWidth] / double([[$instance getBlock] getDbUnitsPerMicron])}]
}

# Find the macros by master, and their lane or bank by instance name, whose
# brackets may be escaped
set tables {}
set training {}
set payload {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  switch [[$instance getMaster] getName] {
    fakeram7_256x32 {
      if {![regexp {lane\\?\[(\d+)\\?\]} $name -> lane]} {
        utl::error FLW 911 "floorplan: no lane index in $name"
      }
      dict set tables $lane $instance
    }
    fakeram7_64x28 {
      if {![regexp {\[(\d+)\\?\]} $name -> bank]} {
        utl::error FLW 912 "floorplan: no bank index in $name"
      }
      dict set training $bank $instance
    }
    fakeregfile_128x64 {
      if {[string match *low* $name]} {
        dict set payload 0 $instance
      } elseif {[string match *high* $name]} {
        dict set payload 1 $instance
      } else {
        utl::error FLW 913 "floorplan: payload macro $name holds neither the low nor the high lanes"
      }
    }
  }
}
if {[dict size $tables] != 8 || [dict size $training] != 5 || [dict size $payload] != 2} {
  utl::error FLW 914 "floorplan: found [dict size $tables] tables, [dict size $training] training and [dict size $payload] payload macros"
}

# Stand each table against the south edge at the outer side of its column,
# pins facing the lane's logic
dict for {lane instance} $tables {
  if {$lane < 4} {
    place_macro $instance [columns::lane_left $lane] $columns::bottom MY $halo
  } else {
    set x [expr {[columns::lane_left $lane] + $columns::lane_width - [width_of $instance]}]
    place_macro $instance $x $columns::bottom R0 $halo
  }
}

# Put each payload macro back to back with the table of lane 2 or lane 5,
# pins facing lane 1 or lane 6
set instance [dict get $payload 0]
set x [expr {[columns::lane_left 2] - $halo - [width_of $instance]}]
place_macro $instance $x $columns::bottom R0 $halo
set instance [dict get $payload 1]
set x [expr {[columns::lane_left 5] + $columns::lane_width + $halo}]
place_macro $instance $x $columns::bottom MY $halo

# Line the training macros up in the north half, each centred over the lane
# bits that it holds (bank m holds bits 28m to 28m + 27, lane j bits 17j to
# 17j + 16). Bank 2 straddles lanes 3 and 4 and takes the centre column.
set training_bottom [expr {$columns::bottom + 0.6 * $columns::height}]
dict for {bank instance} $training {
  if {$bank == 2} {
    set centre [expr {($columns::centre_left + $columns::centre_right) / 2.0}]
  } else {
    set centre [columns::position [expr {(28 * $bank + 13.5) / 17.0}]]
  }
  set orientation [expr {$bank < 2 ? "MY" : "R0"}]
  place_macro $instance [expr {$centre - [width_of $instance] / 2.0}] $training_bottom $orientation $halo
}

# Spread pins evenly and in order between two points of an edge
proc place_edge {block names edge layer from to} {
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($micron)}]] }
      south { set location [list $along [expr {[$die yMin] / double($micron)}]] }
      east  { set location [list [expr {[$die xMax] / double($micron)}] $along] }
      west  { set location [list [expr {[$die xMin] / double($micron)}] $along] }
    }
    if {$edge in {north south}} {
      set size {0.024 0.084}
    } else {
      set size {0.084 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name high low} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# North and south, each lane's 16 data bits over its own column
for {set lane 0} {$lane < 8} {incr lane} {
  set from [columns::lane_left $lane]
  set to [expr {$from + $columns::lane_width}]
  set bits [bus fft_data [expr {16 * $lane + 15}] [expr {16 * $lane}]]
  place_edge $block $bits north M5 $from $to
  set bits [bus ifft_data [expr {16 * $lane + 15}] [expr {16 * $lane}]]
  place_edge $block $bits south M5 $from $to
}

# Put the clocks, the datapath reset, test_mode and the flags in the centre
# column, with clk_dsp and scan_clk side by side at its middle for the root mux
set names {fft_valid fft_sob rst_dsp_n test_mode clk_dsp scan_clk fft_burst fft_first}
place_edge $block $names north M5 $columns::centre_left $columns::centre_right
set names {ifft_valid ifft_sob ifft_burst ifft_first}
place_edge $block $names south M5 $columns::centre_left $columns::centre_right

# Keep east and west pins above the tables, which stand against those edges
set table_height [expr {[[[dict get $tables 0] getMaster] getHeight] / double($micron)}]
set side_bottom [expr {$columns::bottom + $table_height + 2 * $halo}]
set side_top [expr {$columns::top - $halo}]

# Put the ports of the clk_mac scan chain (14 in the stitch's numbering) with
# the MAC port, because every clk_mac flop is placed near the east edge and a
# chain must start and end beside its ports.
set mac_scan {scan_in[14] scan_out[14]}
set east [list mac_desc_valid mac_desc_ready mac_desc_apply {*}[bus mac_desc_tag 15 0] \
  clk_mac rst_mac_n mac_res_valid mac_res_ready {*}[bus mac_res_status 3 0] \
  {*}[bus mac_res_tag 15 0] {*}[bus mac_res_int 7 0] {*}[bus mac_res_frac 7 0] \
  {*}[bus mac_res_quality 15 0] {*}$mac_scan]
place_edge $block [lreverse $east] east M4 $side_bottom $side_top

set scan_west {}
foreach name [concat [bus scan_in 15 0] [bus scan_out 15 0]] {
  if {$name ni $mac_scan} {
    lappend scan_west $name
  }
}
set west [list scan_en {*}$scan_west \
  cfg_req cfg_we {*}[bus cfg_addr 11 0] clk_cfg rst_cfg_n cfg_ack \
  {*}[bus cfg_wdata 31 0] {*}[bus cfg_rdata 31 0]]
place_edge $block [lreverse $west] west M4 $side_bottom $side_top

# Every port needs a pin here, because the flow's own pin placer is skipped
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 915 "floorplan: ports without a pin: $missing"
}
puts "floorplan: [llength [$block getBTerms]] pins placed"
