FLAT_TIMING ?= $(CHECKS)/flat_timing
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF

# inputs
FLAT_TOP_NETLIST ?= $(CLUSTER_FINAL_NETLIST)
FLAT_LANE_NETLIST ?= $(LANE_FINAL_NETLIST)
FLAT_LANE_COPIES ?= u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7
FLAT_MACROS ?= fakeregfile_64x64
FLAT_SDC_func ?= constraints/vfma_cluster.sdc
FLAT_SDC_shift ?= constraints/vfma_cluster_shift.sdc

# setup at SS, hold at SS and FF
FLAT_PATHS_SS ?= setup hold
FLAT_PATHS_FF ?= hold

FLAT_TOP_SPEF ?= $(CLUSTER_SPEF)
FLAT_LANE_SPEF ?= $(LANE_SPEF)

.PHONY: check-flat-timing check-flat-timing-fail-case

# $(call flat_timing_session,MODE,CORNER,SDC,FOLDER)
flat_timing_session = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_OUT=$(4) CHECK_TOP=vfma_cluster \
	CHECK_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)" CHECK_MACROS="$(FLAT_MACROS)" \
	CHECK_SPEFS="$(FLAT_TOP_SPEF) $(addprefix $(FLAT_LANE_SPEF)@,$(FLAT_LANE_COPIES))" \
	CHECK_PATHS="$(FLAT_PATHS_$(2))" $(PNR_RUN) scripts/flat_timing.tcl

# $(call flat_timing_run,MODE,CORNER)
flat_timing_run = mkdir -p $(FLAT_TIMING)/$(1)-$(2) && \
	$(call flat_timing_session,$(1),$(2),$(FLAT_SDC_$(1)),$(FLAT_TIMING)/$(1)-$(2)) \
	> $(FLAT_TIMING)/$(1)-$(2)/check.log 2>&1

# Parasitics older than the netlist of their level belong to an earlier layout, so the check stops on them.
check-flat-timing: $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF)
	@for pair in "$(FLAT_TOP_SPEF) $(FLAT_TOP_NETLIST)" "$(FLAT_LANE_SPEF) $(FLAT_LANE_NETLIST)"; do \
		set -- $$pair; \
		if [ ! -f $$2 ]; then echo "FAIL flat_timing: missing $$2"; exit 1; fi; \
		if [ $$1 -ot $$2 ]; then echo "FAIL flat_timing: $$1 is older than $$2"; exit 1; fi; \
	done
	@rm -f $(addprefix $(FLAT_TIMING)/,$(addsuffix /check.log,$(FLAT_SESSIONS)))
	@($(call flat_timing_run,func,SS) & $(call flat_timing_run,func,FF) & wait)
	@($(call flat_timing_run,shift,SS) & $(call flat_timing_run,shift,FF) & wait)
	@cd $(FLAT_TIMING) && awk ' \
		FNR == 1 { session = FILENAME; sub("/check.log", "", session); sessions[++count] = session; \
			prefix = session; sub("-", "_", prefix) } \
		$$1 == "FIGURE" { value[session, $$2] = $$3; print "FIGURE " prefix "_" $$2 " " $$3 } \
		$$1 == "PASS" || $$1 == "FAIL" { verdict[session] = $$1 } \
		$$1 == "FAIL" || $$1 == "path" || $$1 == "unannotated" { notes[session] = notes[session] "  " $$0 "\n" } \
		END { \
			rows = "setup_wns_ps setup_tns_ps setup_failing_endpoints hold_wns_ps hold_tns_ps " \
				"hold_failing_endpoints setup_lane_inside_ps setup_into_lanes_ps setup_out_of_lanes_ps " \
				"hold_lane_inside_ps hold_into_lanes_ps hold_out_of_lanes_ps unannotated_drivers " \
				"core_clk_mean_arrival_ps"; \
			split(rows, names, " "); \
			printf "\n%-26s", "figure"; \
			for (s = 1; s <= count; s++) printf "%12s", sessions[s]; \
			printf "\n"; \
			for (r = 1; r in names; r++) { \
				printf "%-26s", names[r]; \
				for (s = 1; s <= count; s++) { \
					key = sessions[s] SUBSEP names[r]; \
					printf "%12s", (key in value) ? value[key] : "-"; \
				} \
				printf "\n"; \
			} \
			printf "%-26s", "result"; \
			for (s = 1; s <= count; s++) printf "%12s", (sessions[s] in verdict) ? verdict[sessions[s]] : "none"; \
			printf "\n\n"; \
			failed = ""; \
			for (s = 1; s <= count; s++) { \
				printf "%s\n%s", sessions[s], notes[sessions[s]]; \
				if (verdict[sessions[s]] != "PASS") failed = failed " " sessions[s]; \
			} \
			if (failed != "") { print "FAIL flat_timing:" failed " (logs in $(FLAT_TIMING))"; exit 1 } \
			print "PASS flat_timing: setup at SS and hold at SS and FF are met flat in both modes"; \
		}' $(addsuffix /check.log,$(FLAT_SESSIONS))

# on a bad input: the functional constraints with a core clock 30% faster
FLAT_CASE = $(CHECKS)/cases/flat_timing
check-flat-timing-fail-case: $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF)
	@$(call expect_fail,$(call flat_timing_session,func,SS,$(CHECK_CASES)/fast_core_clock.sdc,$(FLAT_CASE)),$(FLAT_CASE).log)

# lane port budgets against the top's arrivals, the lane alone and the cluster flat at SS and FF
LANE_BUDGETS ?= $(CHECKS)/lane_budgets
LANE_BUDGETS_SDC ?= constraints/vfma_lane.sdc
LANE_BUDGET_MARGIN_PS := 30
LANE_BUDGET_HOLD_PORTS := out_*

.PHONY: lane-budgets lane-budgets-fail-case

# $(call lane_budgets_session,LEVEL,CORNER,LANE_SDC,FOLDER)
lane_budgets_session = mkdir -p $(4)/$(1)-$(2) && CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_OUT=$(4)/$(1)-$(2) \
	$(if $(filter lane,$(1)), \
		CHECK_TOP=vfma_lane CHECK_NETLISTS="$(FLAT_LANE_NETLIST)" CHECK_SPEFS="$(FLAT_LANE_SPEF)" CHECK_SDC=$(3), \
		CHECK_TOP=vfma_cluster CHECK_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)" \
		CHECK_MACROS="$(FLAT_MACROS)" CHECK_SDC=$(FLAT_SDC_func) CHECK_LANE_FIGURES=$(4)/lane-$(2) \
		CHECK_SPEFS="$(FLAT_TOP_SPEF) $(addprefix $(FLAT_LANE_SPEF)@,$(FLAT_LANE_COPIES))") \
	$(PNR_RUN) scripts/lane_budgets.tcl > $(4)/$(1)-$(2)/check.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL) ' $(4)/$(1)-$(2)/check.log || tail -20 $(4)/$(1)-$(2)/check.log; \
	[ $$status -eq 0 ] && grep -q '^PASS ' $(4)/$(1)-$(2)/check.log

# $(call lane_budgets_run,LANE_SDC,FOLDER)
lane_budgets_run = rm -rf $(2) && \
	($(call lane_budgets_session,lane,SS,$(1),$(2))) && ($(call lane_budgets_session,lane,FF,$(1),$(2))) && \
	{ ($(call lane_budgets_session,cluster,SS,$(1),$(2))) > $(2)/cluster-SS.out & slow=$$!; \
		($(call lane_budgets_session,cluster,FF,$(1),$(2))) > $(2)/cluster-FF.out & fast=$$!; \
		wait $$slow; slow=$$?; wait $$fast; fast=$$?; cat $(2)/cluster-SS.out $(2)/cluster-FF.out; \
		[ $$slow -eq 0 ] && [ $$fast -eq 0 ]; } && \
	tclsh scripts/lane_budgets_table.tcl $(2) $(LANE_BUDGET_MARGIN_PS) '$(LANE_BUDGET_HOLD_PORTS)'

lane-budgets: $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF)
	@for pair in "$(FLAT_TOP_SPEF) $(FLAT_TOP_NETLIST)" "$(FLAT_LANE_SPEF) $(FLAT_LANE_NETLIST)"; do \
		set -- $$pair; \
		if [ ! -f $$2 ]; then echo "FAIL lane_budgets: missing $$2"; exit 1; fi; \
		if [ $$1 -ot $$2 ]; then echo "FAIL lane_budgets: $$1 is older than $$2"; exit 1; fi; \
	done
	@$(call lane_budgets_run,$(LANE_BUDGETS_SDC),$(LANE_BUDGETS))

# on a bad input: the lane constraints with the acc_word budget lowered to 300 ps
LANE_BUDGETS_CASE = $(CHECKS)/cases/lane_budgets
lane-budgets-fail-case: $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF)
	@mkdir -p $(LANE_BUDGETS_CASE)
	@sed 's/-max [0-9.]* \[get_ports acc_word\]/-max 300 [get_ports acc_word]/' $(LANE_BUDGETS_SDC) \
		> $(LANE_BUDGETS_CASE).sdc
	@grep -q -- '-max 300 \[get_ports acc_word\]' $(LANE_BUDGETS_CASE).sdc || \
		{ echo "FAIL lane_budgets: no acc_word budget to lower in $(LANE_BUDGETS_SDC)"; exit 1; }
	@$(call expect_fail,$(call lane_budgets_run,$(LANE_BUDGETS_CASE).sdc,$(LANE_BUDGETS_CASE)),$(LANE_BUDGETS_CASE).log)
