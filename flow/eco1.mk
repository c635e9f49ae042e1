# release 1.1: the table-disable change as a functional ECO on the routed
# database of release 1.0

ECO1 = $(BUILD)/eco1
ECO1_DESIGN = designs/mdp_eco1.json
ECO1_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
# the ECO's detailed route reroutes about 18,000 nets; its thread count is
# pinned like ROUTE_THREADS, since the router's result depends on it
ECO1_ROUTE_THREADS ?= 12
eco1_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))
ECO1_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group))) $(ASAP7)/lib/NLDM/fakeram7_256x32.lib

.PHONY: eco1-src eco1-synth eco1-patch eco1 eco1-timing eco1-finish eco1-gds

eco1-src: $(ECO1)/src/applied
eco1-synth: $(ECO1)/synth/mdp.v
eco1-patch: $(ECO1)/patch/patch.json
eco1: $(ECO1)/route/routed.odb
eco1-timing: $(ECO1)/timing/swaps.txt
eco1-finish: $(ECO1)/finish/final.odb $(ECO1)/finish/final.gds

# patched copies of the release 1.0 sources
$(ECO1)/src/inputs.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv)) $(ECO1_PATCHES))

$(ECO1)/src/applied: $(ECO1)/src/inputs.sha
	@rm -rf $(ECO1)/src/rtl $(ECO1)/src/model $(ECO1)/src/tb
	@cp -r rtl model tb $(ECO1)/src/
	@for patch in $(ECO1_PATCHES); do if [ -s $$patch ]; then patch -s -p1 -d $(ECO1)/src < $$patch || exit 1; fi; done
	@echo "eco1: $(ECO1_PATCHES) applied in $(ECO1)/src"
	@touch $@

# the patched RTL, synthesized as release 1.0 was
$(ECO1)/synth/inputs.sha: $(ECO1)/src/applied FORCE
	$(call stamp,$(ECO1_DESIGN) $(eco1_files) flow/synth.tcl flow/cells_map.v)

$(ECO1)/synth/mdp.v: $(ECO1)/synth/inputs.sha
	$(call run_stage,synth,SYNTH_DIR=$(ECO1)/synth RTL_FILES="$(eco1_files)" yosys -c flow/synth.tcl)
	@grep -h '^SLVT' $(ECO1)/synth/synth.log

# the patch: changed logic found by simulation against the release 1.0 netlist
$(ECO1)/patch/inputs.sha: $(ECO1)/synth/mdp.v $(BUILD)/finish/mdp.v FORCE
	$(call stamp,$(ECO1)/synth/mdp.v $(BUILD)/finish/mdp.v flow/eco_patch.py flow/eco1.mk)

$(ECO1)/patch/patch.json: $(ECO1)/patch/inputs.sha
	@mkdir -p $(@D)
	@$(PYTHON) flow/eco_patch.py --exact --old $(BUILD)/finish/mdp.v --new $(ECO1)/synth/mdp.v \
	  --liberty $(ECO1_LIBS) --out $@ > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; rm -f $@; exit 1; }
	@cat $(@D)/patch.log

# the patch on the routed database, placed around the locked start and
# routed incrementally
$(ECO1)/route/inputs.sha: $(ECO1)/patch/patch.json $(BUILD)/finish/final.odb FORCE
	$(call stamp,$(ECO1)/patch/patch.json $(BUILD)/finish/final.odb $(BUILD)/finish/final.spef $(FLOW_COMMON) constraints/mdp_func.sdc constraints/mdp_core_clk.sdc constraints/mdp_electrical.sdc flow/eco1.tcl)

$(ECO1)/route/routed.odb: $(ECO1)/route/inputs.sha
	$(call run_stage,eco1,ECO_DIR=$(ECO1)/route ECO_LOG=$(ECO1)/route/eco1.log ECO_PATCH=$(ECO1)/patch/patch.tcl.txt ECO_START=$(BUILD)/finish/final.odb ECO_START_SPEF=$(BUILD)/finish/final.spef \
	  BUILD_DIR=$(BUILD) THREADS=$(ECO1_ROUTE_THREADS) openroad -exit -no_init -threads $(ECO1_ROUTE_THREADS) flow/eco1.tcl)

# threshold swaps for the last timing misses, on extracted parasitics
$(ECO1)/timing/inputs.sha: $(ECO1)/route/routed.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) constraints/mdp_flow.sdc constraints/mdp_core_clk.sdc constraints/mdp_electrical.sdc flow/eco1_slew.tcl flow/eco1_timing.tcl)

$(ECO1)/timing/swaps.txt: $(ECO1)/timing/inputs.sha
	$(call run_stage,timing,ECO_DIR=$(ECO1) $(OPENROAD) flow/eco1_timing.tcl)

# fill, final database, netlist and parasitics
$(ECO1)/finish/inputs.sha: $(ECO1)/route/routed.odb $(ECO1)/timing/swaps.txt FORCE
	$(call stamp,$< $(ECO1)/timing/swaps.txt $(ECO1)/timing/routed.spef $(FLOW_COMMON) constraints/mdp_flow.sdc flow/eco1_slew.tcl flow/eco1_finish.tcl)

$(ECO1)/finish/final.odb: $(ECO1)/finish/inputs.sha
	$(call run_stage,finish,ECO_DIR=$(ECO1) $(OPENROAD) flow/eco1_finish.tcl)

$(ECO1)/finish/mdp.v $(ECO1)/finish/final.def $(ECO1)/finish/final.spef: $(ECO1)/finish/final.odb

$(ECO1)/finish/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(@D)

$(ECO1)/finish/final.gds: $(ECO1)/finish/final.odb $(ECO1)/finish/klayout.lyt
	@echo "gds: log in $(@D)/gds.log"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mdp -rd in_def=$(@D)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -n 30 $(@D)/gds.log; rm -f $@; exit 1; }
	@if grep -iE 'warn|\[ERROR\]' $(@D)/gds.log | grep -v -e 'Matches GDS_ALLOW_EMPTY' -e 'DEF UNITS does not match reader DBU' | grep .; then rm -f $@; exit 1; fi

# the ECO configuration's [frozen] exceptions, from the ECO's own lists
.PHONY: eco1-frozen check-eco1-frozen
eco1-frozen: $(ECO1)/finish/final.odb
	$(PYTHON) flow/eco1_frozen.py --start build/finish/final.odb --added $(ECO1)/route/cells_added.txt \
	  --removed $(ECO1)/route/cells_removed.txt --resized $(ECO1)/finish/cells_resized.txt --out signoff/mdp_eco1.frozen.toml

# the committed exceptions must be those of the ECO just built
check-eco1-frozen: $(ECO1)/finish/final.odb
	@$(PYTHON) flow/eco1_frozen.py --start build/finish/final.odb --added $(ECO1)/route/cells_added.txt \
	  --removed $(ECO1)/route/cells_removed.txt --resized $(ECO1)/finish/cells_resized.txt --out $(ECO1)/route/frozen.toml > /dev/null
	@cmp -s $(ECO1)/route/frozen.toml signoff/mdp_eco1.frozen.toml || \
	  { echo "check-eco1-frozen: signoff/mdp_eco1.frozen.toml differs from the ECO just built (make eco1-frozen)"; exit 1; }
	@echo "check-eco1-frozen: the committed exceptions are the ECO's"
