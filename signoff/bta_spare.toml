# Burst timing aligner sign-off configuration, the hand-off database
#
# The hand-off database is the timing ECO's database with groups of spare
# cells on sites that were fill, and a delay cell ahead of each hold
# endpoint under 5 ps (build/spare, rules in flow/spare.mk). RTL, modes,
# constraints, macros, crossings and scan are those of signoff/bta.toml. The
# views are the spare database's own, kept in spare/views.

include = "signoff/bta_spare.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/bta/base/1_2_yosys.v"
odb = "build/spare/timing/bta_spare.odb"
gds = "build/spare/timing/bta_spare.gds"

# Functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift through every chain on scan_clk
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

# Scan shift budgets: the functional ports are quiet in shift mode and are
# given a tester budget of 3 ns on scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan port budgets in func mode. The tester holds the scan ports, and the
# constraints time each against its chain's clock with that clock's
# functional port budget, of which the clk_dsp one is the least.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.36]

# Clock domain crossings
# Every crossing passes a two-flop synchronizer or is held data that a
# synchronized toggle or pointer qualifies (specification, section Clocks).
[[crossing]]
scheme = "synchroniser"
from = ["u_mac_port.u_descriptor_fifo.w_gray", "u_mac_port.u_descriptor_fifo.r_gray", "u_mac_port.u_descriptor_fifo.w_pointer[3]", "u_mac_port.u_descriptor_fifo.r_pointer[3]", "u_mac_port.u_result_fifo.w_gray", "u_mac_port.u_result_fifo.r_gray", "u_mac_port.u_result_fifo.w_pointer[3]", "u_mac_port.u_result_fifo.r_pointer[3]"]
reason = "Gray-coded FIFO pointers, one bit changing per step; synthesis merges the top pointer bit with the top Gray bit, which are equal"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_bridge.request_toggle", "u_table_bridge.ack_toggle", "u_table_bridge.flush_toggle", "u_table_bridge.limit_toggle", "u_table_bridge.event_count_gray"]
reason = "bridge handshake toggles, each a register that changes once per transfer, and Gray-coded event counts, one bit changing per event, each bit bounded at one clk_dsp period"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.enable", "u_burst_control.stopped", "u_slope_fit.u_commit.commit_valid", "u_slope_fit.u_commit.commit_refused", "u_table_bridge.held_busy"]
reason = "level status and control flags, each a register, read as levels after two stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n"]
to = ["u_dsp_rst_dsp.first_stage", "u_mac_rst_dsp.first_stage", "u_cfg_rst_dsp.first_stage"]
reason = "asynchronous reset pin into a reset synchronizer in each domain that it clears"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mac_n"]
to = ["u_mac_rst_mac.first_stage", "u_dsp_rst_mac.first_stage"]
reason = "asynchronous reset pin into a reset synchronizer in each domain that it clears"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_cfg_n"]
to = ["u_cfg_rst_cfg.first_stage", "u_dsp_rst_cfg.first_stage"]
reason = "asynchronous reset pin into a reset synchronizer in each domain that it clears"

[[crossing]]
scheme = "qualified"
from = ["u_table_bridge.request_commit", "u_table_bridge.request_write", "u_table_bridge.request_addr", "u_table_bridge.request_wdata", "u_register_port.delay_limit"]
reason = "request and limit held in clk_cfg until the synchronized request or limit toggle has been seen in clk_dsp"

[[crossing]]
scheme = "qualified"
from = ["u_table_bridge.held_info", "u_table_bridge.held_refused", "u_table_bridge.held_rdata"]
reason = "answer held in clk_dsp until the synchronized answer toggle has been seen in clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_mac_port.u_descriptor_fifo.memory", "u_mac_port.u_result_fifo.memory"]
reason = "FIFO words written before the Gray write pointer moves and read only below the synchronized pointer"

# The timing ECO's layout stays as it was, apart from the spares and delay
# cells. Fill is not counted, so the fill taken out under the new cells is
# not listed.
[frozen]
start = "build/eco/bta_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "The spare cells and their tie cells (every name starts with spare_) are new cells with no function: their inputs are tied low and their outputs are open, and a later metal-only fix connects them."
except = ["spare_*"]

# Size of the step, from its change record and the frozen check, both
# without fill: 1,188 spares and at most 4 delay cells, no start cell
# removed or moved. The rerouted nets are the nets whose pins changed, the
# nets whose wires the route destroys for a cut on a pin, and the wires that
# the router redraws around them. On release 1.3's layout that was 460 nets
# (run spare-1: 152 and 64 of the first two kinds), and on the layout of the
# port repairs 491 (run signoff-11: 146 and 50); the redrawn neighbours went
# from 244 to 295 between the two layouts. The bound is a tenth over the
# figure of the current layout, 540.
[[goal]]
figure = "cells_added"
max = 1192

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 540

# Hand-off views of the spare database, as make views-spare builds them
[[rebuilt]]
committed = "spare/views/bta.lef"
built = "build/spare/views/bta.lef"

[[rebuilt]]
committed = "spare/views/bta_ss.lib"
built = "build/spare/views/bta_ss.lib"

[[rebuilt]]
committed = "spare/views/bta_ff.lib"
built = "build/spare/views/bta_ff.lib"

# The burst number without the slot test must fail the bench
[[fault]]
name = "slot_test"
patch = "tests/faults/slot_test.patch"
fails = "bench"

# Faults for the own checks on the spare database
# The layout faults rewrite built files in place with their old dates, so
# that make rebuilds nothing, and the stage files up to the spare database
# must be there for make to see the flow as done.
[[fault]]
name = "reset_x_gray_pointer"
patch = "tests/faults/reset_x_gray_pointer.patch"
command = "make reset-x-spare"
says = "CHECK reset_x FAIL"

[[fault]]
name = "slvt_share"
build = "env FAULT_ODB=build/spare/timing/bta_spare.odb openroad -exit -no_init tests/faults/slvt_share.tcl"
command = "make cell-shares-spare"
says = "CHECK slvt_cell_share FAIL"
needs = ["build/flow/results/asap7/bta/base/1_synth.odb",
  "build/flow/results/asap7/bta/base/2_floorplan.odb", "build/flow/results/asap7/bta/base/3_place.odb",
  "build/flow/results/asap7/bta/base/4_cts.odb", "build/flow/results/asap7/bta/base/5_1_grt.odb",
  "build/flow/results/asap7/bta/base/5_route.odb", "build/flow/results/asap7/bta/base/6_final.odb",
  "build/flow/results/asap7/bta/base/6_final.v",
  "build/flow/results/asap7/bta/base/6_final.spef", "build/eco/bta_eco.odb",
  "build/eco/bta_eco.v", "build/eco/bta_eco.spef", "build/spare/patch/spare_placed.odb",
  "build/spare/patch/bta_spare.odb", "build/spare/timing/bta_spare.odb", "build/spare/timing/bta_spare.gds",
  "build/spare/timing/bta_spare.v", "build/spare/timing/bta_spare.spef"]

[[fault]]
name = "macro_clock"
build = "env FAULT_ODB=build/spare/timing/bta_spare.odb openroad -exit -no_init tests/faults/macro_clock.tcl"
command = "make clock-report-spare"
says = "without a clock"
needs = ["build/flow/results/asap7/bta/base/1_synth.odb",
  "build/flow/results/asap7/bta/base/2_floorplan.odb", "build/flow/results/asap7/bta/base/3_place.odb",
  "build/flow/results/asap7/bta/base/4_cts.odb", "build/flow/results/asap7/bta/base/5_1_grt.odb",
  "build/flow/results/asap7/bta/base/5_route.odb", "build/flow/results/asap7/bta/base/6_final.odb",
  "build/flow/results/asap7/bta/base/6_final.v",
  "build/flow/results/asap7/bta/base/6_final.spef", "build/eco/bta_eco.odb",
  "build/eco/bta_eco.v", "build/eco/bta_eco.spef", "build/spare/patch/spare_placed.odb",
  "build/spare/patch/bta_spare.odb", "build/spare/timing/bta_spare.odb", "build/spare/timing/bta_spare.gds",
  "build/spare/timing/bta_spare.v", "build/spare/timing/bta_spare.spef"]

[[fault]]
name = "scan_break"
build = "env FAULT_NETLIST=build/spare/timing/bta_spare.v tests/faults/scan_break.sh"
command = "make scan-shift-spare"
says = "CHECK scan_shift FAIL"
needs = ["build/flow/results/asap7/bta/base/1_synth.odb",
  "build/flow/results/asap7/bta/base/2_floorplan.odb", "build/flow/results/asap7/bta/base/3_place.odb",
  "build/flow/results/asap7/bta/base/4_cts.odb", "build/flow/results/asap7/bta/base/5_1_grt.odb",
  "build/flow/results/asap7/bta/base/5_route.odb", "build/flow/results/asap7/bta/base/6_final.odb",
  "build/flow/results/asap7/bta/base/6_final.v",
  "build/flow/results/asap7/bta/base/6_final.spef", "build/eco/bta_eco.odb",
  "build/eco/bta_eco.v", "build/eco/bta_eco.spef", "build/spare/patch/spare_placed.odb",
  "build/spare/patch/bta_spare.odb", "build/spare/timing/bta_spare.odb", "build/spare/timing/bta_spare.gds",
  "build/spare/timing/bta_spare.v", "build/spare/timing/bta_spare.spef"]

[[fault]]
name = "shifted_arc"
build = "env FAULT_LIB=build/spare/views/bta_ss.lib tclsh tests/faults/shift_arc.tcl"
command = "make check-views-spare"
says = "differs by"
needs = ["build/flow/results/asap7/bta/base/1_synth.odb",
  "build/flow/results/asap7/bta/base/2_floorplan.odb", "build/flow/results/asap7/bta/base/3_place.odb",
  "build/flow/results/asap7/bta/base/4_cts.odb", "build/flow/results/asap7/bta/base/5_1_grt.odb",
  "build/flow/results/asap7/bta/base/5_route.odb", "build/flow/results/asap7/bta/base/6_final.odb",
  "build/flow/results/asap7/bta/base/6_final.v",
  "build/flow/results/asap7/bta/base/6_final.spef", "build/eco/bta_eco.odb",
  "build/eco/bta_eco.v", "build/eco/bta_eco.spef", "build/spare/patch/spare_placed.odb",
  "build/spare/patch/bta_spare.odb", "build/spare/timing/bta_spare.odb", "build/spare/timing/bta_spare.gds",
  "build/spare/timing/bta_spare.v", "build/spare/timing/bta_spare.spef", "build/spare/views/bta.gds",
  "build/spare/views/bta.lef", "build/spare/views/bta.v", "build/spare/views/bta_physical.v",
  "build/spare/views/bta_ss.lib", "build/spare/views/bta_ff.lib", "build/spare/views/bta_ss.spef",
  "build/spare/views/bta_ff.spef", "build/spare/views/bta_func.sdc", "build/spare/views/bta_shift.sdc"]
