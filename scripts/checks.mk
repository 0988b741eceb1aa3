CHECKS := build/checks
CHECK_CASES := tests/cases/checks
ASAP7 = $(FLOW_HOME)/platforms/asap7

# targets
GATED_FLOPS_MIN_PCT := 90
SLVT_CELLS_MAX_PCT := 32
IDLE_POWER_MAX_PCT := 15
PARTIAL_POWER_MAX_PCT := 35

# Full-load energy per operation at most 5% above release 1.3's, 169.3 pJ at TT and 144.4 pJ at SS (157.97 and
# 134.68 mW at 933.0 MHz), which at one operation a 1.000 ns cycle bounds the full-load power. Leakage is reported
# against release 1.3's 0.619 mW at TT and 4.406 mW at SS, with no bound.
FULL_POWER_MAX_MW_TT := 177.8
FULL_POWER_MAX_MW_SS := 151.6

# standard cells with spares aside, and the top's hold buffers and delay cells
CLUSTER_CELLS_MAX := 300000
TOP_CELLS_MAX := 25500
TOP_HOLD_CELLS_MAX := 600

# A workload must give the activity of this share of pins, as for the sign-off's own power figure.
POWER_MIN_ANNOTATED_PCT := 95

# inputs
LANE_FINAL_NETLIST ?= $(LANE)/final/vfma_lane.v
CLUSTER_FINAL_NETLIST ?= $(CLUSTER)/final/vfma_cluster.v
FINAL_NETLISTS = $(CLUSTER_FINAL_NETLIST) $(LANE_FINAL_NETLIST)
CHECK_LANE_NETLIST ?= $(LANE_PLACED_NETLIST)
XPROP_RTL ?= $(CLUSTER_RTL) tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv
MACRO_MODELS ?= tb/models/fakeregfile_64x64.sv
OPAQUE_MACROS ?= fakeregfile_*

# The kit has one set of extraction rules, so the final stage's parasitics serve every corner.
LANE_SPEF ?= $(LANE)/final/vfma_lane.spef
CLUSTER_SPEF ?= $(CLUSTER)/final/vfma_cluster.spef
POWER_SDC ?= constraints/vfma_cluster.sdc
POWER_SCOPE ?= vfma_cluster_tb/dut
POWER_IDLE ?= $(CHECKS)/activity/idle.vcd
POWER_PARTIAL ?= $(CHECKS)/activity/partial.vcd
POWER_FULL ?= $(CHECKS)/activity/workload.vcd
POWER_SPEFS = $(CLUSTER_SPEF) $(foreach lane,0 1 2 3 4 5 6 7,$(LANE_SPEF)@u_lane$(lane))

CELL_MODELS := $(CHECKS)/cells/asap7_cells.v

.PHONY: checks checks-lane checks-fail-cases check-reset-xprop check-reset-xprop-netlist check-gating-share \
	check-gating-share-lane check-vt-mix check-vt-mix-lane check-scan-shift check-scan-shift-lane \
	check-power-ratios check-power-ratios-ss check-cell-budget check-cell-budget-fail-case check-loadless \
	check-loadless-fail-case check-control-drift check-write-path-reset check-write-path-reset-fail-case \
	check-write-path-reset-netlist

checks: check-reset-xprop check-reset-xprop-netlist check-gating-share check-vt-mix check-scan-shift \
	check-power-ratios check-power-ratios-ss check-flat-timing lane-budgets check-cell-budget check-loadless \
	check-floorplan check-control-drift check-write-path-reset check-write-path-reset-netlist prove-mutants prove-queue

checks-lane: check-gating-share-lane check-vt-mix-lane check-scan-shift-lane

# A router check passes only on its own PASS line and a clean exit.
# $(call router_check,SCRIPT,FOLDER,SETTINGS)
router_check = mkdir -p $(2) && $(3) $(PNR_RUN) $(1) > $(2)/check.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL|ungated) ' $(2)/check.log || tail -20 $(2)/check.log; \
	[ $$status -eq 0 ] && grep -q '^PASS ' $(2)/check.log

# A check on a bad input must fail on its figures, not for want of a file or a tool.
# $(call expect_fail,COMMAND,LOG)
expect_fail = mkdir -p $(dir $(2)) && if $(1) > $(2) 2>&1; then \
	cat $(2); echo "FAIL $(2): a bad input passed"; exit 1; fi; \
	grep -E '^(FIGURE|FAIL) ' $(2); grep -q '^FIGURE ' $(2) && grep -q '^FAIL ' $(2) && echo "PASS $(2): failed as it must"

# kit cell models for netlist simulation, made from the platform's RVT models at run time
# Each model is repeated under its LVT and SLVT names. Flop and latch outputs get 10 ps so that zero-delay clock
# buffers cannot let new data race through to the next flop.
$(CELL_MODELS): $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
	@test -n "$^" || { echo "FAIL cell models: none under $(ASAP7)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	for vt in R L SL; do \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
			-e 's/^\(\s*buf\) (\(QN\?, int_fwire_IQN\?);\)/\1 #(0.01) (\2/' $^; \
	done > $@.new
	grep -h '^MACRO \(TAPCELL\|FILLER\|DECAP\)' $(ASAP7)/lef/asap7sc7p5t_28_*_1x_*.lef \
		| awk '{ print "module " $$2 ";\nendmodule" }' >> $@.new
	mv $@.new $@

# four-state simulation after reset

check-reset-xprop:
	SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" scripts/reset_xprop.sh $(CHECKS)/reset_xprop/rtl $(XPROP_RTL)

check-reset-xprop-netlist: $(CELL_MODELS)
	SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS) $(SIM_NETLIST_FLAGS)" scripts/reset_xprop.sh \
		$(CHECKS)/reset_xprop/netlist $(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLISTS)

# clock-gating share

check-gating-share:
	$(call router_check,scripts/gating_share.tcl,$(CHECKS)/gating_share/cluster, \
		CHECK_TOP=vfma_cluster CHECK_NETLISTS="$(FINAL_NETLISTS)" \
		CHECK_LEFS=$(ASAP7)/lef/fakeregfile_64x64.lef CHECK_OPAQUE="$(OPAQUE_MACROS)" \
		CHECK_MIN_PCT=$(GATED_FLOPS_MIN_PCT))

check-gating-share-lane:
	$(call router_check,scripts/gating_share.tcl,$(CHECKS)/gating_share/lane, \
		CHECK_TOP=vfma_lane CHECK_NETLISTS="$(CHECK_LANE_NETLIST)" CHECK_MIN_PCT=$(GATED_FLOPS_MIN_PCT))

# threshold-voltage mix

check-vt-mix:
	$(call router_check,scripts/vt_mix.tcl,$(CHECKS)/vt_mix/cluster, \
		CHECK_TOP=vfma_cluster CHECK_NETLISTS="$(FINAL_NETLISTS)" \
		CHECK_LEFS=$(ASAP7)/lef/fakeregfile_64x64.lef CHECK_OPAQUE="$(OPAQUE_MACROS)" \
		CHECK_MAX_PCT=$(SLVT_CELLS_MAX_PCT))

check-vt-mix-lane:
	$(call router_check,scripts/vt_mix.tcl,$(CHECKS)/vt_mix/lane, \
		CHECK_TOP=vfma_lane CHECK_NETLISTS="$(CHECK_LANE_NETLIST)" CHECK_MAX_PCT=$(SLVT_CELLS_MAX_PCT))

# scan shift through every chain

check-scan-shift: $(CELL_MODELS)
	SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS) $(SIM_NETLIST_FLAGS)" scripts/scan_shift.py \
		--top vfma_cluster --clock core_clk --clock ctrl_clk --hold core_rst_n=1 --hold ctrl_rst_n=1 \
		--models $(CELL_MODELS) $(addprefix --models ,$(MACRO_MODELS)) --out $(CHECKS)/scan_shift/cluster \
		$(FINAL_NETLISTS)

check-scan-shift-lane: $(CELL_MODELS)
	SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS) $(SIM_NETLIST_FLAGS)" scripts/scan_shift.py \
		--top vfma_lane --clock core_clk --hold rst_n=1 --models $(CELL_MODELS) --out $(CHECKS)/scan_shift/lane \
		$(CHECK_LANE_NETLIST)

# standard cells of the cluster and of the top alone, spares aside, and the top's hold cells
CELL_BUDGET = python3 scripts/cell_budget.py $(1) $(2) 8 $(CLUSTER_CELLS_MAX) $(TOP_CELLS_MAX) $(TOP_HOLD_CELLS_MAX) $(3)

check-cell-budget:
	@mkdir -p $(CHECKS)/cell_budget
	@$(call CELL_BUDGET,$(LANE),$(CLUSTER),tb/pending) > $(CHECKS)/cell_budget/report.txt; status=$$?; \
		cat $(CHECKS)/cell_budget/report.txt; exit $$status

# a top with 601 hold buffers added to its final cells
CELL_BUDGET_CASE := $(CHECKS)/cases/cell_budget/vfma_cluster

check-cell-budget-fail-case:
	@rm -rf $(CELL_BUDGET_CASE) && mkdir -p $(CELL_BUDGET_CASE)/floorplan $(CELL_BUDGET_CASE)/final
	@cp $(CLUSTER)/floorplan/vfma_cluster.def $(CELL_BUDGET_CASE)/floorplan/
	@awk '{ print } /^COMPONENTS/ { for (i = 1; i <= 601; i++) print "- hold" 900000 + i " BUFx2_ASAP7_75t_L ;" }' \
		$(CLUSTER)/floorplan/vfma_cluster.def > $(CELL_BUDGET_CASE)/final/vfma_cluster.def
	@$(call expect_fail,$(call CELL_BUDGET,$(LANE),$(CELL_BUDGET_CASE)),$(CHECKS)/cases/cell_budget.log)

# standard-cell power of the idle and partial-load runs against full load, at TT and at the targets' corner
POWER_RATIOS_ARGS = --top vfma_cluster $(addprefix --netlist ,$(FINAL_NETLISTS)) $(addprefix --spef ,$(POWER_SPEFS)) \
	--sdc $(POWER_SDC) --scope $(POWER_SCOPE) --idle $(POWER_IDLE) --partial $(POWER_PARTIAL) --full $(POWER_FULL) \
	--idle-max $(IDLE_POWER_MAX_PCT) --partial-max $(PARTIAL_POWER_MAX_PCT) --min-annotated $(POWER_MIN_ANNOTATED_PCT)

check-power-ratios:
	PNR_RUN="$(PNR_RUN)" scripts/power_ratios.sh --out $(CHECKS)/power_ratios --corner TT $(POWER_RATIOS_ARGS) \
		--full-max $(FULL_POWER_MAX_MW_TT)

check-power-ratios-ss:
	PNR_RUN="$(PNR_RUN)" scripts/power_ratios.sh --out $(CHECKS)/power_ratios_ss --corner SS $(POWER_RATIOS_ARGS) \
		--full-max $(FULL_POWER_MAX_MW_SS)

# standard cells without a load in the final databases
LOADLESS_LANE_DB ?= $(LANE)/final/vfma_lane.odb
LOADLESS_CLUSTER_DB ?= $(CLUSTER)/final/vfma_cluster.odb

check-loadless:
	@( $(call router_check,scripts/check_loadless.tcl,$(CHECKS)/loadless/lane,CHECK_DB=$(LOADLESS_LANE_DB)) ); \
	lane=$$?; \
	( $(call router_check,scripts/check_loadless.tcl,$(CHECKS)/loadless/cluster,CHECK_DB=$(LOADLESS_CLUSTER_DB)) ); \
	cluster=$$?; \
	[ $$lane -eq 0 ] && [ $$cluster -eq 0 ]

# The case holds seven loadless cells, one of them a spare that an ECO took, among an unused spare, a flop loaded
# only by a scan input and a full adder with one output open, so any other count means that the check judged one of
# them wrongly.
check-loadless-fail-case:
	@$(call expect_fail,CHECK_TOP=loadless_cells CHECK_NETLISTS=$(CHECK_CASES)/loadless_cells.v \
		$(PNR_RUN) scripts/check_loadless.tcl,$(CHECKS)/cases/loadless.log)
	@grep -qx 'FIGURE loadless_cells 7' $(CHECKS)/cases/loadless.log \
		|| { echo "FAIL $(CHECKS)/cases/loadless.log: not the seven loadless cells of the case"; exit 1; }

# the bench's control run with the two clocks drifting, in place of its run at exactly ten core cycles a control
# cycle, which no RTL can pass (tb/pending)
CONTROL_DRIFT_PERIODS := 0.9969 1.0031
CONTROL_DRIFT_SOURCES = $(CLUSTER_RTL) tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv \
	tb/vfma_cluster_bench.sv tb/vfma_cluster_tb.sv

check-control-drift:
	SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" scripts/control_drift.sh $(CHECKS)/control_drift \
		"$(CONTROL_DRIFT_PERIODS)" $(CONTROL_DRIFT_SOURCES)

# accumulator write path against the core reset, on the elaborated RTL of this checkout or of WRITE_PATH_ROOT
WRITE_PATH_ROOT ?= .
WRITE_PATH_FILES = $(CLUSTER_RTL) tb/models/ICGx2_ASAP7_75t_L.sv $(MACRO_MODELS)
WRITE_PATH_ARGS := --top vfma_cluster --reset u_core_reset --reset-port core_rst_n --static test_mode --shown res_valid
WRITE_PATH_RESET = python3 scripts/write_path_reset.py $(WRITE_PATH_ARGS) --out $(1) $(addprefix $(2)/,$(WRITE_PATH_FILES))

check-write-path-reset:
	@$(call WRITE_PATH_RESET,$(CHECKS)/write_path_reset,$(WRITE_PATH_ROOT))

# the same on the top's final netlist, with the logic cells' functions and the rest as black boxes, so that no copy
# of a deciding register made by synthesis or layout goes unseen
WRITE_PATH_LOGIC_LIBS = $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,LVT RVT SLVT, \
	$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
WRITE_PATH_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
	$(ASAP7)/lib/NLDM/fakeregfile_64x64.lib $(LANE)/views/vfma_lane_SS.lib
WRITE_PATH_NETLIST ?= $(CLUSTER_FINAL_NETLIST)

check-write-path-reset-netlist:
	@python3 scripts/write_path_reset.py $(WRITE_PATH_ARGS) --out $(CHECKS)/write_path_reset_netlist \
		--netlist $(WRITE_PATH_NETLIST) $(addprefix --liberty ,$(WRITE_PATH_LOGIC_LIBS)) \
		$(addprefix --cell-liberty ,$(WRITE_PATH_CELL_LIBS))

# the columns on the synchronized core reset without the register between, and a write that does not wait for
# res_valid's register
WRITE_PATH_CASES := column_reset_removed write_before_shown

check-write-path-reset-fail-case:
	@for case in $(WRITE_PATH_CASES); do \
		folder=$(CHECKS)/cases/write_path_reset/$$case; \
		rm -rf $$folder && mkdir -p $$folder/design && cp --parents $(WRITE_PATH_FILES) $$folder/design && \
		patch -s -p1 -d $$folder/design < $(CHECK_CASES)/$$case.patch || exit 1; \
		$(call expect_fail,$(call WRITE_PATH_RESET,$$folder,$$folder/design),$$folder.log) || exit 1; \
	done

# each check once on a bad input

checks-fail-cases: $(CELL_MODELS) check-flat-timing-fail-case check-view-budgets-fail-case check-cell-budget-fail-case \
	check-loadless-fail-case check-write-path-reset-fail-case
	@$(call expect_fail,SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" scripts/control_drift.sh \
		$(CHECKS)/cases/control_drift "$(lastword $(CONTROL_DRIFT_PERIODS))" +fault=freeze_late \
		$(CONTROL_DRIFT_SOURCES),$(CHECKS)/cases/control_drift.log)
	@$(call expect_fail,SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" scripts/reset_xprop.sh \
		$(CHECKS)/cases/reset_xprop $(CHECK_CASES)/unreset_ready.sv,$(CHECKS)/cases/reset_xprop.log)
	@$(call expect_fail,CHECK_TOP=ungated_flops CHECK_NETLISTS=$(CHECK_CASES)/ungated_flops.v \
		CHECK_MIN_PCT=$(GATED_FLOPS_MIN_PCT) $(PNR_RUN) scripts/gating_share.tcl,$(CHECKS)/cases/gating_share.log)
	@$(call expect_fail,CHECK_TOP=slvt_heavy CHECK_NETLISTS=$(CHECK_CASES)/slvt_heavy.v \
		CHECK_MAX_PCT=$(SLVT_CELLS_MAX_PCT) $(PNR_RUN) scripts/vt_mix.tcl,$(CHECKS)/cases/vt_mix.log)
	@$(call expect_fail,SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS) $(SIM_NETLIST_FLAGS)" scripts/scan_shift.py \
		--top broken_chain --clock core_clk --clock ctrl_clk --models $(CELL_MODELS) \
		--out $(CHECKS)/cases/scan_shift $(CHECK_CASES)/broken_chain.v,$(CHECKS)/cases/scan_shift.log)
	@$(call expect_fail,PNR_RUN="$(PNR_RUN)" scripts/power_ratios.sh --out $(CHECKS)/cases/power_ratios \
		--top ungated_flops --netlist $(CHECK_CASES)/ungated_flops.v --spef $(CHECK_CASES)/ungated_flops.spef \
		--sdc $(CHECK_CASES)/ungated_flops.sdc --scope bench/dut --idle $(CHECK_CASES)/power_idle_busy.vcd \
		--partial $(CHECK_CASES)/power_partial.vcd --full $(CHECK_CASES)/power_full.vcd \
		--idle-max $(IDLE_POWER_MAX_PCT) --partial-max $(PARTIAL_POWER_MAX_PCT) \
		--min-annotated $(POWER_MIN_ANNOTATED_PCT),$(CHECKS)/cases/power_ratios.log)

include scripts/flat_timing.mk
