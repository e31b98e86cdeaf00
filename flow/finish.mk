# Burst timing aligner settings from the clock tree to GDS

# Clock tree
# The macro clock pins are taken off the tree before it is built and hung
# back on it afterwards, 35 ps ahead of nominal. Timing repair waits for
# the hook, which reads the constraints again once the clocks propagate.
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Build the tree from SLVT buffers. With LVT ones the mean clk_dsp arrival
# was 400 ps, against a plan near 310 (runs/cts-1).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL

# Let timing repair size scan flops from the clock tree on. Synthesis keeps
# SDF* off, so that yosys maps no scan flop of its own, and the scan swap
# gives every flop the x1 drive. The later stages pass BTA_LATE_STAGES. In a
# trial the repair after the tree then reached -32.8 ps, against -89.5 ps
# with the flops held at x1 (runs/cts-3).
ifdef BTA_LATE_STAGES
override export DONT_USE_CELLS := $(filter-out SDF*,$(DONT_USE_CELLS))

# Repair the worst tenth of the failing endpoints. With the scan flops free
# to grow, the repair after the tree had its worst slack at -33 ps within
# its first 818 moves in a trial, and then worked on total slack until the
# trial was stopped 20 minutes in (runs/cts-3).
export TNS_END_PERCENT = 10
endif
export BTA_SDC_FILE = $(SDC_FILE)
export BTA_MACRO_CLOCK_OFFSET = -35
export BTA_MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L

# Timing repair budget after the clock tree and after global routing. In the
# first whole run the worst slack stopped at -62 ps after 600 passes, with
# 830 endpoints failing, while the passes went on at about 130 a minute
# (runs/signoff-1), so the repair stops after 800 iterations.
export BTA_REPAIR_LIMIT = -max_iterations 800

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/grt_pre.tcl

# Skip the antenna repair. The kit has no antenna diode (GRT-0246), global
# routing found no violation, and the step still took 14 minutes in
# runs/signoff-1. signoff's antenna check judges the routed layout.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Leave out the stock metrics reports, which time the whole design again at
# every stage
export SKIP_REPORT_METRICS = 1

# Detailed route

# Finishing
export PRE_FINAL_REPORT_TCL = flow/scripts/final_pre.tcl
