SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version)

# synthesis
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# figures of a synthesis: cells, registers, slack and the share of each threshold voltage
# $(call synth_summary,DIR)
synth_summary = awk '/^(cells|registers|worst slack)/' $(1)/results.txt; \
	awk '$$3 ~ /_ASAP7_75t_/ { n = $$1; if ($$3 ~ /_SL$$/) s += n; else if ($$3 ~ /_L$$/) l += n; else r += n } \
	END { t = s + l + r; printf "LVT %.1f%%, SLVT %.1f%%, RVT %.1f%% of %d cells\n", 100*l/t, 100*s/t, 100*r/t, t }' $(1)/cells.txt

# synthesis's estimate of the layout, whose latest path gives the slack that the loop alone is judged by
# $(call synth_estimate,DIR)
synth_estimate = awk '/^Path from/ { paths++ } paths == 1' $(1)/estimate.txt

# router, and its own options for the layout scripts' repair steps
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_OPTIONS := tools/pnr_options.tcl

# A saved stage fails on a constraint that matches nothing, an illegal placement, a supply pin off the grid, or an
# unclocked or untimed endpoint. LOAD_SCRIPT reads the stage with its constraints.
# $(call pnr_gate,LOAD_SCRIPT,FOLDER), after the variables that the load script reads
pnr_gate = PNR_LOAD=$(1) $(PNR) -no_init -no_splash -threads $(THREADS) --no-guess \
	--run-record $(2)/gate.json -log $(2)/gate.log -exit tools/pnr_gate.tcl

# simulator
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)
SIM_NETLIST_FLAGS = -nospecify

# equivalence of a netlist against the RTL, scan held off
# $(call equivalence,TOP,NETLIST,FOLDER,CLOCKS,SOURCES)
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		-o $(3)/in/ref.v --findings $(3)/in/ref.found $(5) > $(3)/ref.log 2>&1
	tclsh tools/drop_ports.tcl $(2) $(3)/in/net.v scan_out
	cp -r build/$(1)/synth/stages $(3)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(4)|' -e 's|@THREADS@|$(THREADS)|' \
		-e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/equiv.yaml > $(3)/job.yaml
	cd "$$(realpath $(3))" && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
		grep -h 'Verdict' equiv.log; exit $$status
endef

# equivalence of the netlist of a patched copy against the unchanged RTL, from a reset that every gate lets through
# $(call reset_equivalence,TOP,SYNTH_FOLDER,FOLDER,CLOCKS,SOURCES)
EQUIV_BUDGET ?= 1800
define reset_equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) \
		-o $(3)/in/ref.v --findings $(3)/in/ref.found $(5) > $(3)/ref.log 2>&1
	cp $(2)/$(1).v $(3)/in/net.v
	cp -r $(2)/stages $(3)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(4)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
		-e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/equiv_reset.yaml > $(3)/job.yaml
	cd "$$(realpath $(3))" && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
		grep -h 'Verdict' equiv.log | tail -1; exit $$status
endef
