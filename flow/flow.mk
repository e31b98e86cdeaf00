# Flow through placement
#
# Each stage is redone when the content of its inputs changes, and not for a
# newer date alone. A stage's inputs are hashed into a stamp that is rewritten
# only when the hash differs, and ORFS then runs the stage's steps
# unconditionally. A redone stage redoes every later one.

FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/bta/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/bta/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

SYNTH_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
SYNTH_ODB = $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# Pin the thread count, so that placement repeats exactly
FLOW_THREADS = 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)

# Stage inputs
FLOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
synth_INPUTS = design.json $(FLOW_RTL) flow/config.mk constraints/func.sdc
floorplan_INPUTS = flow/config.mk flow/flow.mk flow/scripts/scan_swap.tcl flow/scripts/floorplan.tcl \
  flow/scripts/columns.tcl flow/scripts/pdn.tcl constraints/func.sdc
place_INPUTS = flow/config.mk flow/flow.mk flow/scripts/scan_stitch.tcl flow/scripts/place_timing.tcl flow/scripts/place_report.tcl flow/scripts/columns.tcl constraints/func.sdc

.PHONY: synth floorplan place flow-stamps-force

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)

# Rewrite a stamp only when the hash of its inputs and tools has changed
$(FLOW_STAMPS)/%.sha: flow-stamps-force
	@mkdir -p $(@D)
	@{ sha256sum $($*_INPUTS) && yosys -V && openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

$(SYNTH_ODB): $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOORPLAN_ODB): $(SYNTH_ODB) $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

$(PLACED_ODB): $(FLOORPLAN_ODB) $(FLOW_STAMPS)/place.sha
	$(ORFS) do-place
