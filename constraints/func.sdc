# Functional mode constraints
#
# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# clk_dsp, chip PLL at 1.125 GHz
create_clock -name clk_dsp -period 888.889 [get_ports clk_dsp]
set_clock_uncertainty -setup 27 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# clk_mac, OLT MAC at 311.04 MHz
create_clock -name clk_mac -period 3215.02 [get_ports clk_mac]
set_clock_uncertainty -setup 96.5 [get_clocks clk_mac]
set_clock_uncertainty -hold 8 [get_clocks clk_mac]

# clk_cfg, management at 100 MHz
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Propagate latencies once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test_mode low, so that every root mux passes its functional clock and
# scan_clk reaches no register in this mode.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low, so that scan flops capture on D and clock gates follow
# their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Hold scan_clk low, because the tester clock is stopped in this mode.
set_case_analysis 0 [get_ports scan_clk]

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10% in place of the 5%, because their Liberty
# is a single typical view that is used at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28 */fakeregfile_128x64}]

# North port, FFT input on clk_dsp
set dsp_outside [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_outside -max 360 [get_ports fft_*]
set_input_delay {*}$dsp_outside -min 0 [get_ports fft_*]

# South port, IFFT output on clk_dsp
set_output_delay {*}$dsp_outside -max 360 [get_ports ifft_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports ifft_*]

# East port, MAC descriptors and results on clk_mac
set mac_outside [at_mean_arrival clk_mac]
set_input_delay {*}$mac_outside -max 1450 [get_ports mac_* -filter "direction == input"]
set_input_delay {*}$mac_outside -min 0 [get_ports mac_* -filter "direction == input"]
set_output_delay {*}$mac_outside -max 1450 [get_ports mac_* -filter "direction == output"]
set_output_delay {*}$mac_outside -min 0 [get_ports mac_* -filter "direction == output"]

# West port, register access on clk_cfg
set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_outside -max 5500 [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$cfg_outside -max 5500 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$cfg_outside -min 0 [get_ports cfg_* -filter "direction == output"]

# Scan ports on the clock of their chain
# Scan stitching numbers the chains so that 0 to 13 are on clk_dsp, 14 on
# clk_mac and 15 on clk_cfg. The tester holds the ports in this mode, and each
# keeps the port budget of its chain's clock, so that the first and last
# links of every chain stay timed.
set dsp_scan_in {}
set dsp_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend dsp_scan_in [get_ports "scan_in\[$chain\]"]
  lappend dsp_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$dsp_outside -max 360 $dsp_scan_in
set_input_delay {*}$dsp_outside -min 0 $dsp_scan_in
set_output_delay {*}$dsp_outside -max 360 $dsp_scan_out
set_output_delay {*}$dsp_outside -min 0 $dsp_scan_out
set_input_delay {*}$mac_outside -max 1450 [get_ports {scan_in[14]}]
set_input_delay {*}$mac_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$mac_outside -max 1450 [get_ports {scan_out[14]}]
set_output_delay {*}$mac_outside -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$cfg_outside -max 5500 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 5500 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Reset pins
# Each reset pin is referenced to its own domain's clock only so that it
# counts as constrained. The bound below replaces that clock relation.
set_input_delay 0 -clock clk_dsp [get_ports rst_dsp_n]
set_input_delay 0 -clock clk_mac [get_ports rst_mac_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]

# The three reset pins are asynchronous and reach only the first stages of
# reset synchronizers, in every domain that they clear. Bound them at the
# clk_dsp period, the shortest that samples them, and drop the hold check,
# which the synchronizer makes meaningless.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_mac_n rst_cfg_n}]
# The synchronizer resolves the arrival, so no hold requirement applies.
set_false_path -hold -from [get_ports {rst_dsp_n rst_mac_n rst_cfg_n}]

# Crossings into clk_dsp
# The MAC FIFO pointers and the register bridge handshakes reach clk_dsp only
# through Gray-coded two-flop synchronizers, and the FIFO words and bridge
# operands they qualify are held stable while sampled. Bound every path at
# the clk_dsp period without clock latency, so that pointer bits and held
# operands arrive within one capture cycle.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_dsp]
# A synchronizer stage samples these paths, so no hold requirement applies.
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_dsp]
# Register bridge requests, held until acknowledged, bounded at the clk_dsp period.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
# A synchronizer stage samples these paths, so no hold requirement applies.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]

# Crossings into clk_mac
# Held result words, bounded at the clk_mac period. They are written before
# the Gray write pointer moves and read only below the synchronized pointer.
set_max_delay 3215.02 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_mac]
# The result FIFO's write pointer and the descriptor FIFO's read pointer are
# Gray-coded and change on clk_dsp edges. Their bits must arrive within one
# clk_dsp period of each other, or the synchronizer can see two steps at once,
# so their first stages are bounded at the faster clock's period.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_dsp] \
  -to [get_cells {u_mac_port/u_result_fifo/u_write_pointer_sync/first_stage* u_mac_port/u_descriptor_fifo/u_read_pointer_sync/first_stage*}]
# A synchronizer stage samples these paths, so no hold requirement applies.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_mac]

# Crossings into clk_cfg
# Bridge acknowledges, event counts, status levels and held read data. Bound
# them at the clk_dsp period without clock latency, so that a count or toggle
# reaches its first stage before its next change, and commit valid, which
# rises one clk_dsp cycle ahead of the fall of commit busy, arrives first.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
# A synchronizer stage samples these paths, so no hold requirement applies.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
