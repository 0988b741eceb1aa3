ACTIVITY := $(CHECKS)/activity

# A netlist that no longer matches the tree can be run with the bench and vectors of its own release.
ACTIVITY_BENCH ?= tb/vfma_cluster_bench.sv tb/vfma_cluster_tb.sv
ACTIVITY_CASES ?= tests/cases
ACTIVITY_INPUTS = scripts/activity.sh scripts/activity_window.sv $(ACTIVITY_BENCH) $(wildcard $(ACTIVITY_CASES)/*.hex) \
	$(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLISTS)

# bench runs on the final netlists, each dumped over the load window that it prints
# The bench goes ahead of the cell models, whose timescale would otherwise carry over and coarsen its precision
# past 1 ps.
activity_run = SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS) $(SIM_NETLIST_FLAGS)" scripts/activity.sh $(1) $(2) \
	$(ACTIVITY_BENCH) $(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLISTS) +cases=$(ACTIVITY_CASES)

$(ACTIVITY)/%.vcd: $(ACTIVITY_INPUTS)
	$(call activity_run,$*,$@)

$(ACTIVITY)/%.vcd.gz: $(ACTIVITY_INPUTS)
	$(call activity_run,$*,$@)

# inputs of the power check that are made here
check-power-ratios check-power-ratios-ss: $(foreach activity,$(POWER_IDLE) $(POWER_PARTIAL) $(POWER_FULL), \
	$(firstword $(subst :, ,$(activity)))) $(CLUSTER_SPEF) $(LANE_SPEF)
