# Spare map and layout picture of release 1.4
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

# The picture of release 1.4 replaces release 1.2's in doc/images
SPARE_PICTURE ?= doc/images/layout.png
SPARE_PICTURE_BOXES ?= $(SPARE_DIR)/checks/layout_units.txt

layout-picture-spare: $(SPARE_MAP_ODB)
	PICTURE_ODB=$(SPARE_MAP_ODB) PICTURE_BOXES=$(SPARE_PICTURE_BOXES) openroad -exit -no_init scripts/layout_picture.tcl
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(SPARE_PICTURE_BOXES) $(SPARE_PICTURE)
