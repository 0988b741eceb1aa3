# release 1.1: the top of release 1.0 changed by ECO
# The patches in eco/ apply to a copy of the RTL, bench and model. The copy is synthesized as a whole top, and the
# ECO stage brings the changed registers' fan-in cones into the routed top of release 1.0.

ECO := build/vfma_cluster_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(CLUSTER_RTL))
ECO_COPIED := $(CLUSTER_RTL) $(wildcard tb/*.sv tb/*.rst tb/models/*.sv model/*.py)

.PHONY: eco-src synth-eco eco-cluster final-eco signoff-eco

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
