# Scan shift constraints
#
# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# scan_clk, tester at 100 MHz
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate latencies once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test_mode high, so that every root mux passes scan_clk. clk_dsp,
# clk_mac and clk_cfg are left undefined and reach no register.
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en high, so that every scan flop shifts from SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# Hold the functional clock pins low, because their sources are stopped in
# this mode.
set_case_analysis 0 [get_ports {clk_dsp clk_mac clk_cfg}]

# Tester drivers and loads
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

# Scan chain ends on scan_clk
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports on scan_clk
# The neighbours shift with this block, so the functional ports carry no data.
# They keep the scan port budget, so that every path stays timed.
set functional_inputs [get_ports {fft_* mac_* cfg_*} -filter "direction == input"]
set functional_outputs [get_ports {ifft_* mac_* cfg_*} -filter "direction == output"]
set_input_delay {*}$scan_outside -max 3000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# Reset pins
# The reset pins are referenced to scan_clk only so that they count as
# constrained. The bound below replaces that clock relation.
set_input_delay 0 -clock scan_clk [get_ports {rst_dsp_n rst_mac_n rst_cfg_n}]

# The three reset pins are asynchronous and reach only the first stages of
# reset synchronizers, which scan_clk clocks in this mode. Bound them at the
# scan_clk period and drop the hold check, which the synchronizer makes
# meaningless.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_mac_n rst_cfg_n}]
# The synchronizer resolves the arrival, so no hold requirement applies.
set_false_path -hold -from [get_ports {rst_dsp_n rst_mac_n rst_cfg_n}]
