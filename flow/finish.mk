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

# Repair slew to 25% under the limit from the tree on. Nets that met the
# 320 ps limit exactly at global route reached 388 ps once routed
# (run signoff-2).
export SLEW_MARGIN = 25

# Keep the repairs from removing buffers. The port buffers added after the
# tree carry no dont-touch, because the design repair stops on a net whose
# load is dont-touch (RSZ-3006).
export SKIP_BUFFER_REMOVAL = 1
endif
export BTA_SDC_FILE = $(SDC_FILE)
export BTA_MACRO_CLOCK_OFFSET = -35
export BTA_MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L

# Where a macro clock tap may hang: never on a net that clocks more than
# this share of the pins below the root (the root's own nets), and never with
# more than this many um of wire from its tree net to the macro pin, which
# the tap drives from beside the net. In run signoff-4 seven taps stood
# beside their macros and hung on the east half's first-level nets with up
# to 115 um of wire each, which slowed that half's registers by 30 to 55 ps.
# Standing beside its net, a tap adds one input pin to it. In trials on the
# placement of signoff-4 a limit of 0.3 left lane 7's macro 62 ps late
# against its plan, and 0.55 brought every macro within 27 ps of it for
# 1.1 ps on the registers' mean arrival (runs/cts-4).
export BTA_MACRO_TAP_TRUNK = 0.55
export BTA_MACRO_TAP_REACH = 120

# Each tap is tried on this many tree nets, ranked by their arrival plus
# this delay (ps, the tap cell with a short wire, from the taps of run
# signoff-4) and 0.6 ps per um of wire to the macro pin, and keeps the one
# that measures nearest the target
export BTA_MACRO_TAP_TRIALS = 8
export BTA_MACRO_TAP_DELAY = 55

# The trials count this gain (ps per um of tap wire) off each tap's
# estimated arrival. On the taps of run signoff-5 the routed offset from
# nominal came out 0.28 ps/um earlier than the tree step's estimate
# (least squares over 16 macro pins, residual 5.4 ps; runs/cts-5).
export BTA_MACRO_TAP_WIRE_GAIN = 0.28

# The AND gate of a root mux moves beside its mux when the mux lies within
# this many um of the scan_clk pin (runs/cts-4)
export BTA_SCAN_GATE_REACH = 120

# Scan clock delay at the far roots: buffers beside the clk_mac and clk_cfg
# root muxes on their scan inputs, until the mean scan arrival at their
# registers comes within this many ps of the clk_dsp registers' (SS,
# placement estimate)
export BTA_SCAN_ROOT_BUFFER = BUFx2_ASAP7_75t_L
export BTA_SCAN_ROOT_TOLERANCE = 10

# Tree branch nets whose worst load slew passes this (ps, SS, placement
# estimate) get a clone of their driver for the farther group of their
# loads, in up to this many passes. In run signoff-5 the branch nets of the
# latest leaves had 107 to 199 ps there, the others mostly under 90 ps
# (runs/cts-5).
export BTA_CLOCK_SPLIT_SLEW = 90
export BTA_CLOCK_SPLIT_PASSES = 3

# Port register clock, as the slow-corner placement estimate after the tree
# (ps). In run signoff-5 the routed tree clocked the registers 25 ps earlier
# than this estimate (median), and up to 37 ps, so that with a target of
# 320 ps lane 0's south port registers landed at 276.9 ps, under the window
# of 280 to 350 ps. 328 ps lands them near 300 ps, and keeps the latest
# port registers under 350 ps in shift mode, whose scan clock reaches the
# clk_dsp root about 28 ps after the functional clock (runs/cts-5).
# The cells are tried in turn on each delayed leaf, and those whose slew at
# the registers passes BTA_PORT_CLOCK_SLEW (ps, SS) are kept.
export BTA_PORT_CLOCK_TARGET = 328
export BTA_PORT_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L \
  BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
export BTA_PORT_CLOCK_SLEW = 55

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
