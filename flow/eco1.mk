# release 1.1: the table-disable change as a functional ECO on the routed
# database of release 1.0

ECO1 = $(BUILD)/eco1
ECO1_DESIGN = designs/mdp_eco1.json
ECO1_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
# the ECO's detailed route thread count is pinned like ROUTE_THREADS, since
# the router's result depends on it
ECO1_ROUTE_THREADS ?= 12
eco1_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))

.PHONY: eco1-src eco1-synth eco1-patch eco1-proof eco1 eco1-timing eco1-finish eco1-gds

eco1-src: $(ECO1)/src/applied
eco1-synth: $(ECO1)/synth/mdp.v
eco1-patch: $(ECO1)/patch/patched.odb
eco1-proof: $(ECO1)/proof/passed
eco1: $(ECO1)/route/routed.odb $(ECO1)/route/changes.txt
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
	$(call stamp,$(ECO1_DESIGN) $(eco1_files) flow/synth.tcl flow/settings.tcl flow/cells_map.v)

$(ECO1)/synth/mdp.v: $(ECO1)/synth/inputs.sha
	$(call run_stage,synth,SYNTH_DIR=$(ECO1)/synth RTL_FILES="$(eco1_files)" yosys -c flow/synth.tcl)
	@grep -h '^SLVT' $(ECO1)/synth/synth.log

# the patch: the masks inserted at release 1.0's register and macro pins,
# placed around the locked start and routed globally
$(ECO1)/patch/inputs.sha: $(BUILD)/finish/final.odb FORCE
	$(call stamp,$(BUILD)/finish/final.odb $(BUILD)/finish/final.spef $(FLOW_COMMON) constraints/mdp_func.sdc constraints/mdp_core_clk.sdc constraints/mdp_electrical.sdc flow/eco1_touch.tcl flow/eco1_patch.tcl)

$(ECO1)/patch/patched.odb: $(ECO1)/patch/inputs.sha
	$(call run_stage,patch,ECO_DIR=$(ECO1)/patch ECO_START=$(BUILD)/finish/final.odb ECO_START_SPEF=$(BUILD)/finish/final.spef \
	  $(OPENROAD) flow/eco1_patch.tcl)

# the placed patch proved equal to the resynthesized patched RTL before routing
$(ECO1)/proof/inputs.sha: $(ECO1)/patch/patched.odb $(ECO1)/synth/mdp.v FORCE
	$(call stamp,$(ECO1)/patch/patched.odb $(ECO1)/synth/mdp.v $(eco1_files) signoff/mdp_eco1.toml)

$(ECO1)/proof/passed: $(ECO1)/proof/inputs.sha
	@rm -f $@
	signoff run signoff/mdp_eco1.toml --only equiv,rtl -D layout=patch/patched --out $(ECO1)/proof/signoff -j 4
	@touch $@

# one detailed route in the router's incremental mode: the nets without a
# wire are routed, and the others keep release 1.0's wires unless a marker
# lies near them; then what changed against release 1.0 is counted
$(ECO1)/route/inputs.sha: $(ECO1)/proof/passed $(ECO1)/patch/patched.odb FORCE
	$(call stamp,$(ECO1)/patch/patched.odb $(ECO1)/proof/inputs.sha $(FLOW_COMMON) flow/eco1_route.py flow/eco1_wires.py flow/eco1_access_pins.txt flow/eco1_count.py)

$(ECO1)/route/routed.odb: $(ECO1)/route/inputs.sha
	$(call run_stage,eco1,ECO_DIR=$(ECO1) BUILD_DIR=$(BUILD) THREADS=$(ECO1_ROUTE_THREADS) openroad -python -no_init flow/eco1_route.py)

$(ECO1)/route/changes.txt: $(ECO1)/route/routed.odb
	$(call run_stage,count,ECO_DIR=$(ECO1) START_ODB=$(BUILD)/finish/final.odb openroad -python -no_init flow/eco1_count.py)

# threshold swaps for the last timing misses, on extracted parasitics
$(ECO1)/timing/inputs.sha: $(ECO1)/route/routed.odb $(ECO1)/route/changes.txt FORCE
	$(call stamp,$< $(FLOW_COMMON) constraints/mdp_flow.sdc constraints/mdp_core_clk.sdc constraints/mdp_electrical.sdc flow/eco1_slew.tcl flow/eco1_timing.tcl)

$(ECO1)/timing/swaps.txt: $(ECO1)/timing/inputs.sha
	$(call run_stage,timing,ECO_DIR=$(ECO1) $(OPENROAD) flow/eco1_timing.tcl)

# fill, final database, netlist and parasitics
$(ECO1)/finish/inputs.sha: $(ECO1)/route/routed.odb $(ECO1)/timing/swaps.txt FORCE
	$(call stamp,$< $(ECO1)/timing/swaps.txt $(ECO1)/timing/routed.spef $(FLOW_COMMON) constraints/mdp_flow.sdc flow/eco1_slew.tcl flow/eco1_touch.tcl flow/eco1_finish.tcl)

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
	$(PYTHON) flow/eco1_frozen.py --start build/finish/final.odb --added $(ECO1)/patch/cells_added.txt \
	  --removed $(ECO1)/patch/cells_removed.txt --resized $(ECO1)/finish/cells_resized.txt --out signoff/mdp_eco1.frozen.toml

# the committed exceptions must be those of the ECO just built
check-eco1-frozen: $(ECO1)/finish/final.odb
	@$(PYTHON) flow/eco1_frozen.py --start build/finish/final.odb --added $(ECO1)/patch/cells_added.txt \
	  --removed $(ECO1)/patch/cells_removed.txt --resized $(ECO1)/finish/cells_resized.txt --out $(ECO1)/route/frozen.toml > /dev/null
	@cmp -s $(ECO1)/route/frozen.toml signoff/mdp_eco1.frozen.toml || \
	  { echo "check-eco1-frozen: signoff/mdp_eco1.frozen.toml differs from the ECO just built (make eco1-frozen)"; exit 1; }
	@echo "check-eco1-frozen: the committed exceptions are the ECO's"
