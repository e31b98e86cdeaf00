# Hand-off views
#
# Each database's views are written from it in one session for each corner
# or mode: the spare step's into build/spare/views (kept in spare/views),
# the hand-off views, and the timing ECO's from HANDOFF_ODB into build/views. Like a flow stage they are redone when the content of their
# scripts or constraints changes (stamp views.sha), so that a copied build
# stays as it is. Their own check reruns when the content of a view or of
# the check changes, and its stamp is written only when it passes. No
# session runs beside a detailed route (SHARED_TURN), to keep make signoff
# within the machine's memory.

HANDOFF_ODB ?= $(FINAL_ODB)
HANDOFF_GDS ?= $(FINAL_GDS)
VIEWS = build/views
VIEW_NAMES = bta.gds bta.lef bta.v bta_physical.v bta_ss.lib bta_ff.lib bta_ss.spef bta_ff.spef \
  bta_func.sdc bta_shift.sdc
COMMITTED_VIEWS = bta.lef bta_ss.lib bta_ff.lib
views_INPUTS = flow/views.mk flow/scripts/views_layout.tcl flow/scripts/views_spef.tcl \
  flow/scripts/views_sdc.tcl flow/scripts/views_model.tcl constraints/func.sdc constraints/shift.sdc

# Rules of one set of views: target suffix, folder, database, GDS, committed folder
define view_set
.PHONY: views$(1) check-views$(1) update-views$(1)

views$(1): check-views$(1)

$(2)/bta.gds: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/bta.lef $(2)/bta.v $(2)/bta_physical.v &: $(3) $(FLOW_STAMPS)/views.sha
	@mkdir -p $$(@D)
	VIEWS_ODB=$(3) VIEWS_DIR=$(2) $$(SHARED_TURN) openroad -exit -no_init -threads 1 flow/scripts/views_layout.tcl

# Parasitics, one corner a session
$(2)/bta_%.spef: $(3) $(FLOW_STAMPS)/views.sha
	@mkdir -p $$(@D)
	VIEWS_CORNER=$$* VIEWS_ODB=$(3) VIEWS_DIR=$(2) $$(SHARED_TURN) openroad -exit -no_init -threads 1 flow/scripts/views_spef.tcl

# Constraints, one mode a session with both corners
$(2)/bta_%.sdc: $(3) $(FLOW_STAMPS)/views.sha $(2)/bta_ss.spef $(2)/bta_ff.spef
	VIEWS_MODE=$$* VIEWS_ODB=$(3) VIEWS_DIR=$(2) $$(SHARED_TURN) openroad -exit -no_init -threads 1 flow/scripts/views_sdc.tcl

# Timing model, one corner a session
$(2)/bta_%.lib: $(3) $(FLOW_STAMPS)/views.sha $(2)/bta_%.spef $(2)/bta_func.sdc
	VIEWS_CORNER=$$* VIEWS_ODB=$(3) VIEWS_DIR=$(2) $$(SHARED_TURN) openroad -exit -no_init -threads 1 flow/scripts/views_model.tcl

# Time the models against the netlist, one corner a session
check-views$(1): $(addprefix $(2)/,$(VIEW_NAMES))
	@mkdir -p $(2)/check
	@{ sha256sum $(addprefix $(2)/,$(VIEW_NAMES)) scripts/check_views.tcl && openroad -version; } > $(2)/check/passed.sha.new
	@if cmp -s $(2)/check/passed.sha.new $(2)/check/passed.sha; then \
	  rm $(2)/check/passed.sha.new; echo "views: no view in $(2) changed since the check passed"; \
	else \
	  rm -f $(2)/check/passed.sha; \
	  VIEWS_DIR=$(2) openroad -exit -no_init scripts/check_views.tcl && mv $(2)/check/passed.sha.new $(2)/check/passed.sha; \
	fi

# Copy the views that the repository keeps
update-views$(1): $(addprefix $(2)/,$(COMMITTED_VIEWS))
	@mkdir -p $(5)
	cp $$^ $(5)/
endef

$(eval $(call view_set,,$(VIEWS),$(HANDOFF_ODB),$(HANDOFF_GDS),views))
$(eval $(call view_set,-spare,$(SPARE_VIEWS),$(SPARE_ODB),$(SPARE_GDS),spare/views))
