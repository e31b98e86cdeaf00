# Spare map, layout picture and integration tables of the hand-off database
#
# Name the run and the commit that built the spare database, as in
# make spare-map RUN=signoff-9 RUN_COMMIT=abc1234. SPARE_MAP_ODB and
# SPARE_MAP_GROUPS can name another database with spares and its group
# list, and SPARE_MAP_OUT another folder for the pages.

.PHONY: spare-map layout-picture-spare

SPARE_MAP_ODB ?= $(SPARE_ODB)
SPARE_MAP_GROUPS ?= $(SPARE_PATCH_DIR)/groups.tsv
SPARE_MAP_MEASURED ?= $(SPARE_DIR)/checks/spare_map
SPARE_MAP_OUT ?= doc/generated
SPARE_MAP_REACH ?= $(SPARE_REACH)

spare-map: $(SPARE_MAP_ODB)
	SPARE_MAP_ODB=$(SPARE_MAP_ODB) SPARE_MAP_MEASURED=$(SPARE_MAP_MEASURED) \
	  openroad -exit -no_init scripts/spare_map.tcl
	$(PYTHON) scripts/spare_map.py --run "$(RUN)" --commit "$(RUN_COMMIT)" --odb $(SPARE_MAP_ODB) \
	  --groups $(SPARE_MAP_GROUPS) --measured $(SPARE_MAP_MEASURED) --reach $(SPARE_MAP_REACH) \
	  --out $(SPARE_MAP_OUT) --target "make spare-map"

# Draw the picture that the README shows
SPARE_PICTURE ?= doc/images/layout.png
SPARE_PICTURE_BOXES ?= $(SPARE_DIR)/checks/layout_units.txt

layout-picture-spare: $(SPARE_MAP_ODB)
	PICTURE_ODB=$(SPARE_MAP_ODB) PICTURE_BOXES=$(SPARE_PICTURE_BOXES) openroad -exit -no_init scripts/layout_picture.tcl
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(SPARE_PICTURE_BOXES) $(SPARE_PICTURE)

# Integration and skew schedule tables of the hand-off database into
# doc/generated, as in make integration-tables-spare RUN=signoff-10
# RUN_COMMIT=abc1234. Sign-off of bta_spare and the spare clock report must
# have run on that database, as make signoff leaves them.
.PHONY: port-report-spare integration-tables-spare

port-report-spare: spare
	PORT_ODB=$(SPARE_ODB) PORT_SPEF_SLOW=build/signoff/bta_spare/parasitics/SS.spef \
	  PORT_SPEF_FAST=build/signoff/bta_spare/parasitics/FF.spef PORT_OUT=$(SPARE_DIR)/checks/port_report \
	  openroad -exit -no_init scripts/port_report.tcl

integration-tables-spare: port-report-spare
	$(PYTHON) scripts/integration_tables.py --run "$(RUN)" --commit "$(RUN_COMMIT)" \
	  --odb $(SPARE_ODB) --chains $(FLOW_WORK)/scan_chains.tsv --signoff build/signoff/bta_spare \
	  --clock-report $(SPARE_DIR)/checks/clock_report --port-report $(SPARE_DIR)/checks/port_report \
	  --views $(SPARE_VIEWS) --out doc/generated --target "make integration-tables-spare"
