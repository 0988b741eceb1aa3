PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LANE_VIEW_CORNERS := SS TT FF

# $(call layout_stage,SCRIPT,OUTPUT FOLDER,VARIABLES[,LOG NAME])
define layout_stage
	@mkdir -p $(2)
	FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS=$(PNR_OPTIONS) OUT=$(2) $(3) $(PNR_RUN) $(1) \
		> $(2)/$(or $(4),stage).log 2>&1 \
		|| { tail -30 $(2)/$(or $(4),stage).log; exit 1; }
endef

.PHONY: floorplan-lane place-lane views-lane floorplan-cluster place-cluster pictures check-floorplan

floorplan-lane: $(LANE)/floorplan/vfma_lane.odb
place-lane: $(LANE)/place/vfma_lane.odb
views-lane: $(LANE)/views/vfma_lane.lef $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE)/views/vfma_lane_$(corner).lib)
floorplan-cluster: $(CLUSTER)/floorplan/vfma_cluster.odb
place-cluster: $(CLUSTER)/place/vfma_cluster.odb

# lane

LANE_SDC := constraints/vfma_lane.sdc
LANE_COMMON := flow/common/platform.tcl flow/common/load.tcl flow/common/save.tcl $(LANE_SDC)

$(LANE)/floorplan/vfma_lane.odb: $(LANE)/synth/vfma_lane.v flow/lane/floorplan.tcl $(LANE_COMMON)
	$(call layout_stage,flow/lane/floorplan.tcl,$(@D),NETLIST=$< SDC=$(LANE_SDC))

$(LANE)/scan/vfma_lane.odb: $(LANE)/floorplan/vfma_lane.odb flow/common/scan_swap.tcl
	$(call layout_stage,flow/common/scan_swap.tcl,$(@D),IN=$< SDC=$(LANE_SDC))

$(LANE)/pdn/vfma_lane.odb: $(LANE)/scan/vfma_lane.odb flow/lane/pdn.tcl
	$(call layout_stage,flow/lane/pdn.tcl,$(@D),IN=$< SDC=$(LANE_SDC))

$(LANE)/global_place/vfma_lane.odb: $(LANE)/pdn/vfma_lane.odb flow/lane/global_place.tcl \
		flow/common/scan_stitch.tcl flow/common/split_clock_gates.tcl flow/common/clock_root.tcl flow/common/loadless.tcl
	$(call layout_stage,flow/lane/global_place.tcl,$(@D),IN=$< SDC=$(LANE_SDC))

# The L6 accumulate loop's ends take SLVT last, since no layout setting closes them.
LANE_LOOP_ENDS := u_loop.l6_*

$(LANE)/place/vfma_lane.odb: $(LANE)/global_place/vfma_lane.odb flow/common/place.tcl flow/common/vt_recovery.tcl \
		flow/common/vt_upgrade.tcl flow/common/loadless.tcl
	$(call layout_stage,flow/common/place.tcl,$(@D),IN=$< SDC=$(LANE_SDC) LAST_ENDS='$(LANE_LOOP_ENDS)')

$(LANE)/views/vfma_lane.lef $(LANE)/views/vfma_lane_SS.arrival: $(LANE)/views/vfma_lane_SS.lib
	@test -f $@

# The views come from the routed lane once it exists, or when a goal needs the routed top, and else from the placed
# lane, so that the top can start early.
ROUTED_VIEW_GOALS := cts-cluster route-cluster final-cluster signoff signoff-cluster handoff handoff-views \
	views-cluster
LANE_VIEW_SOURCE := $(if $(or $(wildcard $(LANE)/final/vfma_lane.odb),$(filter $(ROUTED_VIEW_GOALS),$(MAKECMDGOALS))),\
	$(LANE)/final/vfma_lane.odb,$(LANE)/place/vfma_lane.odb)

# Each corner is written in a session of its own, so that no view takes another corner's delays.
$(LANE)/views/vfma_lane_%.lib: $(LANE_VIEW_SOURCE) flow/lane/views.tcl
	$(call layout_stage,flow/lane/views.tcl,$(@D),IN=$< SDC=$(LANE_SDC) CORNER=$*,$*)

# top, with the lanes as blocks

CLUSTER_SDC := constraints/vfma_cluster.sdc
CLUSTER_BLOCKS := BLOCK_LEFS=$(LANE)/views/vfma_lane.lef BLOCK_LIBS_SS=$(LANE)/views/vfma_lane_SS.lib \
	BLOCK_LIBS_TT=$(LANE)/views/vfma_lane_TT.lib BLOCK_LIBS_FF=$(LANE)/views/vfma_lane_FF.lib \
	BLOCK_ARRIVAL_SS=$(LANE)/views/vfma_lane_SS.arrival BLOCK_SDC=$(LANE_SDC)
CLUSTER_COMMON := flow/common/platform.tcl flow/common/load.tcl flow/common/save.tcl $(CLUSTER_SDC) \
	$(LANE)/views/vfma_lane.lef $(LANE)/views/vfma_lane_SS.lib

$(CLUSTER)/floorplan/vfma_cluster.odb: $(CLUSTER)/synth/vfma_cluster.v flow/cluster/floorplan.tcl $(CLUSTER_COMMON)
	$(call layout_stage,flow/cluster/floorplan.tcl,$(@D),NETLIST=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS))

$(CLUSTER)/scan/vfma_cluster.odb: $(CLUSTER)/floorplan/vfma_cluster.odb flow/common/scan_swap.tcl
	$(call layout_stage,flow/common/scan_swap.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS))

$(CLUSTER)/pdn/vfma_cluster.odb: $(CLUSTER)/scan/vfma_cluster.odb flow/cluster/pdn.tcl
	$(call layout_stage,flow/cluster/pdn.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS))

$(CLUSTER)/global_place/vfma_cluster.odb: $(CLUSTER)/pdn/vfma_cluster.odb flow/cluster/global_place.tcl \
		flow/common/scan_stitch.tcl flow/common/clock_root.tcl flow/common/loadless.tcl
	$(call layout_stage,flow/cluster/global_place.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS))

$(CLUSTER)/place/vfma_cluster.odb: $(CLUSTER)/global_place/vfma_cluster.odb flow/common/place.tcl \
		flow/common/vt_recovery.tcl flow/common/vt_upgrade.tcl flow/common/loadless.tcl
	$(call layout_stage,flow/common/place.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS))

# every stage writes its DEF and netlist beside its database
STAGES := floorplan scan pdn global_place place
STAGE_FILES := $(foreach stage,$(STAGES),$(LANE)/$(stage)/vfma_lane $(CLUSTER)/$(stage)/vfma_cluster)
$(addsuffix .def,$(STAGE_FILES)): %.def: %.odb
	@test -f $@
$(addsuffix .v,$(STAGE_FILES)): %.v: %.odb
	@test -f $@

# floorplan and scan targets of the placed levels

check-floorplan: $(LANE)/floorplan/vfma_lane.def $(LANE)/place/vfma_lane.def $(LANE)/views/vfma_lane.lef \
		$(CLUSTER)/place/vfma_cluster.def
	@status=0; \
	for check in "lane_start $(LANE)/floorplan/vfma_lane.def" "lane $(LANE)/place/vfma_lane.def" \
			"cluster $(CLUSTER)/place/vfma_cluster.def"; do \
		set -- $$check; \
		log=$$(dirname $$2)/check_$$1.log; \
		FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$$1 DEF=$$2 ABSTRACT=$(LANE)/views/vfma_lane.lef \
			LEFS=$(LANE)/views/vfma_lane.lef $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL) ' $$log || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# pictures of the final levels, and of the worst path at SS over their cells

pictures: runs/vfma_lane.png runs/vfma_cluster.png runs/vfma_lane_path.png runs/vfma_cluster_path.png

# $(call picture,DEF,PNG[,PATH REPORT])
picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(1) LEFS=$(LANE)/views/vfma_lane.lef PNG=$(2) \
	PATH_REPORT=$(3) openroad -no_init -no_splash -exit scripts/picture.tcl > $(dir $(1))$(notdir $(basename $(2))).log \
	2>&1 || { tail -5 $(dir $(1))$(notdir $(basename $(2))).log; exit 1; }

runs/vfma_lane.png: $(LANE)/final/vfma_lane.def scripts/picture.tcl
	$(call picture,$<,$@)

runs/vfma_cluster.png: $(CLUSTER)/final/vfma_cluster.def $(LANE)/views/vfma_lane.lef scripts/picture.tcl
	$(call picture,$<,$@)

runs/vfma_lane_path.png: $(LANE)/final/vfma_lane.def scripts/picture.tcl
	$(call picture,$<,$@,$(LANE)/final/setup_SS.rpt)

runs/vfma_cluster_path.png: $(CLUSTER)/final/vfma_cluster.def $(LANE)/views/vfma_lane.lef scripts/picture.tcl
	$(call picture,$<,$@,$(CLUSTER)/final/setup_SS.rpt)
