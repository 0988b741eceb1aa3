# release 1.1: the top of release 1.0 changed by ECO
# The patches in eco/ apply to a copy of the RTL, bench and model. The copy is synthesized as a whole top, and the
# ECO stage brings the changed registers' fan-in cones into the routed top of release 1.0.

ECO := build/vfma_cluster_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(CLUSTER_RTL))
ECO_COPIED := $(CLUSTER_RTL) $(wildcard tb/*.sv tb/*.rst tb/models/*.sv model/*.py)

.PHONY: eco-src synth-eco eco-cluster final-eco views-eco signoff-eco checks-eco pictures-eco

eco-src: $(ECO_SRC)/patched

# The copy is remade only when a patch or a copied file changes in content.
$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_COPIED))

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

$(ECO_RTL): $(ECO_SRC)/patched
	@test -f $@

# synthesis of the patched top, by the rules of release 1.0

synth-eco: $(ECO)/synth/vfma_cluster.v

$(ECO)/synth/inputs.sha256: $(ECO_SRC)/patched $(CLUSTER_SYNTH_LIBS) FORCE
	$(call stamp,$@,$(ECO_RTL) constraints/vfma_cluster.sdc tools/synth.tcl $(CLUSTER_SYNTH_LIBS))

$(ECO)/synth/vfma_cluster.v: $(ECO)/synth/inputs.sha256
	$(SYNTH_RUN) -top vfma_cluster -sdc constraints/vfma_cluster.sdc -out $(@D) -threads $(THREADS) \
		-blackbox vfma_lane $(addprefix -lib ,$(CLUSTER_SYNTH_LIBS)) \
		-- $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synth_summary,$(@D))

# ECO on the routed top of release 1.0

LEF_PLATFORM := $(PLATFORM_DIR)/lef
ECO_LEFS := $(foreach vt,L SL R,$(LEF_PLATFORM)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LEF_PLATFORM)/fakeregfile_64x64.lef \
	$(LANE)/views/vfma_lane.lef

# The patch adds a case to the read multiplexer, whose only register is read_data, and adds the counter and its
# clock gate, which the cone script finds as new registers.
ECO_CHANGED_REGISTERS := u_control_registers.read_data[*

# the control registers with a margin of a few rows, in um: left, bottom, right, top
ECO_WINDOW := 24 84 52 101

# Logic of release 1.0 is reused where its driver lies within this many um of the window's centre.
ECO_REACH := 30
ECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

eco-cluster: $(ECO)/eco/vfma_cluster.odb
final-eco: $(ECO)/final/vfma_cluster.def $(ECO)/final/vfma_cluster.gds

$(ECO)/eco/patch.tcl: $(CLUSTER)/synth/vfma_cluster.v $(ECO)/synth/vfma_cluster.v $(CLUSTER)/final/vfma_cluster.v \
		$(CLUSTER)/final/vfma_cluster.def flow/cluster/eco_cones.py
	@mkdir -p $(@D)
	python3 flow/cluster/eco_cones.py --before $(CLUSTER)/synth/vfma_cluster.v --after $(ECO)/synth/vfma_cluster.v \
		--layout $(CLUSTER)/final/vfma_cluster.v --placement $(CLUSTER)/final/vfma_cluster.def \
		--window "$(ECO_WINDOW)" --reach $(ECO_REACH) $(addprefix --liberty ,$(ECO_LIBERTY)) $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --changed ,'$(ECO_CHANGED_REGISTERS)') --out $@

$(ECO)/eco/vfma_cluster.odb: $(CLUSTER)/final/vfma_cluster.odb $(ECO)/eco/patch.tcl flow/cluster/eco.tcl \
		$(ROUTE_COMMON)
	$(call layout_stage,flow/cluster/eco.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS) $(TREE_CORNERS) \
		PATCH=$(ECO)/eco/patch.tcl ECO_WINDOW="$(ECO_WINDOW)")

$(ECO)/final/vfma_cluster.odb: $(ECO)/eco/vfma_cluster.odb flow/common/finish.tcl $(ROUTE_COMMON)
	$(call layout_stage,flow/common/finish.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS) $(TREE_CORNERS))

$(ECO)/final/vfma_cluster.gds: $(ECO)/final/vfma_cluster.odb $(LANE)/final/vfma_lane.gds scripts/gds_merge.py
	$(call gds_merge,$(ECO)/final/vfma_cluster.def,$@,$(CELL_LEFS) $(LANE)/views/vfma_lane.lef,$(CELL_GDS) \
		$(LANE)/final/vfma_lane.gds)

# every stage writes its DEF, netlist and parasitics beside its database
$(ECO)/eco/vfma_cluster.def $(ECO)/eco/vfma_cluster.v: $(ECO)/eco/vfma_cluster.odb
	@test -f $@
$(ECO)/final/vfma_cluster.def $(ECO)/final/vfma_cluster.v $(ECO)/final/vfma_cluster.spef: $(ECO)/final/vfma_cluster.odb
	@test -f $@

# views of the release 1.1 top, one corner a session, with the lane's views of release 1.0
ECO_VIEWS := $(ECO)/views/vfma_cluster.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO)/views/vfma_cluster_$(corner).lib)

views-eco: $(ECO_VIEWS)

$(ECO)/views/vfma_cluster_%.lib: $(ECO)/final/vfma_cluster.odb $(LANE)/views/vfma_lane_%.lib $(LANE)/views/vfma_lane.lef \
		flow/cluster/views.tcl
	$(call layout_stage,flow/cluster/views.tcl,$(@D),IN=$< SDC=$(CLUSTER_SDC) $(CLUSTER_BLOCKS) CORNER=$*,$*)

$(ECO)/views/vfma_cluster.lef: $(ECO)/views/vfma_cluster_SS.lib

$(ECO)/views/vfma_cluster_%.ports.txt $(ECO)/views/vfma_cluster_%.spef: $(ECO)/views/vfma_cluster_%.lib
	@test -f $@

# sign-off of the release 1.1 top, and the project's own checks on its final netlist
signoff-eco: signoff-lane $(LANE_VIEWS) $(ECO_SRC)/patched $(ECO)/final/vfma_cluster.def $(ECO)/final/vfma_cluster.gds \
		$(ECO)/synth/vfma_cluster.v
	$(SIGNOFF) run signoff/vfma_cluster_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS_CLUSTER)

ECO_CHECKS := build/checks_eco
ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) CLUSTER_FINAL_NETLIST=$(ECO)/final/vfma_cluster.v \
	CLUSTER_SPEF=$(ECO)/final/vfma_cluster.spef \
	XPROP_RTL="$(ECO_RTL) tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv" \
	ACTIVITY_BENCH="$(ECO_SRC)/tb/vfma_cluster_bench.sv $(ECO_SRC)/tb/vfma_cluster_tb.sv"
ECO_OWN_CHECKS := check-reset-xprop check-reset-xprop-netlist check-gating-share check-vt-mix check-scan-shift \
	check-power-ratios check-power-ratios-ss check-flat-timing

checks-eco: $(ECO_SRC)/patched $(ECO)/final/vfma_cluster.v $(ECO)/final/vfma_cluster.spef
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $(ECO_OWN_CHECKS)

# pictures of the release 1.1 top, and of the window with the cells that the ECO added highlighted, with a margin of
# a few um
ECO_PICTURE_AREA := 20 80 56 105

pictures-eco: runs/vfma_cluster_eco.png runs/vfma_cluster_eco_window.png

runs/vfma_cluster_eco.png: $(ECO)/final/vfma_cluster.def $(LANE)/views/vfma_lane.lef scripts/picture.tcl
	$(call picture,$<,$@)

runs/vfma_cluster_eco_window.png: $(ECO)/final/vfma_cluster.def $(ECO)/eco/vfma_cluster.odb $(LANE)/views/vfma_lane.lef \
		scripts/picture.tcl
	awk '$$1 == "added" { print $$2 }' $(ECO)/eco/changes.rpt > $(ECO)/final/added_cells.txt
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< LEFS=$(LANE)/views/vfma_lane.lef PNG=$@ \
		HIGHLIGHT=$(ECO)/final/added_cells.txt AREA="$(ECO_PICTURE_AREA)" openroad -gui -no_init -no_splash \
		scripts/picture.tcl > $(ECO)/final/window_picture.log 2>&1 || { tail -5 $(ECO)/final/window_picture.log; exit 1; }

# hand-off of release 1.1: the ECO top with the lane of release 1.0
HANDOFF_ECO := build/handoff_1_1

$(eval $(call handoff_sdc_rules,$(ECO),vfma_cluster,$(CLUSTER_BLOCKS),$(CLUSTER_BLOCK_VIEWS)))

.PHONY: check-view-budgets-eco check-power-eco handoff-views-eco

check-view-budgets-eco: $(call view_budget_inputs,$(ECO))
	@$(call check_view_budgets,$(ECO),$(ECO_CHECKS)/view_budgets)

check-power-eco: $(ECO_SRC)/patched $(ECO)/final/vfma_cluster.v $(ECO)/final/vfma_cluster.spef
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) check-power-ratios check-power-ratios-ss

HANDOFF_ECO_SOURCES := $(ECO)/final/vfma_cluster.gds $(ECO)/final/vfma_cluster.v $(ECO)/views/vfma_cluster.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO)/views/vfma_cluster_$(corner).lib $(ECO)/views/vfma_cluster_$(corner).spef \
	$(ECO)/views/vfma_cluster_$(corner).ports.txt) $(call handoff_sdc_files,$(ECO),vfma_cluster) \
	$(call HANDOFF_LEVEL_FILES,vfma_lane) $(call handoff_sdc_files,$(LANE),vfma_lane)

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(ECO_VIEWS) $(call handoff_sdc_files,$(ECO),vfma_cluster) handoff-views-eco: | signoff
endif

handoff-views-eco: $(HANDOFF_ECO_SOURCES) check-handoff-sdc-$(notdir $(ECO)) check-view-budgets-eco check-power-eco
	rm -rf $(HANDOFF_ECO)
	mkdir -p $(HANDOFF_ECO)
	cp $(HANDOFF_ECO_SOURCES) $(HANDOFF_ECO)/
	cp $(ECO_CHECKS)/power_ratios/report.txt $(HANDOFF_ECO)/power_TT.txt
	cp $(ECO_CHECKS)/power_ratios_ss/report.txt $(HANDOFF_ECO)/power_SS.txt
	cd $(HANDOFF_ECO) && sha256sum * > SHA256SUMS
	@ls -l $(HANDOFF_ECO)

# port groups' slack before and after the ECO, one corner a session
# Each layout is timed with the committed constraints, whose reference register is chosen again on each layout, and
# with the self-contained constraints of release 1.0, which hold that release's reference register, so that the
# ECO's own effect on the port paths shows. Both with the boundary's driving cells and with an ideal edge.
ECO_PORTS := build/eco_ports
ECO_PORT_CASES := 1.0:$(CLUSTER):constraints/vfma_cluster.sdc 1.1:$(ECO):constraints/vfma_cluster.sdc \
	1.0-held:$(CLUSTER):$(HANDOFF_SDC)/vfma_cluster/vfma_cluster.sdc 1.1-held:$(ECO):$(HANDOFF_SDC)/vfma_cluster/vfma_cluster.sdc

.PHONY: eco-port-groups

eco-port-groups: $(CLUSTER)/final/vfma_cluster.spef $(ECO)/final/vfma_cluster.spef \
		$(HANDOFF_SDC)/vfma_cluster/vfma_cluster.sdc scripts/port_groups.tcl
	@rm -rf $(ECO_PORTS) && mkdir -p $(ECO_PORTS)
	@for case in $(ECO_PORT_CASES); do \
		name=$${case%%:*}; rest=$${case#*:}; level=$${rest%%:*}; sdc=$${rest#*:}; \
		for edge in 0 1; do \
			for corner in $(HANDOFF_CORNERS); do \
				out=$(ECO_PORTS)/$$name-$$edge-$$corner.txt; \
				FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) $(CLUSTER_BLOCKS) IN=$$level/final/vfma_cluster.odb \
					SPEF=$$level/final/vfma_cluster.spef SDC=$$sdc CORNER=$$corner IDEAL_EDGE=$$edge OUT=$$out \
					$(PNR_RUN) scripts/port_groups.tcl > $$out.log 2>&1 & \
			done; \
		done; \
		wait; \
	done
	@for file in $(ECO_PORTS)/*.txt; do test -s $$file || { echo "FAIL port_groups: no figures in $$file"; \
		tail -3 $$file.log; exit 1; }; done
	@echo "release, edge, corner, then setup and hold slack in ps of operand, result, control request, control response"
	@for file in $(ECO_PORTS)/*.txt; do \
		echo "$$(basename $$file .txt) $$(awk '{ printf "%s %s  ", $$2, $$3 }' $$file)"; \
	done | sort -t- -k2,2 -k3,3 | tee $(ECO_PORTS)/table.txt
