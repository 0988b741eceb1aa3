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

# the patched bench, with its coverage and mutants
test-bench-eco: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/vfma_cluster_eco.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
		--out build/test/signoff-bench-eco
