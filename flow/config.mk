# Burst timing aligner flow settings

export PLATFORM = asap7
export DESIGN_NAME = bta
export DESIGN_NICKNAME = bta

KIT_DIR = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)

# Sources and macros
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_INCLUDE_DIRS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))')
export SDC_FILE = constraints/func.sdc
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The register file ships no layout, so its GDS cell stays empty.
export GDS_ALLOW_EMPTY = fake.*

# Corners, slow for setup and fast for hold. The macros have one typical view,
# which stands in at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Synthesis
# The first threshold voltage named gives the flops and clock buffers. The
# stock adder map and the ABC pass inside synth are left out, so that the
# adders reach the final ABC mapping for delay whole.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Map each module on its own. ABC relaxes every path of a module toward that
# module's longest one, so one flat mapping slowed the lanes to the fit's
# depth (runs/place-5).
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Keep yosys off DFFHQx4, which has no scan twin. The platform assigns this
# list unconditionally, so it is set with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# The outline is frozen at the RTL freeze: the 4:1 strip, wide side north,
# that 52% of the frozen cell and macro area gave (doc/floorplan.rst). The
# core's lower left corner lies on the site and row grid.
export DIE_AREA = 0 0 402.740 103.685
export CORE_AREA = 2.052 2.160 400.734 101.520
export PRE_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export FOOTPRINT_TCL = flow/scripts/floorplan.tcl
export BTA_CENTRE_WIDTH = 54
export BTA_MACRO_HALO = 2
export MACRO_ROWS_HALO_X = $(BTA_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(BTA_MACRO_HALO)

# Power grid
export PDN_TCL = flow/scripts/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_timing.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing repair
export HOLD_SLACK_MARGIN = 10

# Clock tree to GDS
# These stages read their own settings, so that a change there does not
# redo synthesis and placement.
include flow/finish.mk
