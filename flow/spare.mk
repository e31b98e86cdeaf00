# Spare cell groups on the timing ECO's database
#
# The spare step reads the timing ECO's database and writes the hand-off
# database in build/spare. build/eco is only read.

SPARE_DIR = build/spare
SPARE_START = $(ECO_ODB)
SPARE_PATCH_DIR = $(SPARE_DIR)/patch
SPARE_TIMING_DIR = $(SPARE_DIR)/timing
SPARE_ODB = $(SPARE_TIMING_DIR)/bta_spare.odb
SPARE_NETLIST = $(SPARE_TIMING_DIR)/bta_spare.v
SPARE_SPEF = $(SPARE_TIMING_DIR)/bta_spare.spef
SPARE_GDS = $(SPARE_TIMING_DIR)/bta_spare.gds
SPARE_VIEWS = $(SPARE_DIR)/views

# Group grid and reach (um)
# The constraints set no fanout limit, so a tie cell takes at most 20 inputs.
export SPARE_COLUMNS = 11
export SPARE_BANDS = 3
export SPARE_REACH = 40
export SPARE_TIE_FANOUT = 20

# Delay cell ahead of each hold endpoint under the 5 ps target
export SPARE_DELAY_CELL = BUFx2_ASAP7_75t_R
SPARE_TIMING_SETTINGS = ECO_PORT_TIMING=signoff ECO_HOLD_TARGET=5

spare_INPUTS = $(eco_INPUTS) flow/spare.mk flow/scripts/spare_apply.tcl flow/scripts/spare_route.tcl \
  flow/scripts/spare_access.tcl

ORFS_SPARE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(SPARE_DIR) BTA_LATE_STAGES=1 \
  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)

.PHONY: spare spare-access

spare: $(SPARE_ODB) $(SPARE_GDS)

$(SPARE_DIR)/stamps/%.sha: flow-stamps-force
	@mkdir -p $(@D)
	@{ sha256sum $($*_INPUTS) && openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "spare: $* inputs changed"; fi

# Time a database in both modes at both corners, one session each (database,
# SPEF, folder)
define spare_timing
	mkdir -p $(3); \
	pids=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(SPARE_TIMING_SETTINGS) ECO_ODB=$(1) ECO_SPEF=$(2) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SDC=constraints/$$mode.sdc \
	      ECO_TIMING_OUT=$(3)/$${mode}_$$corner.tsv \
	      $(ORFS_SPARE) NUM_CORES=1 run RUN_SCRIPT=flow/scripts/eco_timing.tcl \
	      RUN_LOG_NAME_STEM=spare_timing_$$(basename $(3))_$${mode}_$$corner \
	      > $(3)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^eco_timing:" $(3)/*.log; \
	if [ $$status -ne 0 ]; then echo "spare: a timing session in $(3) failed"; exit 1; fi
endef

# Route the spare database in one session, which the route script makes
# sure of, and fail on DRT-1231 instead of starting another
define spare_route
	echo "spare: free memory before the route, which can take 41 GB"; free -g; \
	SPARE_DIR=$(1) SPARE_THREADS=$(ECO_THREADS) $(HEAVY_TURN) $(ORFS_SPARE) NUM_CORES=$(ECO_THREADS) run \
	  RUN_SCRIPT=flow/scripts/spare_route.tcl RUN_LOG_NAME_STEM=$(2)
endef

# Find an access point on every spare pin, in a session of its own
define spare_access
	SPARE_ACCESS_ODB=$(1) SPARE_ACCESS_OUT=$(2) SPARE_THREADS=$(ECO_THREADS) \
	  $(ORFS_SPARE) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=flow/scripts/spare_access.tcl RUN_LOG_NAME_STEM=spare_access
endef

# Place and tie the groups and add the delay cells
# The start database was timed by the timing ECO with the same script and
# settings (build/eco/after), so that timing stands for this step's timing
# before the change.
SPARE_BEFORE = $(ECO_DIR)/after
SPARE_PLACED = $(SPARE_PATCH_DIR)/spare_placed.odb

$(SPARE_PLACED): $(SPARE_START) $(SPARE_DIR)/stamps/spare.sha
	rm -rf $(SPARE_DIR)/patch $(SPARE_DIR)/timing $(SPARE_DIR)/logs $(SPARE_DIR)/objects $(SPARE_DIR)/access
	mkdir -p $(SPARE_PATCH_DIR)
	sha1sum $(SPARE_START) | tee $(SPARE_DIR)/start_before.sha1
	cat $(SPARE_BEFORE)/*.hold_ends | sort -u > $(SPARE_PATCH_DIR)/hold_ends.tsv
	SPARE_START=$(SPARE_START) SPARE_DIR=$(SPARE_PATCH_DIR) SPARE_HOLD_ENDS=$(SPARE_PATCH_DIR)/hold_ends.tsv \
	  $(ORFS_SPARE) NUM_CORES=1 run RUN_SCRIPT=flow/scripts/spare_apply.tcl RUN_LOG_NAME_STEM=spare_apply

# Route the new nets
SPARE_ROUTED = $(SPARE_PATCH_DIR)/bta_spare.odb

$(SPARE_ROUTED): $(SPARE_PLACED)
	rm -f $@
	$(call spare_route,$(SPARE_PATCH_DIR),spare_route)

# Time, and repair only where a check misses
$(SPARE_ODB) $(SPARE_NETLIST) $(SPARE_SPEF) &: $(SPARE_ROUTED)
	rm -rf $(SPARE_TIMING_DIR) $(SPARE_DIR)/access
	mkdir -p $(SPARE_TIMING_DIR)
	$(call spare_timing,$(SPARE_PATCH_DIR)/bta_spare.odb,$(SPARE_PATCH_DIR)/bta_spare.spef,$(SPARE_TIMING_DIR)/routed)
	if awk -F'\t' '$$6 > 0 { miss = 1 } END { exit !miss }' $(SPARE_TIMING_DIR)/routed/*.tsv; then \
	  echo "spare: a check misses after the route, so the timing ECO's steps run"; \
	  $(SPARE_TIMING_SETTINGS) ECO_ODB=$(SPARE_PATCH_DIR)/bta_spare.odb ECO_SPEF=$(SPARE_PATCH_DIR)/bta_spare.spef \
	    ECO_SDC=constraints/func.sdc ECO_DIR=$(SPARE_TIMING_DIR) ECO_BEFORE=$(SPARE_TIMING_DIR)/routed \
	    ECO_THREADS=$(ECO_THREADS) $(ORFS_SPARE) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=spare_eco || exit 1; \
	  cp $(SPARE_TIMING_DIR)/eco_repaired.odb $(SPARE_TIMING_DIR)/spare_placed.odb; \
	  $(call spare_route,$(SPARE_TIMING_DIR),spare_eco_route) || exit 1; \
	else \
	  echo "spare: every check meets after the route, so the timing ECO's steps do not run"; \
	  cp $(SPARE_PATCH_DIR)/bta_spare.odb $(SPARE_PATCH_DIR)/bta_spare.v $(SPARE_PATCH_DIR)/bta_spare.spef $(SPARE_TIMING_DIR)/; \
	  mkdir -p $(SPARE_TIMING_DIR)/results; \
	  cp $(SPARE_PATCH_DIR)/results/6_final.def $(SPARE_TIMING_DIR)/results/; \
	fi
	if [ -e $(SPARE_TIMING_DIR)/eco_repaired.odb ]; then \
	  $(call spare_timing,$(SPARE_ODB),$(SPARE_SPEF),$(SPARE_TIMING_DIR)/after); \
	else \
	  echo "spare: the final database is the routed one, so its timing stands"; \
	  cp -r $(SPARE_TIMING_DIR)/routed $(SPARE_TIMING_DIR)/after; \
	fi || { rm -f $(SPARE_ODB); exit 1; }
	$(call spare_access,$(SPARE_ODB),$(SPARE_DIR)/access) || { rm -f $(SPARE_ODB); exit 1; }
	sha1sum $(SPARE_START) | tee $(SPARE_DIR)/start_after.sha1
	cmp -s $(SPARE_DIR)/start_before.sha1 $(SPARE_DIR)/start_after.sha1 \
	  || { echo "spare: the start database changed during the run"; rm -f $(SPARE_ODB); exit 1; }
	@{ printf "%-6s %-5s %-6s %10s %10s %10s %10s %8s %8s\n" mode corner check \
	    "start" "final" "total" "final" "failing" "final"; \
	  for file in $(SPARE_BEFORE)/*.tsv; do \
	    paste $$file $(SPARE_TIMING_DIR)/after/$$(basename $$file); \
	  done | awk -F'\t' '{ printf "%-6s %-5s %-6s %10s %10s %10s %10s %8s %8s\n", $$1, $$2, $$3, $$4, $$10, $$5, $$11, $$6, $$12 }'; \
	  echo; echo "spares"; cat $(SPARE_PATCH_DIR)/summary.tsv; echo; echo "groups"; cat $(SPARE_PATCH_DIR)/groups.tsv; \
	  echo; echo "access"; cat $(SPARE_DIR)/access/summary.txt; } \
	  | tee $(SPARE_DIR)/report.txt

# Stream the GDS as the flow does, from the spare step's DEF
$(SPARE_GDS): $(SPARE_ODB)
	mkdir -p $(SPARE_DIR)/gds_logs
	$(ORFS_SPARE) do-klayout_tech do-klayout do-gds-merged \
	  RESULTS_DIR=$(abspath $(SPARE_TIMING_DIR)/results) OBJECTS_DIR=$(abspath $(SPARE_DIR)/gds_objects) \
	  LOG_DIR=$(abspath $(SPARE_DIR)/gds_logs) GDS_MERGED_FILE=$(abspath $@)

# Access check on any database with spares, such as a scratch copy
spare-access:
	$(call spare_access,$(or $(ODB),$(SPARE_ODB)),$(or $(OUT),$(SPARE_DIR)/access_check))

# Leakage that the spares add, at the typical corner
.PHONY: spare-leakage
spare-leakage: $(SPARE_ODB)
	mkdir -p $(SPARE_DIR)/checks
	LEAKAGE_ODB=$(SPARE_ODB) LEAKAGE_OUT=$(SPARE_DIR)/checks/leakage.tsv \
	  $(ORFS_SPARE) NUM_CORES=1 run RUN_SCRIPT=scripts/spare_leakage.tcl RUN_LOG_NAME_STEM=spare_leakage
