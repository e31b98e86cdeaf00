# Functional ECO 1: slope table numbers
#
# The patched RTL and bench are copies of rtl/ and tb/ with the patches in
# eco/ applied. rtl/ and tb/ stay as release 1.2 froze them, so that the
# release 1.2 flow still rebuilds its own database.

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_DESIGN = eco/design.json
ECO1_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: eco1-sources bench-eco1 bench-eco1-release

# Apply the patches to a fresh copy
$(ECO1_SRC)/.applied: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	cd $(ECO1_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(ECO1_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	touch $@

eco1-sources: $(ECO1_SRC)/.applied

# Bench on the patched RTL
bench-eco1: eco1-sources
	$(PYTHON) scripts/run_bench.py --design $(ECO1_DESIGN) --build $(ECO1_DIR)/bench --threads $(THREADS)

# Patched bench on the release 1.2 RTL
ECO1_RELEASE_SRC = $(ECO1_DIR)/release_src
ECO1_RELEASE_DESIGN = $(ECO1_DIR)/release_design.json
ECO1_RELEASE_LOG = $(ECO1_DIR)/release_bench.log

$(ECO1_RELEASE_SRC)/.applied: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) eco/tb.patch
	rm -rf $(ECO1_RELEASE_SRC)
	mkdir -p $(ECO1_RELEASE_SRC)
	cp -r rtl tb $(ECO1_RELEASE_SRC)/
	cd $(ECO1_RELEASE_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	touch $@

# Repeat each run that holds a number reuse case without the backlog check,
# so that the south beats themselves show the fault too
$(ECO1_RELEASE_DESIGN): $(ECO1_DESIGN)
	mkdir -p $(@D)
	sed 's#$(ECO1_SRC)/#$(ECO1_RELEASE_SRC)/#' $< > $@
	$(PYTHON) -c "import json; design = json.load(open('$@')); runs = design['bench']['plusargs']; \
	  runs += [run + ' +backlog_check=0' for run in runs if 'number_reuse' in run]; \
	  json.dump(design, open('$@', 'w'), indent=2)"

# Run the runs that hold the number reuse cases, which must all fail on release 1.2
bench-eco1-release: $(ECO1_RELEASE_SRC)/.applied $(ECO1_RELEASE_DESIGN)
	$(PYTHON) scripts/run_bench.py --design $(ECO1_RELEASE_DESIGN) --build $(ECO1_DIR)/release_bench \
	  --threads $(THREADS) --only number_reuse | tee $(ECO1_RELEASE_LOG)
	@grep -q '^0 passed, [1-9][0-9]* failed$$' $(ECO1_RELEASE_LOG) \
	  || { echo "bench-eco1-release: a number reuse run did not fail on the release 1.2 RTL"; exit 1; }
	@echo "bench-eco1-release: every number reuse run fails on the release 1.2 RTL"

# Synthesis of the patched RTL, with the release's settings and its own work folder
# Yosys names cells after their source paths, and ABC's mapping follows the
# names, so the patched copy is synthesized from its own root under the same
# relative paths as the release. Unchanged modules then map as they did.
ECO1_SYNTH_WORK = $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_WORK)/results/asap7/bta/base/1_2_yosys.v
ECO1_STAMPS = $(ECO1_DIR)/stamps
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
eco1_synth_INPUTS = design.json $(ECO1_DESIGN) $(ECO1_RTL) flow/config.mk constraints/func.sdc

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_STAMPS)/%.sha: flow-stamps-force $(ECO1_SRC)/.applied
	@mkdir -p $(@D)
	@{ sha256sum $($*_INPUTS) && yosys -V && openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: $* inputs changed"; fi

$(ECO1_SYNTH_NETLIST): $(ECO1_STAMPS)/eco1_synth.sha
	ln -sfn $(CURDIR)/flow $(ECO1_SRC)/flow
	ln -sfn $(CURDIR)/constraints $(ECO1_SRC)/constraints
	ln -sfn $(CURDIR)/design.json $(ECO1_SRC)/design.json
	cd $(ECO1_SRC) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO1_SYNTH_WORK) NUM_CORES=$(FLOW_THREADS) \
	  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	  do-yosys-canonicalize do-yosys

# The ECO on release 1.2's hand-off database
#
# The patch step copies the burst number register's fan-in cone from the
# patched netlist, sweeps the old cone's dead gates, places the new cells on
# free or filler sites with every other cell in place, and routes the touched
# nets (flow/scripts/eco1_cone.tcl, flow/scripts/eco1_apply.tcl, then the
# timing ECO's flow/scripts/eco_route.tcl). The timing ECO's scripts then run
# on the patched database in a folder of their own. build/eco, the timing
# ECO's folder, is only read.
ECO1_START = $(ECO_ODB)
ECO1_PATCH_DIR = $(ECO1_DIR)/patch
ECO1_TIMING_DIR = $(ECO1_DIR)/timing
ECO1_ODB = $(ECO1_TIMING_DIR)/bta_eco.odb
ECO1_NETLIST = $(ECO1_TIMING_DIR)/bta_eco.v
ECO1_SPEF = $(ECO1_TIMING_DIR)/bta_eco.spef
ECO1_GDS = $(ECO1_TIMING_DIR)/bta_eco.gds
ECO1_REGISTERS = u_ingress/burst_number*

# The timing steps time the port budgets as sign-off does and aim hold at
# 5 ps, the margin that a block's hold paths lose in flat timing at the top
# (section 5 of runs/eco1.rst)
ECO1_TIMING_SETTINGS = ECO_PORT_TIMING=signoff ECO_HOLD_TARGET=5
eco1_INPUTS = $(eco_INPUTS) flow/eco1.mk flow/scripts/eco1_cone.tcl flow/scripts/eco1_apply.tcl

ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO1_DIR) BTA_LATE_STAGES=1 \
  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)

.PHONY: eco1

eco1: $(ECO1_ODB) $(ECO1_GDS)

# Time a database in both modes at both corners, one session each (database,
# SPEF, folder)
define eco1_timing
	mkdir -p $(3)
	pids=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(ECO1_TIMING_SETTINGS) ECO_ODB=$(1) ECO_SPEF=$(2) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SDC=constraints/$$mode.sdc \
	      ECO_TIMING_OUT=$(3)/$${mode}_$$corner.tsv \
	      $(ORFS_ECO1) NUM_CORES=1 run RUN_SCRIPT=flow/scripts/eco_timing.tcl \
	      RUN_LOG_NAME_STEM=eco1_timing_$$(basename $(3))_$${mode}_$$corner \
	      > $(3)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^eco_timing:" $(3)/*.log; \
	if [ $$status -ne 0 ]; then echo "eco1: a timing session in $(3) failed"; exit 1; fi
endef

$(ECO1_ODB) $(ECO1_NETLIST) $(ECO1_SPEF) &: $(ECO1_START) $(ECO1_SYNTH_NETLIST) $(ECO1_STAMPS)/eco1.sha
	rm -rf $(ECO1_PATCH_DIR) $(ECO1_TIMING_DIR) $(ECO1_DIR)/logs $(ECO1_DIR)/objects
	mkdir -p $(ECO1_PATCH_DIR) $(ECO1_TIMING_DIR)
	sha1sum $(ECO1_START) | tee $(ECO1_DIR)/start_before.sha1
	ECO1_NETLIST=$(ECO1_SYNTH_NETLIST) ECO1_REGISTERS='$(ECO1_REGISTERS)' ECO1_CONE=$(ECO1_PATCH_DIR)/cone.tsv \
	  $(ORFS_ECO1) NUM_CORES=1 run RUN_SCRIPT=flow/scripts/eco1_cone.tcl RUN_LOG_NAME_STEM=eco1_cone
	ECO1_START=$(ECO1_START) ECO1_CONE=$(ECO1_PATCH_DIR)/cone.tsv ECO_DIR=$(ECO1_PATCH_DIR) ECO_THREADS=$(ECO_THREADS) \
	  $(ORFS_ECO1) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=flow/scripts/eco1_apply.tcl RUN_LOG_NAME_STEM=eco1_apply
	@echo "eco1: free memory before the route, which can take 41 GB"; free -g
	$(call eco_route_run,$(ORFS_ECO1),$(ECO1_PATCH_DIR),$(ECO1_DIR)/logs/asap7/bta/base/eco_route.log)
	$(call eco1_timing,$(ECO1_PATCH_DIR)/bta_eco.odb,$(ECO1_PATCH_DIR)/bta_eco.spef,$(ECO1_TIMING_DIR)/before)
	$(ECO1_TIMING_SETTINGS) ECO_ODB=$(ECO1_PATCH_DIR)/bta_eco.odb ECO_SPEF=$(ECO1_PATCH_DIR)/bta_eco.spef ECO_SDC=constraints/func.sdc \
	  ECO_DIR=$(ECO1_TIMING_DIR) ECO_BEFORE=$(ECO1_TIMING_DIR)/before ECO_THREADS=$(ECO_THREADS) \
	  $(ORFS_ECO1) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco
	mv $(ECO1_DIR)/logs/asap7/bta/base/eco_route.log $(ECO1_DIR)/logs/asap7/bta/base/eco1_route.log
	$(call eco_route_run,$(ORFS_ECO1),$(ECO1_TIMING_DIR),$(ECO1_DIR)/logs/asap7/bta/base/eco_route.log) \
	  || { rm -f $(ECO1_ODB); exit 1; }
	$(call eco1_timing,$(ECO1_ODB),$(ECO1_SPEF),$(ECO1_TIMING_DIR)/after) || { rm -f $(ECO1_ODB); exit 1; }
	sha1sum $(ECO1_START) | tee $(ECO1_DIR)/start_after.sha1
	cmp -s $(ECO1_DIR)/start_before.sha1 $(ECO1_DIR)/start_after.sha1 \
	  || { echo "eco1: the start database changed during the run"; rm -f $(ECO1_ODB); exit 1; }
	@{ printf "%-6s %-5s %-6s %10s %10s %10s %10s %8s %8s\n" mode corner check \
	    "patched" "after" "total" "after" "failing" "after"; \
	  for file in $(ECO1_TIMING_DIR)/before/*.tsv; do \
	    paste $$file $(ECO1_TIMING_DIR)/after/$$(basename $$file); \
	  done | awk -F'\t' '{ printf "%-6s %-5s %-6s %10s %10s %10s %10s %8s %8s\n", $$1, $$2, $$3, $$4, $$10, $$5, $$11, $$6, $$12 }'; \
	  echo; echo "patch"; cat $(ECO1_PATCH_DIR)/summary.tsv; echo; echo "timing"; cat $(ECO1_TIMING_DIR)/summary.tsv; } \
	  | tee $(ECO1_DIR)/report.txt

# Stream the GDS as the flow does, from the ECO's DEF
$(ECO1_GDS): $(ECO1_ODB)
	mkdir -p $(ECO1_DIR)/gds_logs
	$(ORFS_ECO1) do-klayout_tech do-klayout do-gds-merged \
	  RESULTS_DIR=$(abspath $(ECO1_TIMING_DIR)/results) OBJECTS_DIR=$(abspath $(ECO1_DIR)/gds_objects) \
	  LOG_DIR=$(abspath $(ECO1_DIR)/gds_logs) GDS_MERGED_FILE=$(abspath $@)

# Hand-off views of the ECO database, in a folder of their own (flow/views.mk)
ECO1_VIEWS = $(ECO1_DIR)/views

.PHONY: own-checks-eco1 reset-x-eco1 cell-shares-eco1 clock-report-eco1 scan-shift-eco1

# Own checks on the ECO database
reset-x-eco1: eco1-sources
	RESET_X_BUILD=$(ECO1_DIR)/checks/reset_x scripts/reset_x.sh $(ECO1_DESIGN)

cell-shares-eco1: eco1
	CELL_SHARES_ODB=$(ECO1_ODB) openroad -exit -no_init scripts/cell_shares.tcl

clock-report-eco1: eco1
	CLOCK_ODB=$(ECO1_ODB) CLOCK_SPEF_SLOW=$(ECO1_SPEF) CLOCK_SPEF_FAST=$(ECO1_SPEF) \
	  CLOCK_OUT=$(ECO1_DIR)/checks/clock_report openroad -exit -no_init scripts/clock_report.tcl

scan-shift-eco1: eco1
	SCAN_SHIFT_BUILD=$(ECO1_DIR)/checks/scan_shift scripts/scan_shift.sh $(ECO1_NETLIST) $(FLOW_WORK)/scan_chains.tsv

own-checks-eco1: reset-x-eco1 cell-shares-eco1 clock-report-eco1 scan-shift-eco1

# Frozen table of the ECO configuration, from the patch step's change record
.PHONY: eco1-frozen
eco1-frozen: $(ECO1_ODB)
	$(PYTHON) scripts/eco1_frozen.py --changes $(ECO1_PATCH_DIR)/changes.tsv --start $(ECO1_START) \
	  --out signoff/bta_eco1.frozen.toml
