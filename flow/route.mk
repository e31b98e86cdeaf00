# Flow from the clock tree to GDS
#
# The same stamps apply. A stage's inputs are its hook scripts, the settings
# and the constraints that the hooks read again.

CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
GRT_ODB = $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_ODB = $(FLOW_RESULTS)/5_route.odb
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v

# The stages from the clock tree on read settings of their own (finish.mk)
ORFS_LATE = $(ORFS) BTA_LATE_STAGES=1

cts_INPUTS = flow/config.mk flow/finish.mk flow/route.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl constraints/func.sdc
grt_INPUTS = flow/config.mk flow/finish.mk flow/route.mk flow/scripts/grt_pre.tcl
route_INPUTS = flow/config.mk flow/finish.mk flow/route.mk
final_INPUTS = flow/config.mk flow/finish.mk flow/route.mk flow/scripts/final_pre.tcl flow/scripts/vt_recover.tcl

.PHONY: cts grt route final

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTED_ODB)
final: $(FINAL_ODB) $(FINAL_GDS) $(FINAL_NETLIST)

$(CTS_ODB): $(PLACED_ODB) $(FLOW_STAMPS)/cts.sha
	$(ORFS_LATE) do-cts

$(GRT_ODB): $(CTS_ODB) $(FLOW_STAMPS)/grt.sha
	$(ORFS_LATE) do-grt

$(ROUTED_ODB): $(GRT_ODB) $(FLOW_STAMPS)/route.sha
	$(ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The report stage writes the final database and netlist, and the GDS is
# streamed from its DEF
$(FINAL_ODB) $(FINAL_NETLIST) &: $(ROUTED_ODB) $(FLOW_STAMPS)/final.sha
	$(ORFS_LATE) do-finish

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS_LATE) do-gds
