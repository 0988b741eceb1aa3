.PHONY: cts-lane route-lane eco-lane final-lane lane-gate-lane end-groups-lane cts-cluster route-cluster final-cluster

# Setup is repaired at SS and hold at SS and FF in one session.
TREE_CORNERS := CORNERS="SS FF"
TREE_COMMON := flow/common/clocked_sdc.tcl flow/common/hold_ends.tcl flow/common/timing_report.tcl \
	flow/common/loadless.tcl $(PNR_OPTIONS)
ROUTE_COMMON := flow/common/load_clocked.tcl flow/common/route_checks.tcl flow/common/routed_hold.tcl \
	flow/common/vt_recovery.tcl \
	$(TREE_COMMON)

# GDS from the final DEF and the cells' own layouts
# The SRAM has no layout and stays an empty cell.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call gds_merge,DEF,GDS,LEFS,LAYOUTS)
define gds_merge
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(1) -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(3)" \
		-rd gds_files="$(4)" -rd allow_empty="fakeregfile_*" -rd out=$(2) > $(dir $(2))gds.log 2>&1 \
		|| { tail -20 $(dir $(2))gds.log; exit 1; }
endef

# lane

cts-lane: $(LANE)/cts/vfma_lane.odb
route-lane: $(LANE)/route/vfma_lane.odb
eco-lane: $(LANE)/eco/vfma_lane.odb
final-lane: $(LANE)/final/vfma_lane.def $(LANE)/final/vfma_lane.gds

$(LANE)/cts/vfma_lane.odb: $(LANE)/place/vfma_lane.odb flow/lane/cts.tcl flow/common/spares.tcl \
		flow/common/vt_upgrade.tcl $(TREE_COMMON)
	$(call layout_stage,flow/lane/cts.tcl,$(@D),IN=$< SDC=$(LANE_SDC) $(TREE_CORNERS) LAST_ENDS='$(LANE_LOOP_ENDS)')

$(LANE)/route/vfma_lane.odb: $(LANE)/cts/vfma_lane.odb flow/lane/route.tcl $(ROUTE_COMMON)
	$(call layout_stage,flow/lane/route.tcl,$(@D),IN=$< SDC=$(LANE_SDC) $(TREE_CORNERS))

# The routed lane's last misses are mended by ECO on its extraction, and its spare SLVT cells go back to LVT.
$(LANE)/eco/vfma_lane.odb: $(LANE)/route/vfma_lane.odb flow/common/eco.tcl $(ROUTE_COMMON)
	$(call layout_stage,flow/common/eco.tcl,$(@D),IN=$< SDC=$(LANE_SDC) $(TREE_CORNERS))

$(LANE)/final/vfma_lane.odb: $(LANE)/eco/vfma_lane.odb flow/common/finish.tcl $(ROUTE_COMMON)
	$(call layout_stage,flow/common/finish.tcl,$(@D),IN=$< SDC=$(LANE_SDC) $(TREE_CORNERS))

$(LANE)/final/vfma_lane.gds: $(LANE)/final/vfma_lane.odb scripts/gds_merge.py
	$(call gds_merge,$(LANE)/final/vfma_lane.def,$@,$(CELL_LEFS),$(CELL_GDS))

# lane gate at SS: its clock arrival, the registers' insertion below it and the stall pin's path to its enable, on
# the tree stage's estimate or on the final extraction
lane-gate-lane: $(LANE)/cts/lane_gate.txt $(if $(wildcard $(LANE)/final/vfma_lane.spef),$(LANE)/final/lane_gate.txt)

$(LANE)/cts/lane_gate.txt: $(LANE)/cts/vfma_lane.odb flow/lane/lane_gate.tcl
	$(call layout_stage,flow/lane/lane_gate.tcl,$(@D),IN=$< SDC=$(LANE_SDC),lane_gate)

$(LANE)/final/lane_gate.txt: $(LANE)/final/vfma_lane.odb $(LANE)/final/vfma_lane.spef flow/lane/lane_gate.tcl
	$(call layout_stage,flow/lane/lane_gate.tcl,$(@D),IN=$< SPEF=$(LANE)/final/vfma_lane.spef \
		SDC=$(LANE_SDC),lane_gate)

# failing setup ends at SS by register group, the L6 loop's apart, on the placed lane, on its tree and once final
end-groups-lane: $(LANE)/place/end_groups.rpt $(LANE)/cts/end_groups.rpt \
	$(if $(wildcard $(LANE)/final/vfma_lane.spef),$(LANE)/final/end_groups.rpt)

$(LANE)/place/end_groups.rpt: $(LANE)/place/vfma_lane.odb flow/lane/end_groups.tcl
	$(call layout_stage,flow/lane/end_groups.tcl,$(@D),IN=$< SDC=$(LANE_SDC) CLOCKS=ideal \
		LOOP_ENDS='$(LANE_LOOP_ENDS)',end_groups)

$(LANE)/cts/end_groups.rpt: $(LANE)/cts/vfma_lane.odb flow/lane/end_groups.tcl
	$(call layout_stage,flow/lane/end_groups.tcl,$(@D),IN=$< SDC=$(LANE_SDC) CLOCKS=propagated \
		LOOP_ENDS='$(LANE_LOOP_ENDS)' $(TREE_CORNERS),end_groups)

$(LANE)/final/end_groups.rpt: $(LANE)/final/vfma_lane.odb $(LANE)/final/vfma_lane.spef flow/lane/end_groups.tcl
	$(call layout_stage,flow/lane/end_groups.tcl,$(@D),IN=$< SPEF=$(LANE)/final/vfma_lane.spef SDC=$(LANE_SDC) \
		CLOCKS=propagated LOOP_ENDS='$(LANE_LOOP_ENDS)' $(TREE_CORNERS),end_groups)

# top, with the routed lanes

cts-cluster: $(CLUSTER)/cts/vfma_cluster.odb
route-cluster: $(CLUSTER)/route/vfma_cluster.odb
final-cluster: $(CLUSTER)/final/vfma_cluster.def $(CLUSTER)/final/vfma_cluster.gds

$(CLUSTER)/cts/vfma_cluster.odb: $(CLUSTER)/place/vfma_cluster.odb $(LANE)/views/vfma_lane_FF.lib \
		$(LANE)/views/vfma_lane_SS.arrival flow/cluster/cts.tcl flow/cluster/operand_delay.tcl flow/common/spares.tcl \
		flow/cluster/lane_budgets.tcl flow/common/port_delays.tcl $(LANE_SDC) $(TREE_COMMON)
	$(call layout_stage,flow/cluster/cts.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS) $(TREE_CORNERS))

$(CLUSTER)/route/vfma_cluster.odb: $(CLUSTER)/cts/vfma_cluster.odb flow/cluster/route.tcl flow/cluster/operand_delay.tcl \
		$(ROUTE_COMMON)
	$(call layout_stage,flow/cluster/route.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS) $(TREE_CORNERS))

$(CLUSTER)/final/vfma_cluster.odb: $(CLUSTER)/route/vfma_cluster.odb flow/common/finish.tcl $(ROUTE_COMMON)
	$(call layout_stage,flow/common/finish.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS) $(TREE_CORNERS))

$(CLUSTER)/final/vfma_cluster.gds: $(CLUSTER)/final/vfma_cluster.odb $(LANE)/final/vfma_lane.gds scripts/gds_merge.py
	$(call gds_merge,$(CLUSTER)/final/vfma_cluster.def,$@,$(CELL_LEFS) $(LANE)/views/vfma_lane.lef,$(CELL_GDS) \
		$(LANE)/final/vfma_lane.gds)

# every stage writes its DEF and netlist beside its database
ROUTE_STAGE_FILES := $(foreach stage,cts route final,$(LANE)/$(stage)/vfma_lane $(CLUSTER)/$(stage)/vfma_cluster) \
	$(LANE)/eco/vfma_lane
$(addsuffix .def,$(ROUTE_STAGE_FILES)): %.def: %.odb
	@test -f $@
$(addsuffix .v,$(ROUTE_STAGE_FILES)): %.v: %.odb
	@test -f $@
$(LANE)/final/vfma_lane.spef $(CLUSTER)/final/vfma_cluster.spef: %.spef: %.odb
	@test -f $@

