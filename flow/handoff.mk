HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: views-cluster check-handoff-sdc check-handoff-sdc-fail-case check-view-budgets check-view-budgets-fail-case \
	handoff-views

# top views from its final database, one corner a session, each with the lane's view of that corner
CLUSTER_VIEWS := $(CLUSTER)/views/vfma_cluster.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER)/views/vfma_cluster_$(corner).lib)

views-cluster: $(CLUSTER_VIEWS)

$(CLUSTER)/views/vfma_cluster_%.lib: $(CLUSTER)/final/vfma_cluster.odb $(LANE)/views/vfma_lane_%.lib \
		$(LANE)/views/vfma_lane.lef flow/cluster/views.tcl
	$(call layout_stage,flow/cluster/views.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS) CORNER=$*,$*)

$(CLUSTER)/views/vfma_cluster.lef: $(CLUSTER)/views/vfma_cluster_SS.lib

# every view session writes the parasitics of its corner beside its Liberty
$(LANE)/views/vfma_lane_%.spef: $(LANE)/views/vfma_lane_%.lib
	@test -f $@
$(CLUSTER)/views/vfma_cluster_%.spef: $(CLUSTER)/views/vfma_cluster_%.lib
	@test -f $@

# self-contained constraints of each level's final layout, one file for each mode and corner
# The committed constraints take their port budgets' reference registers from procedures of the sign-off command,
# which chooses them in each corner's own session on its own extraction. The router chose other registers, because
# the procedures count the SRAMs' clock pins there and its extraction differs, so the timer that sign-off runs
# evaluates them instead, on the final DEF with sign-off's extraction and libraries of the corner, and writes the
# constraints again with each register named, so that any timer reads them. Two more sessions of that corner, on
# sign-off's database, time the committed and the written constraints, and a router session times the written ones
# as the views were made, which gives the reference registers' arrivals for the check of the views.
HANDOFF_SDC := build/handoff_sdc
HANDOFF_SDC_TOLERANCE_PS := 0.1
SIGNOFF_RESULTS := build/signoff
SIGNOFF_TIMER_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit

# sign-off's database and extraction of each corner, which make signoff writes
# $(call signoff_timing_files,DESIGN)
signoff_timing_files = $(SIGNOFF_RESULTS)/$(1)/layout/final.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RESULTS)/$(1)/parasitics/$(corner).spef)

$(call signoff_timing_files,vfma_lane) $(call signoff_timing_files,vfma_cluster):
	@test -f $@ || { echo "FAIL handoff_sdc: $@ is missing; make signoff writes it"; exit 1; }

# $(call handoff_sdc_corner_files,LEVEL FOLDER,DESIGN,CORNER)
handoff_sdc_corner_files = $(HANDOFF_SDC)/$(notdir $(1))/$(2)_$(3).sdc $(HANDOFF_SDC)/$(notdir $(1))/$(2)_shift_$(3).sdc

# $(call handoff_sdc_files,LEVEL FOLDER,DESIGN)
handoff_sdc_files = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_corner_files,$(1),$(2),$(corner)))

# $(call signoff_timing,DESIGN,BLOCK VARIABLES,CORNER,LAYOUT)
signoff_timing = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) IN=$(4) SPEF=$(SIGNOFF_RESULTS)/$(1)/parasitics/$(3).spef \
	SIGNOFF_DIR=$(SIGNOFF_RESULTS)/$(1) CORNER=$(3) $(2)

# $(call handoff_sdc_session,DESIGN,BLOCK VARIABLES,CORNER,SDC,FOLDER[,COMMITTED FIGURES])
handoff_sdc_session = $(call signoff_timing,$(1),$(2),$(3),$(SIGNOFF_RESULTS)/$(1)/layout/final.odb) \
	CHECK_SDC=$(4) CHECK_OUT=$(5) CHECK_AGAINST=$(6) CHECK_TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS) \
	$(SIGNOFF_TIMER_RUN) scripts/handoff_sdc.tcl

# $(call handoff_sdc_view_session,LEVEL FOLDER,DESIGN,BLOCK VARIABLES,CORNER,SDC,FOLDER)
handoff_sdc_view_session = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) IN=$(1)/final/$(2).odb \
	SPEF=$(1)/final/$(2).spef CORNER=$(4) $(3) CHECK_SDC=$(5) CHECK_OUT=$(6) CHECK_VIEW_CONSTRAINTS=1 \
	$(PNR_RUN) scripts/handoff_sdc.tcl

# $(call check_handoff_sdc,LEVEL FOLDER,DESIGN,BLOCK VARIABLES[,SIGN-OFF NAME])
check_handoff_sdc = status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		for mode in $(2) $(2)_shift; do \
			name=$${mode}_$$corner; \
			level=$(HANDOFF_SDC)/$(notdir $(1)); \
			folder=$$level/$$name.check; \
			mkdir -p $$folder; \
			$(call handoff_sdc_session,$(or $(4),$(2)),$(3),$$corner,$$level/$$name.sdc,$$folder,$$level/$$name.committed/figures.txt) \
				> $$folder/check.log 2>&1; result=$$?; \
			echo "$(notdir $(1)) $$name"; \
			grep -E '^(FIGURE|PASS|FAIL|mismatch) ' $$folder/check.log || tail -5 $$folder/check.log; \
			[ $$result -eq 0 ] && grep -q '^PASS ' $$folder/check.log || status=1; \
		done; \
	done; \
	exit $$status

# $(call handoff_sdc_corner_rules,LEVEL FOLDER,DESIGN,BLOCK VARIABLES,BLOCK VIEWS,CORNER,SIGN-OFF NAME)
define handoff_sdc_corner_rules
$(call handoff_sdc_corner_files,$(1),$(2),$(5)): $(HANDOFF_SDC)/$(notdir $(1))/%_$(5).sdc: constraints/%.sdc \
		$(1)/final/$(2).def $(SIGNOFF_RESULTS)/$(6)/parasitics/$(5).spef $(4) flow/common/handoff_sdc.tcl \
		flow/common/signoff_timing.tcl
	@mkdir -p $$(@D)
	OUT=$$(@D) SDC=$$< $(call signoff_timing,$(6),$(3),$(5),$(1)/final/$(2).def) \
		$(SIGNOFF_TIMER_RUN) flow/common/handoff_sdc.tcl > $$(@D)/$$*_$(5).log 2>&1 \
		|| { tail -30 $$(@D)/$$*_$(5).log; exit 1; }

$(HANDOFF_SDC)/$(notdir $(1))/%_$(5).committed/figures.txt: constraints/%.sdc \
		$(call signoff_timing_files,$(6)) $(4) scripts/handoff_sdc.tcl flow/common/signoff_timing.tcl
	@mkdir -p $$(@D)
	$$(call handoff_sdc_session,$(6),$(3),$(5),$$<,$$(@D)) > $$(@D)/check.log 2>&1 \
		|| { tail -5 $$(@D)/check.log; exit 1; }

$(HANDOFF_SDC)/$(notdir $(1))/%_$(5).view/figures.txt: $(HANDOFF_SDC)/$(notdir $(1))/%_$(5).sdc scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$(call handoff_sdc_view_session,$(1),$(2),$(3),$(5),$$<,$$(@D)) > $$(@D)/check.log 2>&1 \
		|| { tail -5 $$(@D)/check.log; exit 1; }
endef

# A layout signed off under another configuration's name, such as an ECO of the top, gives that name last.
# $(call handoff_sdc_rules,LEVEL FOLDER,DESIGN[,BLOCK VARIABLES,BLOCK VIEWS,SIGN-OFF NAME])
define handoff_sdc_rules
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_corner_rules,$(1),$(2),$(3),$(4),$(corner),$(or $(5),$(2)))))

.PHONY: check-handoff-sdc-$(notdir $(1))
check-handoff-sdc-$(notdir $(1)): $(call handoff_sdc_files,$(1),$(2)) \
		$(patsubst %.sdc,%.committed/figures.txt,$(call handoff_sdc_files,$(1),$(2)))
	@$$(call check_handoff_sdc,$(1),$(2),$(3),$(5))
endef

CLUSTER_BLOCK_VIEWS := $(LANE)/views/vfma_lane.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(LANE)/views/vfma_lane_$(corner).lib)

$(eval $(call handoff_sdc_rules,$(LANE),vfma_lane))
$(eval $(call handoff_sdc_rules,$(CLUSTER),vfma_cluster,$(CLUSTER_BLOCKS),$(CLUSTER_BLOCK_VIEWS)))

check-handoff-sdc: check-handoff-sdc-$(notdir $(LANE)) check-handoff-sdc-$(notdir $(CLUSTER))

# on bad inputs at SS: the lane's constraints with a late register as reference, the same with a register that lies
# within 0.1 ps of the mean but is not sign-off's, the committed ones, and the lane's written constraints of FF, whose
# reference register is that of another corner
HANDOFF_SDC_CASES := $(HANDOFF_SDC)/cases
HANDOFF_SDC_CASE_FIGURES := $(HANDOFF_SDC)/$(notdir $(LANE))/vfma_lane_SS.committed/figures.txt

# $(call handoff_sdc_case,SDC,FOLDER)
handoff_sdc_case = $(call expect_fail,$(call handoff_sdc_session,vfma_lane,,SS,$(1),$(2),$(HANDOFF_SDC_CASE_FIGURES)),$(2).log)

check-handoff-sdc-fail-case: $(HANDOFF_SDC_CASE_FIGURES) $(HANDOFF_SDC)/$(notdir $(LANE))/vfma_lane_FF.sdc
	@$(call handoff_sdc_case,$(CHECK_CASES)/lane_late_reference.sdc,$(HANDOFF_SDC_CASES)/late_reference)
	@$(call handoff_sdc_case,$(CHECK_CASES)/lane_near_reference.sdc,$(HANDOFF_SDC_CASES)/near_reference)
	@$(call handoff_sdc_case,constraints/vfma_lane.sdc,$(HANDOFF_SDC_CASES)/committed)
	@$(call handoff_sdc_case,$(HANDOFF_SDC)/$(notdir $(LANE))/vfma_lane_FF.sdc,$(HANDOFF_SDC_CASES)/other_corner)

# the top's timing views against the port budgets of its layout, each corner with its own constraints
VIEW_BUDGET_TOLERANCE_PS := 2

# The operand inputs must meet hold through the views, whose edge is ideal, at every corner.
VIEW_HOLD_GROUPS := operand

# $(call view_budgets,LEVEL FOLDER,CORNER OF THE VIEW,CORNER OF THE LAYOUT'S FIGURES,FOLDER)
view_budgets = CHECK_TOP=vfma_cluster CHECK_LIB=$(1)/views/vfma_cluster_$(2).lib \
	CHECK_PORTS=$(1)/views/vfma_cluster_$(3).ports.txt CHECK_NETLIST=$(1)/final/vfma_cluster.v \
	CHECK_SDC=$(HANDOFF_SDC)/$(notdir $(1))/vfma_cluster_$(2).sdc CHECK_CORNER=$(2) \
	CHECK_REFERENCE=$(HANDOFF_SDC)/$(notdir $(1))/vfma_cluster_$(2).view/figures.txt \
	CHECK_TOLERANCE_PS=$(VIEW_BUDGET_TOLERANCE_PS) CHECK_HOLD_GROUPS="$(VIEW_HOLD_GROUPS)" CHECK_OUT=$(4) \
	$(PNR_RUN) scripts/view_budgets.tcl

# $(call view_budget_inputs,LEVEL FOLDER)
view_budget_inputs = $(foreach corner,$(HANDOFF_CORNERS),$(1)/views/vfma_cluster_$(corner).lib \
	$(1)/views/vfma_cluster_$(corner).ports.txt $(HANDOFF_SDC)/$(notdir $(1))/vfma_cluster_$(corner).sdc \
	$(HANDOFF_SDC)/$(notdir $(1))/vfma_cluster_$(corner).view/figures.txt) $(1)/final/vfma_cluster.v

# $(call check_view_budgets,LEVEL FOLDER,FOLDER)
check_view_budgets = status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		folder=$(2)/$$corner; \
		mkdir -p $$folder; \
		$(call view_budgets,$(1),$$corner,$$corner,$$folder) > $$folder/check.log 2>&1; result=$$?; \
		echo "corner $$corner"; \
		grep -E '^(FIGURE|PASS|FAIL|mismatch) ' $$folder/check.log || tail -5 $$folder/check.log; \
		[ $$result -eq 0 ] && grep -q '^PASS ' $$folder/check.log || status=1; \
	done; \
	exit $$status

check-view-budgets: $(call view_budget_inputs,$(CLUSTER))
	@$(call check_view_budgets,$(CLUSTER),$(CHECKS)/view_budgets)

# on a bad input: the fast view, with its constraints, against the slow layout's figures
VIEW_BUDGET_CASE := $(CHECKS)/cases/view_budgets

check-view-budgets-fail-case: $(call view_budget_inputs,$(CLUSTER))
	@$(call expect_fail,$(call view_budgets,$(CLUSTER),FF,SS,$(VIEW_BUDGET_CASE)),$(VIEW_BUDGET_CASE).log)

# hand-off of both levels
HANDOFF_LEVEL_FILES = build/$(1)/final/$(1).gds build/$(1)/final/$(1).v build/$(1)/views/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner).spef)
HANDOFF_SOURCES := $(call HANDOFF_LEVEL_FILES,vfma_lane) $(call HANDOFF_LEVEL_FILES,vfma_cluster) \
	$(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER)/views/vfma_cluster_$(corner).ports.txt) \
	$(call handoff_sdc_files,$(LANE),vfma_lane) $(call handoff_sdc_files,$(CLUSTER),vfma_cluster)

$(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER)/views/vfma_cluster_$(corner).ports.txt): %.ports.txt: %.lib
	@test -f $@

# With make handoff, no view is written before sign-off has passed.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(CLUSTER_VIEWS) $(call handoff_sdc_files,$(LANE),vfma_lane) $(call handoff_sdc_files,$(CLUSTER),vfma_cluster) \
	$(call signoff_timing_files,vfma_lane) $(call signoff_timing_files,vfma_cluster) handoff-views: | signoff
endif

# views, netlists, parasitics, constraints and power reports of both levels in one folder, with their checksums
handoff-views: $(HANDOFF_SOURCES) check-handoff-sdc check-view-budgets check-power-ratios check-power-ratios-ss
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_SOURCES) $(HANDOFF)/
	cp $(CHECKS)/power_ratios/report.txt $(HANDOFF)/power_TT.txt
	cp $(CHECKS)/power_ratios_ss/report.txt $(HANDOFF)/power_SS.txt
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@ls -l $(HANDOFF)

# slack of every port group at each corner, with the constraints' driving cells and with an ideal edge
# A case is NAME:LEVEL FOLDER:SDC STEM, and each corner is timed with STEM_CORNER.sdc. PORT_GROUP_CASES may add the top
# of an earlier release, built from its commit.
PORT_GROUPS := build/port_groups
PORT_GROUP_CASES ?= head:$(CLUSTER):$(HANDOFF_SDC)/vfma_cluster/vfma_cluster

.PHONY: port-groups

port-groups: $(CLUSTER)/final/vfma_cluster.spef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC)/vfma_cluster/vfma_cluster_$(corner).sdc) scripts/port_groups.tcl
	@rm -rf $(PORT_GROUPS) && mkdir -p $(PORT_GROUPS)
	@for case in $(PORT_GROUP_CASES); do \
		name=$${case%%:*}; rest=$${case#*:}; level=$${rest%%:*}; stem=$${rest#*:}; \
		for edge in 0 1; do \
			for corner in $(HANDOFF_CORNERS); do \
				out=$(PORT_GROUPS)/$$name-$$edge-$$corner.txt; \
				FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) $(CLUSTER_BLOCKS) IN=$$level/final/vfma_cluster.odb \
					SPEF=$$level/final/vfma_cluster.spef SDC=$${stem}_$$corner.sdc CORNER=$$corner IDEAL_EDGE=$$edge OUT=$$out \
					$(PNR_RUN) scripts/port_groups.tcl > $$out.log 2>&1 & \
			done; \
		done; \
		wait; \
	done
	@for file in $(PORT_GROUPS)/*.txt; do test -s $$file || { echo "FAIL port_groups: no figures in $$file"; \
		tail -3 $$file.log; exit 1; }; done
	@echo "case, edge, corner, then setup and hold slack in ps of operand, result, control request, control response"
	@for file in $(PORT_GROUPS)/*.txt; do \
		echo "$$(basename $$file .txt) $$(awk '{ printf "%s %s  ", $$2, $$3 }' $$file)"; \
	done | sort -t- -k2,2 -k3,3 | tee $(PORT_GROUPS)/table.txt
