# release 1.3: the routed top of release 1.2 changed in metal only, on its spare cells
# The patches in eco/ apply to a copy of the RTL, bench and model. The copy is synthesized whole, as the reference of
# the equivalence check, and the ECO stage rewires spare cells of the routed top to the patch's function.

ECO := build/vfma_cluster_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(CLUSTER_RTL))
ECO_COPIED := $(CLUSTER_RTL) $(wildcard tb/*.sv tb/*.rst tb/models/*.sv model/*.py)

.PHONY: eco-src synth-eco test-bench-eco

eco-src: $(ECO_SRC)/patched

# the copy is remade only when a patch or a copied file changes in content
$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_COPIED))

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

$(ECO_RTL): $(ECO_SRC)/patched
	@test -f $@

# synthesis of the patched top, by the rules of release 1.2

synth-eco: $(ECO)/synth/vfma_cluster.v

$(ECO)/synth/inputs.sha256: $(ECO_SRC)/patched $(CLUSTER_SYNTH_LIBS) FORCE
	$(call stamp,$@,$(ECO_RTL) constraints/vfma_cluster.sdc tools/synth.tcl $(CLUSTER_SYNTH_LIBS))

$(ECO)/synth/vfma_cluster.v: $(ECO)/synth/inputs.sha256
	$(SYNTH_RUN) -top vfma_cluster -sdc constraints/vfma_cluster.sdc -out $(@D) -threads $(THREADS) \
		-blackbox vfma_lane $(addprefix -lib ,$(CLUSTER_SYNTH_LIBS)) \
		-- $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synth_summary,$(@D))

# the patched bench with its coverage, whose mutants make signoff runs, since CI would take too long with them
test-bench-eco: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/vfma_cluster_eco.toml --only lock,design,bench,coverage -j $(THREADS) \
		--out build/test/signoff-bench-eco

# metal-only ECO on the routed top of release 1.2
# The edit stage moves pins of spare and start cells onto the patch's nets and drops the touched nets' wires. A
# scratch session routes those nets on M2 to M4 while every other net stands as fixed special wiring, and the routes
# are spliced into the edited layout, so that nothing else moves.

.PHONY: edit-eco route-eco final-eco

edit-eco: $(ECO)/edit/edited.def
route-eco: $(ECO)/route/spliced.def
final-eco: $(ECO)/final/vfma_cluster.def $(ECO)/final/vfma_cluster.gds

$(ECO)/edit/edited.def $(ECO)/edit/nets.tcl &: $(CLUSTER)/final/vfma_cluster.odb flow/cluster/eco_patch.tcl \
		flow/cluster/eco_spares.tcl flow/common/platform.tcl
	$(call layout_stage,flow/cluster/eco_spares.tcl,$(ECO)/edit,IN=$< $(CLUSTER_BLOCKS) PATCH=flow/cluster/eco_patch.tcl)

$(ECO)/route/spliced.def: $(ECO)/edit/edited.def $(ECO)/edit/nets.tcl flow/cluster/eco_route.tcl flow/cluster/eco_splice.py
	$(call layout_stage,flow/cluster/eco_route.tcl,$(@D),IN=$< $(CLUSTER_BLOCKS) NETS=$(ECO)/edit/nets.tcl)
	python3 flow/cluster/eco_splice.py --edited $< --routed $(@D)/routed.def --nets $(ECO)/edit/routed.txt \
		--clock $(ECO)/edit/clock.txt --branch eco_branch --out $@

$(ECO)/final/vfma_cluster.odb: $(ECO)/route/spliced.def flow/cluster/eco_finish.tcl flow/common/loadless.tcl \
		flow/common/save.tcl flow/common/clocked_sdc.tcl flow/common/timing_report.tcl
	$(call layout_stage,flow/cluster/eco_finish.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS) $(TREE_CORNERS))

$(ECO)/final/vfma_cluster.def $(ECO)/final/vfma_cluster.v $(ECO)/final/vfma_cluster.spef: $(ECO)/final/vfma_cluster.odb
	@test -f $@

$(ECO)/final/vfma_cluster.gds: $(ECO)/final/vfma_cluster.odb $(LANE)/final/vfma_lane.gds scripts/gds_merge.py
	$(call gds_merge,$(ECO)/final/vfma_cluster.def,$@,$(CELL_LEFS) $(LANE)/views/vfma_lane.lef,$(CELL_GDS) \
		$(LANE)/final/vfma_lane.gds)

# views of the release 1.3 top, one corner a session, with the lane's views of release 1.2
ECO_VIEWS := $(ECO)/views/vfma_cluster.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO)/views/vfma_cluster_$(corner).lib)

.PHONY: views-eco signoff-eco checks-eco pictures-eco check-view-budgets-eco check-power-eco handoff-views-eco \
	port-groups-eco

views-eco: $(ECO_VIEWS)

$(ECO)/views/vfma_cluster_%.lib: $(ECO)/final/vfma_cluster.odb $(LANE)/views/vfma_lane_%.lib $(LANE)/views/vfma_lane.lef \
		flow/cluster/views.tcl
	$(call layout_stage,flow/cluster/views.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS) CORNER=$*,$*)

$(ECO)/views/vfma_cluster.lef: $(ECO)/views/vfma_cluster_SS.lib

$(ECO)/views/vfma_cluster_%.ports.txt $(ECO)/views/vfma_cluster_%.spef: $(ECO)/views/vfma_cluster_%.lib
	@test -f $@

# sign-off of the release 1.3 top
signoff-eco: signoff-lane $(LANE_VIEWS) $(ECO_SRC)/patched $(ECO)/final/vfma_cluster.def $(ECO)/final/vfma_cluster.gds \
		$(ECO)/synth/vfma_cluster.v $(CLUSTER)/final/vfma_cluster.def
	$(SIGNOFF) run signoff/vfma_cluster_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS_CLUSTER)

# the project's own checks on the release 1.3 top, run with its netlist, parasitics, patched RTL and bench
ECO_CHECKS := build/checks_eco
ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) CLUSTER_FINAL_NETLIST=$(ECO)/final/vfma_cluster.v \
	CLUSTER_SPEF=$(ECO)/final/vfma_cluster.spef LOADLESS_CLUSTER_DB=$(ECO)/final/vfma_cluster.odb \
	XPROP_RTL="$(ECO_RTL) tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv" \
	ACTIVITY_BENCH="$(ECO_SRC)/tb/vfma_cluster_bench.sv $(ECO_SRC)/tb/vfma_cluster_tb.sv"
ECO_OWN_CHECKS := check-reset-xprop check-reset-xprop-netlist check-gating-share check-vt-mix check-scan-shift \
	check-power-ratios check-power-ratios-ss check-flat-timing check-loadless

checks-eco: $(ECO_SRC)/patched $(ECO)/final/vfma_cluster.v $(ECO)/final/vfma_cluster.spef $(ECO)/final/vfma_cluster.odb
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $(ECO_OWN_CHECKS)

# pictures of the release 1.3 top, and of the window of the control registers with the spare cells that the ECO took
# and the nets that it routed highlighted, in um: left, bottom, right, top
ECO_PICTURE_AREA := 20 82 60 100

pictures-eco: runs/vfma_cluster_1_3.png runs/vfma_cluster_1_3_window.png

runs/vfma_cluster_1_3.png: $(ECO)/final/vfma_cluster.def $(LANE)/views/vfma_lane.lef scripts/picture.tcl
	$(call picture,$<,$@)

runs/vfma_cluster_1_3_window.png: $(ECO)/final/vfma_cluster.def $(ECO)/edit/edited.def $(LANE)/views/vfma_lane.lef \
		scripts/picture.tcl
	awk '$$1 == "spare" { print $$2 }' $(ECO)/edit/changes.rpt > $(ECO)/final/taken_cells.txt
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< LEFS=$(LANE)/views/vfma_lane.lef PNG=$@ \
		HIGHLIGHT=$(ECO)/final/taken_cells.txt HIGHLIGHT_NETS=$(ECO)/edit/routed.txt AREA="$(ECO_PICTURE_AREA)" \
		openroad -gui -no_init -no_splash \
		scripts/picture.tcl > $(ECO)/final/window_picture.log 2>&1 || { tail -5 $(ECO)/final/window_picture.log; exit 1; }

# hand-off of release 1.3: the ECO top with the lane of release 1.2
HANDOFF_ECO := build/handoff_1_3

$(call signoff_timing_files,vfma_cluster_eco):
	@test -f $@ || { echo "FAIL handoff_sdc: $@ is missing; make signoff writes it"; exit 1; }

$(eval $(call handoff_sdc_rules,$(ECO),vfma_cluster,$(CLUSTER_BLOCKS),$(CLUSTER_BLOCK_VIEWS),vfma_cluster_eco))

check-view-budgets-eco: $(call view_budget_inputs,$(ECO))
	@$(call check_view_budgets,$(ECO),$(ECO_CHECKS)/view_budgets)

check-power-eco: $(ECO_SRC)/patched $(ECO)/final/vfma_cluster.v $(ECO)/final/vfma_cluster.spef
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) check-power-ratios check-power-ratios-ss

HANDOFF_ECO_SOURCES := $(ECO)/final/vfma_cluster.gds $(ECO)/final/vfma_cluster.v $(ECO)/views/vfma_cluster.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO)/views/vfma_cluster_$(corner).lib $(ECO)/views/vfma_cluster_$(corner).spef \
	$(ECO)/views/vfma_cluster_$(corner).ports.txt) $(call handoff_sdc_files,$(ECO),vfma_cluster) \
	$(call HANDOFF_LEVEL_FILES,vfma_lane) $(call handoff_sdc_files,$(LANE),vfma_lane)

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(ECO_VIEWS) $(call handoff_sdc_files,$(ECO),vfma_cluster) $(call signoff_timing_files,vfma_cluster_eco) \
	handoff-views-eco port-groups-eco: | signoff
endif

handoff-views-eco: $(HANDOFF_ECO_SOURCES) check-handoff-sdc-$(notdir $(ECO)) check-view-budgets-eco check-power-eco
	rm -rf $(HANDOFF_ECO)
	mkdir -p $(HANDOFF_ECO)
	cp $(HANDOFF_ECO_SOURCES) $(HANDOFF_ECO)/
	cp $(ECO_CHECKS)/power_ratios/report.txt $(HANDOFF_ECO)/power_TT.txt
	cp $(ECO_CHECKS)/power_ratios_ss/report.txt $(HANDOFF_ECO)/power_SS.txt
	cd $(HANDOFF_ECO) && sha256sum * > SHA256SUMS
	@ls -l $(HANDOFF_ECO)

# every port group of both releases at each corner, each release timed against sign-off's reference register of its
# own layout at that corner, and release 1.3 also against release 1.2's register, which shows the wires' own effect
# apart from a change of register
port-groups-eco: $(ECO)/final/vfma_cluster.spef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC)/vfma_cluster_eco/vfma_cluster_$(corner).sdc)
	$(MAKE) --no-print-directory port-groups \
		PORT_GROUP_CASES="1.2:$(CLUSTER):$(HANDOFF_SDC)/vfma_cluster/vfma_cluster \
		1.3:$(ECO):$(HANDOFF_SDC)/vfma_cluster_eco/vfma_cluster 1.3held:$(ECO):$(HANDOFF_SDC)/vfma_cluster/vfma_cluster"

# the release 1.2 layouts that the ECO starts from, against the checksums of their run of record
RELEASE_1_2_RECORD := runs/release_1_2.rst
release_1_2_sums = grep -E '^   [0-9a-f]{64}  build/' $(RELEASE_1_2_RECORD) | sed 's/^   //'

.PHONY: check-release-1-2 check-release-1-2-fails

check-release-1-2: $(LANE)/final/vfma_lane.def $(CLUSTER)/final/vfma_cluster.def
	@test $$($(release_1_2_sums) | wc -l) -eq 2 || { echo "FAIL release_1_2: no two checksums in $(RELEASE_1_2_RECORD)"; exit 1; }
	@$(release_1_2_sums) | sha256sum --check --strict && echo "PASS release_1_2: both final DEF files are those of the run of record"

# on a bad input: the release 1.3 top in place of release 1.2's
check-release-1-2-fails: $(ECO)/final/vfma_cluster.def
	@if $(release_1_2_sums) | sed 's|$(CLUSTER)/final|$(ECO)/final|' | sha256sum --check --strict; then \
		echo "FAIL release_1_2: the release 1.3 top passed as release 1.2's"; exit 1; fi
	@echo "PASS release_1_2: the release 1.3 top fails the comparison, as it must"
