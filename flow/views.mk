# Hand-off views
#
# The views are written from HANDOFF_ODB, the final database unless an ECO
# stage names its own, in one session for each corner or mode. Like a flow
# stage they are redone when the content of their scripts or constraints
# changes (stamp views.sha), so that a copied build stays as it is. Their
# own check runs on every make views.

HANDOFF_ODB ?= $(FINAL_ODB)
HANDOFF_GDS ?= $(FINAL_GDS)
VIEWS = build/views
VIEW_SESSION = VIEWS_ODB=$(HANDOFF_ODB) VIEWS_DIR=$(VIEWS) openroad -exit -no_init -threads 1
VIEW_FILES = $(addprefix $(VIEWS)/,bta.gds bta.lef bta.v bta_physical.v bta_ss.lib bta_ff.lib \
  bta_ss.spef bta_ff.spef bta_func.sdc bta_shift.sdc)
COMMITTED_VIEWS = bta.lef bta_ss.lib bta_ff.lib
views_INPUTS = flow/views.mk flow/scripts/views_layout.tcl flow/scripts/views_spef.tcl \
  flow/scripts/views_sdc.tcl flow/scripts/views_model.tcl constraints/func.sdc constraints/shift.sdc
VIEW_SOURCES = $(HANDOFF_ODB) $(FLOW_STAMPS)/views.sha

.PHONY: views check-views update-views

views: check-views

$(VIEWS)/bta.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/bta.lef $(VIEWS)/bta.v $(VIEWS)/bta_physical.v &: $(VIEW_SOURCES)
	@mkdir -p $(@D)
	$(VIEW_SESSION) flow/scripts/views_layout.tcl

# Parasitics, one corner a session
$(VIEWS)/bta_%.spef: $(VIEW_SOURCES)
	@mkdir -p $(@D)
	VIEWS_CORNER=$* $(VIEW_SESSION) flow/scripts/views_spef.tcl

# Constraints, one mode a session with both corners
$(VIEWS)/bta_%.sdc: $(VIEW_SOURCES) $(VIEWS)/bta_ss.spef $(VIEWS)/bta_ff.spef
	VIEWS_MODE=$* $(VIEW_SESSION) flow/scripts/views_sdc.tcl

# Timing model, one corner a session
$(VIEWS)/bta_%.lib: $(VIEW_SOURCES) $(VIEWS)/bta_%.spef $(VIEWS)/bta_func.sdc
	VIEWS_CORNER=$* $(VIEW_SESSION) flow/scripts/views_model.tcl

# Time the models against the netlist, one corner a session
check-views: $(VIEW_FILES)
	VIEWS_DIR=$(VIEWS) openroad -exit -no_init scripts/check_views.tcl

# Copy the views that the repository keeps
update-views: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/
