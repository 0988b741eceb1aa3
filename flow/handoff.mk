HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: views-cluster check-view-budgets check-view-budgets-fail-case handoff-views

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

# the top's timing views against the port budgets of its layout, at each corner
VIEW_BUDGET_TOLERANCE_PS := 2

# $(call view_budgets,CORNER OF THE VIEW,CORNER OF THE LAYOUT'S FIGURES,FOLDER)
view_budgets = CHECK_TOP=vfma_cluster CHECK_LIB=$(CLUSTER)/views/vfma_cluster_$(1).lib \
	CHECK_PORTS=$(CLUSTER)/views/vfma_cluster_$(2).ports.txt CHECK_NETLIST=$(CLUSTER)/final/vfma_cluster.v \
	CHECK_SDC=$(CLUSTER)/views/vfma_cluster.views.sdc CHECK_TOLERANCE_PS=$(VIEW_BUDGET_TOLERANCE_PS) CHECK_OUT=$(3) \
	$(PNR_RUN) scripts/view_budgets.tcl

check-view-budgets: $(CLUSTER_VIEWS)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		folder=$(CHECKS)/view_budgets/$$corner; \
		mkdir -p $$folder; \
		$(call view_budgets,$$corner,$$corner,$$folder) > $$folder/check.log 2>&1; result=$$?; \
		echo "corner $$corner"; \
		grep -E '^(FIGURE|PASS|FAIL|mismatch) ' $$folder/check.log || tail -5 $$folder/check.log; \
		[ $$result -eq 0 ] && grep -q '^PASS ' $$folder/check.log || status=1; \
	done; \
	exit $$status

# on a bad input: the fast view against the slow layout's figures
check-view-budgets-fail-case: $(CLUSTER_VIEWS)
	@$(call expect_fail,$(call view_budgets,FF,SS,$(CHECKS)/cases/view_budgets),$(CHECKS)/cases/view_budgets.log)

# hand-off of both levels
HANDOFF_LEVEL_FILES = build/$(1)/final/$(1).gds build/$(1)/final/$(1).v build/$(1)/views/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner).spef)
HANDOFF_SOURCES := $(call HANDOFF_LEVEL_FILES,vfma_lane) $(call HANDOFF_LEVEL_FILES,vfma_cluster) \
	$(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER)/views/vfma_cluster_$(corner).ports.txt) \
	constraints/vfma_lane.sdc constraints/vfma_lane_shift.sdc constraints/vfma_cluster.sdc \
	constraints/vfma_cluster_shift.sdc

$(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER)/views/vfma_cluster_$(corner).ports.txt): %.ports.txt: %.lib
	@test -f $@

# With make handoff, no view is written before sign-off has passed.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(CLUSTER_VIEWS) handoff-views: | signoff
endif

# views, netlists, parasitics, constraints and power reports of both levels in one folder, with their checksums
handoff-views: $(HANDOFF_SOURCES) check-view-budgets check-power-ratios check-power-ratios-ss
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_SOURCES) $(HANDOFF)/
	cp $(CHECKS)/power_ratios/report.txt $(HANDOFF)/power_TT.txt
	cp $(CHECKS)/power_ratios_ss/report.txt $(HANDOFF)/power_SS.txt
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@ls -l $(HANDOFF)
