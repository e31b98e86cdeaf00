# Units of the design by instance name

namespace eval units {}

# Return the unit of an instance: a lane part, a fit stage, a centre unit, a
# cell that the flow inserted, or top. The name may come from the hierarchical
# netlist (g_lane[3].u_lane/u_cordic/_123_), from a flat one
# (u_slope_fit.product_d[43]$_DFF_P_) or from the clock tree, which names its
# buffers after the net (clkbuf_leaf_5_u_slope_fit/u_sums/clk_sum).
proc units::of {name} {
  set name [string map {\\ {}} $name]

  # Take the clock tree first, because its buffer names carry unit paths. It
  # includes the flow scripts' buffers on the scan clock, the port register
  # clocks and the macro clock pins.
  if {[regexp {^(clkbuf|clkload|delaybuf|port_clock_delay|macro_clock_tap|scan_root_buf)} $name]} {
    return "clock tree"
  }

  # Match the other inserted cells by leaf name, wherever they are
  regexp {[^/]*$} $name leaf
  if {[regexp {^delaybuf} $leaf]} {
    return "clock tree"
  }
  if {[regexp {^hold[0-9]+$} $leaf]} {
    return "hold buffers"
  }
  if {[regexp {^(place|rebuffer|split|wire|clone|max_cap|load_slew)[0-9]+$} $leaf]} {
    return "repair buffers"
  }
  if {[regexp {^(input|output)[0-9]+$|^port_buffer_|^scan_enable_port_buffer} $name]} {
    return "port buffers"
  }
  if {[regexp {^(TAP_|PHY_EDGE_ROW)} $name]} {
    return "tap cells"
  }
  if {[regexp {^FILLER_} $name]} {
    return "fill and decap"
  }

  # Split each lane into CORDIC, multiplier and the rest
  if {[regexp {^g_lane\[([0-7])\]\.u_lane[./](u_cordic|u_multiplier)?} $name -> lane part]} {
    switch $part {
      u_cordic { return "lane $lane CORDIC" }
      u_multiplier { return "lane $lane multiplier" }
    }
    return "lane $lane other"
  }

  # Split the slope fit by stage
  if {[regexp {^u_slope_fit[./](u_[a-z_]+)?} $name -> stage]} {
    switch $stage {
      u_unwrap { return "fit unwrap" }
      u_beat { return "fit beat sums" }
      u_sums { return "fit block sums" }
      u_squares { return "fit sum of squares" }
      u_product { return "fit slope products" }
      u_commit { return "fit commit" }
      u_quality { return "fit quality" }
    }
    return "fit other"
  }

  # Name the centre units and ports
  if {[regexp {^u_mac_port[./]u_(descriptor|result)_fifo} $name]} {
    return "MAC port FIFOs"
  }
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    switch -glob $unit {
      u_mac_port { return "MAC port" }
      u_register_port { return "register port" }
      u_table_bridge { return "table bridge" }
      u_burst_control { return "burst control" }
      u_ingress { return "ingress" }
      u_payload_buffer { return "payload buffer" }
      u_training_store { return "training store" }
      u_clk_*_mux -
      u_*_rst_* { return "clock muxes and reset synchronizers" }
    }
  }
  return "top"
}

# List the units in table order
proc units::order {} {
  set order {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend order "lane $lane CORDIC" "lane $lane multiplier" "lane $lane other"
  }
  lappend order "fit unwrap" "fit beat sums" "fit block sums" "fit sum of squares" \
    "fit slope products" "fit commit" "fit quality" "fit other" \
    "burst control" "ingress" "payload buffer" "training store" "table bridge" \
    "register port" "MAC port" "MAC port FIFOs" "clock muxes and reset synchronizers" "top" \
    "port buffers" "clock tree" "repair buffers" "hold buffers" "tap cells" "fill and decap"
  return $order
}
