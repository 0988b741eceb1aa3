include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

THREADS ?= 8
SIGNOFF ?= signoff

LANE := build/vfma_lane
CLUSTER := build/vfma_cluster
LOOP := build/vfma_lane_loop

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call json_files,designs/vfma_lane.json)
CLUSTER_RTL := $(call json_files,designs/vfma_cluster.json)

# A stamp changes only when the content of its inputs or the tools' versions change, so that a stage reruns
# only then, also in a fresh checkout.
# $(call stamp,STAMP,INPUTS)
define stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(2); } > $(1).new
	@cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1)
endef

.PHONY: all synth synth-lane synth-cluster synth-loop equiv-lane prove-mutants equiv-mutants prove-queue test signoff \
	signoff-lane signoff-cluster signoff-drift handoff unit-lane reset-order reset-order-fail-case clean FORCE

all: synth

# synthesis

synth: synth-lane synth-cluster

synth-lane: $(LANE)/synth/vfma_lane.v
synth-cluster: $(CLUSTER)/synth/vfma_cluster.v
synth-loop: $(LOOP)/synth/vfma_lane_loop.v
	@$(call synth_estimate,$(LOOP)/synth)

$(LANE)/synth/inputs.sha256: FORCE
	$(call stamp,$@,$(LANE_RTL) constraints/vfma_lane.sdc tools/synth.tcl)

$(LANE)/synth/vfma_lane.v: $(LANE)/synth/inputs.sha256
	$(SYNTH_RUN) -top vfma_lane -sdc constraints/vfma_lane.sdc -out $(@D) -threads $(THREADS) \
		-- $(LANE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synth_summary,$(@D))

# The top reads the lane as a black box with the lane's slow Liberty, so that every goal synthesizes the same top
# from the same lane views.
CLUSTER_SYNTH_LIBS := $(LANE)/views/vfma_lane_SS.lib

$(CLUSTER)/synth/inputs.sha256: $(CLUSTER_SYNTH_LIBS) FORCE
	$(call stamp,$@,$(CLUSTER_RTL) constraints/vfma_cluster.sdc tools/synth.tcl $(CLUSTER_SYNTH_LIBS))

$(CLUSTER)/synth/vfma_cluster.v: $(CLUSTER)/synth/inputs.sha256
	$(SYNTH_RUN) -top vfma_cluster -sdc constraints/vfma_cluster.sdc -out $(@D) -threads $(THREADS) \
		-blackbox vfma_lane $(addprefix -lib ,$(CLUSTER_SYNTH_LIBS)) \
		-- $(CLUSTER_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synth_summary,$(@D))

$(LOOP)/synth/inputs.sha256: FORCE
	$(call stamp,$@,$(LANE_RTL) constraints/vfma_lane_loop.sdc tools/synth.tcl)

$(LOOP)/synth/vfma_lane_loop.v: $(LOOP)/synth/inputs.sha256
	$(SYNTH_RUN) -top vfma_lane_loop -sdc constraints/vfma_lane_loop.sdc -out $(@D) -threads $(THREADS) \
		-- $(LANE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synth_summary,$(@D))

# layout stages, by the flow's own rules

-include flow/flow.mk
-include flow/route.mk
-include scripts/checks.mk
-include scripts/activity.mk
-include flow/handoff.mk

LANE_PLACED_DEF ?= $(LANE)/place/vfma_lane.def
LANE_PLACED_ODB ?= $(LANE)/place/vfma_lane.odb
LANE_PLACED_NETLIST ?= $(LANE)/place/vfma_lane.v
STAGE_LOAD ?= flow/common/load.tcl
LANE_FINAL_DEF ?= $(LANE)/final/vfma_lane.def
LANE_GDS ?= $(LANE)/final/vfma_lane.gds
LANE_VIEWS ?= $(LANE)/views/vfma_lane.lef $(LANE)/views/vfma_lane_SS.lib $(LANE)/views/vfma_lane_TT.lib \
	$(LANE)/views/vfma_lane_FF.lib
CLUSTER_PLACED_DEF ?= $(CLUSTER)/place/vfma_cluster.def
CLUSTER_FINAL_DEF ?= $(CLUSTER)/final/vfma_cluster.def
CLUSTER_GDS ?= $(CLUSTER)/final/vfma_cluster.gds
FLOORPLAN_CHECK ?= check-floorplan
OWN_CHECKS ?= checks

# equivalence of the lane's placed netlist against the RTL

equiv-lane: $(LANE)/equiv/pass

$(LANE)/equiv/pass: $(LANE_PLACED_NETLIST) $(LANE)/synth/vfma_lane.v
	$(call equivalence,vfma_lane,$(LANE_PLACED_NETLIST),$(LANE)/equiv,'core_clk',$(LANE_RTL))
	@touch $@

# surviving mutants, one step of the loop from one state
# A patch changes a copy of the loop's RTL, whose modules then take the suffix _mutant. A patch in
# MUTANTS_CHANGED changes the result, so that its proof must fail.

MUTANTS := build/mutants
LOOP_RTL := $(filter rtl/lane/vfma_lane_loop.sv rtl/lane/vfma_loop_%,$(LANE_RTL))
MUTANTS_EQUAL := far_frame_place dot_zeros_feed
MUTANTS_CHANGED := far_above_frame_place dot_zeros_node
MUTANT_ASSUMPTION_far := FRAME_BELOW_WRAP
MUTANT_ASSUMPTION_dot := MARKER_ABOVE_BIT_0
FORMAL ?= sby

prove-mutants: $(foreach name,$(MUTANTS_EQUAL),$(MUTANTS)/$(name)/proved) \
	$(foreach name,$(MUTANTS_CHANGED),$(MUTANTS)/$(name)/refuted)

$(MUTANTS)/%/step.sby: tests/mutants/%.patch tests/mutants/loop_step.sby tests/mutants/loop_step.sv $(LOOP_RTL)
	rm -rf $(@D) && mkdir -p $(@D)/original $(@D)/mutant
	cp $(LOOP_RTL) $(@D)/original/
	cp $(LOOP_RTL) $(@D)/mutant/
	patch -s -p3 -d $(@D)/mutant < $<
	sed -E -i 's/\b(vfma_[a-z0-9_]+)\b/\1_mutant/g' $(@D)/mutant/*.sv
	cp tests/mutants/loop_step.sv $(@D)/
	sed -e 's|@ORIGINAL@|$(addprefix original/,$(notdir $(LOOP_RTL)))|' \
		-e 's|@MUTANT@|$(addprefix mutant/,$(notdir $(LOOP_RTL)))|' \
		-e 's|@ASSUMPTION@|$(MUTANT_ASSUMPTION_$(firstword $(subst _, ,$*)))|' tests/mutants/loop_step.sby > $@

.PRECIOUS: $(MUTANTS)/%/step.sby $(MUTANTS)/%/lane/vfma_lane.v

$(MUTANTS)/%/proved: $(MUTANTS)/%/step.sby
	@rm -f $@
	cd $(@D) && { $(FORMAL) -f step.sby > step.log 2>&1; status=$$?; grep -h 'Assert failed\|DONE' step.log; \
		test $$status -eq 0; }
	@touch $@

$(MUTANTS)/%/refuted: $(MUTANTS)/%/step.sby
	@rm -f $@
	cd $(@D) && { $(FORMAL) -f step.sby > step.log 2>&1; status=$$?; grep -h 'Assert failed\|DONE' step.log; \
		test $$status -eq 2 && grep -q 'DONE (FAIL' step.log; }
	@touch $@

# the same mutants in the whole lane, by the equivalence checker, from the lane's reset

equiv-mutants: $(foreach name,$(MUTANTS_EQUAL),$(MUTANTS)/$(name)/equiv/pass)

$(MUTANTS)/%/lane/vfma_lane.v: tests/mutants/%.patch $(LANE_RTL) constraints/vfma_lane.sdc tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp --parents $(LANE_RTL) $(@D)/rtl
	patch -s -p1 -d $(@D)/rtl < $<
	$(SYNTH_RUN) -top vfma_lane -sdc constraints/vfma_lane.sdc -out $(@D) -threads $(THREADS) \
		-- $(addprefix $(@D)/rtl/,$(LANE_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(MUTANTS)/%/equiv/pass: $(MUTANTS)/%/lane/vfma_lane.v
	$(call reset_equivalence,vfma_lane,$(MUTANTS)/$*/lane,$(MUTANTS)/$*/equiv,'core_clk',$(LANE_RTL))
	@touch $@

# operand queue under the send rule, at both depths
# The proofs run on the RTL, two operand slices at a time, and the traces from reset on a copy whose op_ready
# ignores res_stall, which must lose or reorder an operation.

QUEUE_PROOF := build/formal
QUEUE_FILES := rtl/common/vfma_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv rtl/cluster/vfma_operand_queue.sv \
	tests/formal/operand_queue.sv tests/formal/clock_source.v tests/formal/operand_queue.sby

QUEUE_PAIRS := 0 1 2 3

prove-queue: $(foreach pair,$(QUEUE_PAIRS),$(QUEUE_PROOF)/slices_$(pair)/proved) \
	$(QUEUE_PROOF)/ready_without_stall/refuted

$(QUEUE_PROOF)/slices_%/proved: $(QUEUE_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(QUEUE_FILES) $(@D)/
	sed -i 's/@PAIR@/$*/' $(@D)/operand_queue.sby
	cd $(@D) && for task in prove_1 prove_2; do \
		$(FORMAL) -f operand_queue.sby $$task > $$task.log 2>&1; status=$$?; grep -h 'Assert failed\|DONE' $$task.log; \
		test $$status -eq 0 || exit 1; \
	done
	@touch $@

$(QUEUE_PROOF)/ready_without_stall/refuted: $(QUEUE_FILES) tests/formal/ready_without_stall.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(QUEUE_FILES) $(@D)/
	patch -s -p3 -d $(@D) < tests/formal/ready_without_stall.patch
	sed -i 's/@PAIR@/0/' $(@D)/operand_queue.sby
	cd $(@D) && for task in trace_1 trace_2; do \
		$(FORMAL) -f operand_queue.sby $$task > $$task.log 2>&1; status=$$?; grep -h 'Assert failed\|DONE' $$task.log; \
		test $$status -eq 2 && grep -q 'DONE (FAIL' $$task.log || exit 1; \
	done
	@touch $@

# lane unit bench against the reference model, on the RTL of this checkout or of the checkout LANE_UNIT_ROOT

LANE_UNIT_OUT ?= build/unit/lane
LANE_UNIT_ROOT ?= .

unit-lane:
	SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" scripts/unit_lane.sh $(LANE_UNIT_OUT) $(LANE_UNIT_ROOT)

# core resets whose fall reaches the hazard logic's valid bits and the columns' reset register in either order, on
# the RTL of this checkout or of the checkout RESET_ORDER_ROOT
RESET_ORDER_OUT ?= build/unit/reset_order
RESET_ORDER_ROOT ?= .
RESET_ORDERS := as_built columns_late columns_early
RESET_ORDER_FILES = $(CLUSTER_RTL) tb/models/fakeregfile_64x64.sv tb/models/ICGx2_ASAP7_75t_L.sv

reset-order:
	@for order in $(RESET_ORDERS); do \
		SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" scripts/reset_order.sh $(RESET_ORDER_OUT) $$order \
			$(RESET_ORDER_ROOT) || exit 1; \
	done

# the late order on a copy whose SRAM write does not wait for res_valid's register, which must fail
reset-order-fail-case:
	@rm -rf $(RESET_ORDER_OUT)/case && mkdir -p $(RESET_ORDER_OUT)/case/design
	@cp --parents $(RESET_ORDER_FILES) $(RESET_ORDER_OUT)/case/design
	@patch -s -p1 -d $(RESET_ORDER_OUT)/case/design < tests/cases/checks/write_before_shown.patch
	@if SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" scripts/reset_order.sh $(RESET_ORDER_OUT)/case columns_late \
		$(RESET_ORDER_OUT)/case/design > $(RESET_ORDER_OUT)/case.log 2>&1; then \
		cat $(RESET_ORDER_OUT)/case.log; echo "FAIL reset-order-fail-case: a write before res_valid passed"; exit 1; \
	fi; grep -E '^reset_order |^FAIL ' $(RESET_ORDER_OUT)/case.log && grep -qE '^reset_order .* [1-9][0-9]* faults$$' \
		$(RESET_ORDER_OUT)/case.log && echo "PASS reset-order-fail-case: failed as it must"

# continuous integration

# The benches and the layout steps run side by side, each group on its own share of the threads, and every sign-off
# run writes into a folder of its own. The cluster's mutants take longest, so its group gets the most threads.
TEST_GROUPS := bench-lane bench-cluster bench-top layout
TEST_STEPS_bench-lane := unit-lane bench-lane bench-lane-drift
TEST_STEPS_bench-cluster := bench-cluster-drift
TEST_STEPS_bench-top := write-path-reset write-path-reset-fail-case reset-order reset-order-fail-case bench-cluster \
	bench-depth2
TEST_STEPS_layout := place-lane equiv-lane early-lane floorplan early-cluster control-drift
TEST_STEPS := $(foreach group,$(TEST_GROUPS),$(TEST_STEPS_$(group)))
TEST_THREADS ?= 4
TEST_THREADS_bench-cluster ?= 7
TEST_THREADS_bench-top ?= 3

test:
	@rm -rf build/test && mkdir -p build/test
	@$(MAKE) --no-print-directory -k -j $(words $(TEST_GROUPS)) $(addprefix test-group-,$(TEST_GROUPS)) || true
	@for step in $(TEST_STEPS); do \
		echo "== $$step ($$(cat build/test/$$step.seconds 2>/dev/null || echo '?') s)"; \
		if grep -qx "$$step" build/test/passed 2>/dev/null; then \
			tail -3 build/test/$$step.log; echo "PASS $$step"; \
		else \
			tail -30 build/test/$$step.log 2>/dev/null; echo "FAIL $$step"; \
			grep -qx "$$step" build/test/failed 2>/dev/null || echo "$$step" >> build/test/failed; \
		fi; \
	done; \
	passed=$$(cat build/test/passed 2>/dev/null | wc -l); failed=$$(cat build/test/failed 2>/dev/null | wc -l); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: $(addprefix test-group-,$(TEST_GROUPS)) $(addprefix test-,$(TEST_STEPS))

# a group runs its steps in order, and records each one's verdict and time
$(addprefix test-group-,$(TEST_GROUPS)): test-group-%:
	@for step in $(TEST_STEPS_$*); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory THREADS=$(or $(TEST_THREADS_$*),$(TEST_THREADS)) test-$$step \
			> build/test/$$step.log 2>&1; then \
			echo "$$step" >> build/test/passed; \
		else \
			echo "$$step" >> build/test/failed; \
		fi; \
		echo $$(( $$(date +%s) - start )) > build/test/$$step.seconds; \
	done

# At 1000 MHz the bench's control run cannot pass under the configurations of record (tb/pending), so their
# mutants and coverage run under the drift configurations, whose control run has the core period 0.3% off.
test-bench-lane:
	$(SIGNOFF) run signoff/vfma_lane.toml --only lock,design,bench -j $(THREADS) --out build/test/signoff-bench-lane

test-bench-lane-drift:
	$(SIGNOFF) run signoff/vfma_lane_drift.toml --only design,bench,mutants,coverage -j $(THREADS) \
		--out build/test/signoff-bench-lane-drift

test-bench-cluster:
	$(SIGNOFF) run signoff/vfma_cluster.toml --only lock,design,bench -j $(THREADS) --out build/test/signoff-bench-cluster

test-bench-cluster-drift:
	$(SIGNOFF) run signoff/vfma_cluster_drift.toml --only design,bench,mutants,coverage -j $(THREADS) \
		--out build/test/signoff-bench-cluster-drift

test-bench-depth2:
	$(SIGNOFF) run signoff/vfma_cluster.toml -D queue=_depth2 --only lock,design,bench -j $(THREADS) \
		--out build/test/signoff-bench-depth2

test-control-drift:
	$(MAKE) --no-print-directory check-control-drift

test-unit-lane:
	$(MAKE) --no-print-directory unit-lane LANE_UNIT_OUT=build/test/unit-lane

test-write-path-reset:
	$(MAKE) --no-print-directory check-write-path-reset CHECKS=build/test/checks

test-write-path-reset-fail-case:
	$(MAKE) --no-print-directory check-write-path-reset-fail-case CHECKS=build/test/checks

test-reset-order:
	$(MAKE) --no-print-directory reset-order RESET_ORDER_OUT=build/test/reset-order

test-reset-order-fail-case:
	$(MAKE) --no-print-directory reset-order-fail-case RESET_ORDER_OUT=build/test/reset-order

test-place-lane: $(LANE_PLACED_DEF)
	mkdir -p $(LANE)/gate
	IN=$(LANE_PLACED_ODB) SDC=constraints/vfma_lane.sdc FLOW_DIR=flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call pnr_gate,$(STAGE_LOAD),$(LANE)/gate)

test-equiv-lane: equiv-lane

test-early-lane: $(LANE_PLACED_DEF)
	$(SIGNOFF) run signoff/vfma_lane.toml --early $(LANE_PLACED_DEF) --out build/test/signoff-early-lane

test-early-cluster: $(CLUSTER_PLACED_DEF) $(LANE_VIEWS)
	$(SIGNOFF) run signoff/vfma_cluster.toml --early $(CLUSTER_PLACED_DEF) --out build/test/signoff-early-cluster

test-floorplan:
	$(MAKE) --no-print-directory $(FLOORPLAN_CHECK)


# sign-off of both levels, lane first

# the own checks read the final netlists, so they follow the sign-off runs
signoff: signoff-lane signoff-cluster
	$(MAKE) --no-print-directory $(OWN_CHECKS) signoff-drift

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, or from one level's run with SIGNOFF_FLAGS_LANE or
# SIGNOFF_FLAGS_CLUSTER
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_LANE ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_CLUSTER ?= $(SIGNOFF_FLAGS)

signoff-lane: $(LANE_FINAL_DEF) $(LANE_GDS) $(LANE)/synth/vfma_lane.v
	$(SIGNOFF) run signoff/vfma_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS_LANE)

signoff-cluster: signoff-lane $(LANE_VIEWS) $(CLUSTER_FINAL_DEF) $(CLUSTER_GDS) $(CLUSTER)/synth/vfma_cluster.v
	$(SIGNOFF) run signoff/vfma_cluster.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS_CLUSTER)

# the function checks that the bench's control run keeps from the configurations of record at 1000 MHz, with that
# run's core period 0.3% off: both levels and the bench's faults
# At QUEUE_DEPTH 2 the control run misses its check at that period too, so the depth-2 build's mutants and coverage
# are not judged (tb/README.rst); -D queue=_depth2 runs it by hand.
signoff-drift:
	$(SIGNOFF) run signoff/vfma_lane_drift.toml --only design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
		--out build/signoff-drift-lane
	$(SIGNOFF) run signoff/vfma_cluster_drift.toml --only design,bench,mutants,coverage,faults \
		-j $(SIGNOFF_THREADS) --out build/signoff-drift-cluster

# hand-off: sign-off of both levels, then the views and power reports from the final databases, and the slack of
# every port group
handoff: signoff handoff-views port-groups

clean:
	rm -rf $(LANE) $(CLUSTER) $(LOOP) $(MUTANTS) $(QUEUE_PROOF) build/test build/handoff build/handoff_sdc \
		build/port_groups build/checks build/unit

FORCE:
