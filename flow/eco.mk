# Timing ECO on the routed database
#
# The stage times the final database in each mode at each corner, repairs
# setup and hold on it, routes the changes if any and writes its own
# database, GDS, netlist and SPEF. ECO_REPAIR chooses the repair: vt swaps
# cells for their twins of another threshold voltage, with the same
# footprint and pins, so that the routed wires stand (flow/scripts/eco_vt.tcl);
# resize sizes cells and inserts hold buffers, and routes them
# (flow/scripts/eco_resize.tcl, runs/eco-2). Either is followed by the slew
# repair (flow/scripts/eco_slew.tcl), whose buffers are routed. It is redone when the final database is rewritten or the
# content of its scripts and constraints changes.

ECO_DIR = build/eco
ECO_ODB = $(ECO_DIR)/bta_eco.odb
ECO_GDS = $(ECO_DIR)/bta_eco.gds
ECO_NETLIST = $(ECO_DIR)/bta_eco.v
ECO_SPEF = $(ECO_DIR)/bta_eco.spef

# Pin the threads, so that the repair and the route repeat exactly
ECO_THREADS = 8

# Repair margins (ps) and bounds. The setup margin is the flow's own
# estimate error at the final report. The hold margin is the flow's, which
# left nothing open at sign-off in run signoff-3 except the one scan port.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export ECO_MAX_ITERATIONS = 200

# Repair by threshold voltage alone, with at most this SLVT share of the
# logic cells (the specification's limit is 28%)
export ECO_REPAIR = vt
export ECO_SLVT_LIMIT = 27
export ECO_MAX_ROUNDS = 6

# Cell for what the hold repair leaves (RSZ-0064), and the number of rounds
# Macro clock taps: the skew schedule's plan (ps from nominal) and the
# distance from it past which a tap takes another threshold voltage
# (flow/scripts/eco_clock_vt.tcl); the own clock report allows 25 ps
export ECO_MACRO_PLAN = -35
export ECO_TAP_TOLERANCE = 15

# Useful skew after the swaps: at most this many clock buffers take a slower
# twin, no register below them clocks after ECO_CLOCK_LATEST ps at SS in
# func (shift adds about 28 ps, and insertion is limited to 350 ps), and
# hold through those registers keeps ECO_SKEW_HOLD_MARGIN ps
# (flow/scripts/eco_vt.tcl)
export ECO_SKEW_STEPS = 4
export ECO_CLOCK_LATEST = 315
export ECO_SKEW_HOLD_MARGIN = 5

# Port budgets timed as sign-off reads them (flow/scripts/eco.tcl), and the
# hold slack (ps) that the repair aims at: 5 ps, the margin that a block's
# hold paths lose in flat timing at the top
export ECO_PORT_TIMING = signoff
export ECO_HOLD_TARGET = 5

# Slew repair after the timing repair (flow/scripts/eco_slew.tcl): nets with
# a load over the kit's 320 ps limit, which sign-off checks at every corner,
# get buffers in front of their loads over the flow's target (25% under the
# limit, as SLEW_MARGIN), at most 16 loads within 10 um to a buffer
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 25
export ECO_SLEW_GROUP = 16
export ECO_SLEW_RADIUS = 10
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_R

export ECO_DELAY_CELL = BUFx2_ASAP7_75t_R
export ECO_DELAY_STEPS = 3

eco_INPUTS = flow/config.mk flow/finish.mk flow/eco.mk flow/scripts/eco.tcl flow/scripts/eco_clock_taps.tcl flow/scripts/eco_clock_vt.tcl flow/scripts/eco_vt.tcl \
  flow/scripts/eco_resize.tcl flow/scripts/eco_route.tcl flow/scripts/eco_timing.tcl flow/scripts/eco_slew.tcl \
  constraints/func.sdc constraints/shift.sdc

ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) BTA_LATE_STAGES=1 \
  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)

.PHONY: eco

eco: $(ECO_ODB) $(ECO_GDS)

# Route an ECO database (ORFS command, folder, log), in a new session after
# each DRT-1231 that flow/scripts/eco_route.tcl records
define eco_route_run
	for session in 1 2 3 4; do \
	  ECO_DIR=$(2) ECO_THREADS=$(ECO_THREADS) $(HEAVY_TURN) $(1) NUM_CORES=$(ECO_THREADS) run \
	    RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_route && break; \
	  if [ $$session -eq 4 ] || ! grep -q "recorded in $(2)/route_blocked.txt" $(3); then exit 1; fi; \
	  echo "eco: the route stopped on DRT-1231, so a new session routes again"; \
	done
endef

# Time a database in both modes at both corners, one session each (database,
# SPEF, folder)
define eco_timing
	mkdir -p $(ECO_DIR)/$(3)
	pids=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "eco: timing $(3) the ECO, $$mode at the $$corner corner"; \
	    ECO_ODB=$(1) ECO_SPEF=$(2) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SDC=constraints/$$mode.sdc \
	      ECO_TIMING_OUT=$(ECO_DIR)/$(3)/$${mode}_$$corner.tsv \
	      $(ORFS_ECO) NUM_CORES=1 run RUN_SCRIPT=flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=eco_$(3)_$${mode}_$$corner \
	      > $(ECO_DIR)/$(3)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^eco_timing:" $(ECO_DIR)/$(3)/*.log; \
	if [ $$status -ne 0 ]; then echo "eco: a timing session $(3) the ECO failed"; exit 1; fi
endef

$(ECO_ODB) $(ECO_NETLIST) $(ECO_SPEF) &: $(FINAL_ODB) $(FLOW_STAMPS)/eco.sha
	rm -rf $(ECO_DIR)
	$(call eco_timing,$(FINAL_ODB),$(FLOW_RESULTS)/6_final.spef,before)
	ECO_ODB=$(FINAL_ODB) ECO_SPEF=$(FLOW_RESULTS)/6_final.spef ECO_SDC=constraints/func.sdc \
	  ECO_DIR=$(ECO_DIR) ECO_BEFORE=$(ECO_DIR)/before ECO_THREADS=$(ECO_THREADS) \
	  $(ORFS_ECO) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco
	@echo "eco: free memory before the route, which can take 41 GB"; free -g
	$(call eco_route_run,$(ORFS_ECO),$(ECO_DIR),$(FLOW_WORK)/logs/asap7/bta/base/eco_route.log) \
	  || { rm -f $(ECO_ODB); exit 1; }
	$(call eco_timing,$(ECO_ODB),$(ECO_SPEF),after) || { rm -f $(ECO_ODB); exit 1; }
	@{ printf "%-6s %-5s %-6s %10s %10s %10s %10s %8s %8s\n" mode corner check \
	    "worst" "after" "total" "after" "failing" "after"; \
	  for file in $(ECO_DIR)/before/*.tsv; do \
	    paste $$file $(ECO_DIR)/after/$$(basename $$file); \
	  done | awk -F'\t' '{ printf "%-6s %-5s %-6s %10s %10s %10s %10s %8s %8s\n", $$1, $$2, $$3, $$4, $$10, $$5, $$11, $$6, $$12 }'; \
	  echo; cat $(ECO_DIR)/summary.tsv; } | tee $(ECO_DIR)/report.txt

# Stream the GDS as the flow does, from the ECO's DEF
$(ECO_GDS): $(ECO_ODB)
	mkdir -p $(ECO_DIR)/logs
	$(ORFS_ECO) do-klayout_tech do-klayout do-gds-merged \
	  RESULTS_DIR=$(abspath $(ECO_DIR)/results) OBJECTS_DIR=$(abspath $(ECO_DIR)/objects) \
	  LOG_DIR=$(abspath $(ECO_DIR)/logs) GDS_MERGED_FILE=$(abspath $@)
