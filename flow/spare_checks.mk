# Own checks on the spare database

SPARE_CHECKS = $(SPARE_DIR)/checks

.PHONY: own-checks-spare reset-x-spare cell-shares-spare clock-report-spare scan-shift-spare check-floorplan-spare

# Simulate the RTL, because the spare step changes no logic
reset-x-spare:
	RESET_X_BUILD=$(SPARE_CHECKS)/reset_x scripts/reset_x.sh

cell-shares-spare: spare
	@mkdir -p $(SPARE_CHECKS)
	set -o pipefail; CELL_SHARES_ODB=$(SPARE_ODB) openroad -exit -no_init scripts/cell_shares.tcl \
	  | tee $(SPARE_CHECKS)/cell_shares.log

clock-report-spare: spare
	CLOCK_ODB=$(SPARE_ODB) CLOCK_SPEF_SLOW=$(SPARE_SPEF) CLOCK_SPEF_FAST=$(SPARE_SPEF) \
	  CLOCK_OUT=$(SPARE_CHECKS)/clock_report openroad -exit -no_init scripts/clock_report.tcl

scan-shift-spare: spare
	SCAN_SHIFT_BUILD=$(SPARE_CHECKS)/scan_shift scripts/scan_shift.sh $(SPARE_NETLIST) $(FLOW_WORK)/scan_chains.tsv

# Judge the routed database against the flow's floorplan database, since
# the spare step moves no macro, pin or row
check-floorplan-spare: spare
	@mkdir -p $(SPARE_CHECKS)
	set -o pipefail; BTA_CHECK_PLACED=$(SPARE_ODB) BTA_CHECK_FLOORPLAN=$(FLOORPLAN_ODB) \
	  openroad -exit -no_init scripts/check_floorplan.tcl | tee $(SPARE_CHECKS)/check_floorplan.log

own-checks-spare: reset-x-spare cell-shares-spare clock-report-spare scan-shift-spare check-floorplan-spare
