# physical flow

.DELETE_ON_ERROR:

THREADS ?= 4
BUILD ?= build
DESIGN ?= design.json
SIGNOFF_CONFIG ?= signoff/mdp.toml
PYTHON ?= python3

OPENROAD = BUILD_DIR=$(BUILD) THREADS=$(THREADS) openroad -exit -no_init -threads $(THREADS)
# A speed grade names its settings file, which flow/settings.tcl reads, and
# every file that the settings source; release 1.0 names none.
GRADE_SETTINGS ?=
GRADE_FILES ?=
export GRADE_SETTINGS
FLOW_COMMON = flow/setup.tcl flow/settings.tcl flow/checks.tcl $(GRADE_FILES)
# the constraints that the stages read, named one by one
SDC ?= constraints/mdp_func.sdc constraints/mdp_shift.sdc constraints/mdp_mbist.sdc constraints/mdp_capture.sdc \
  constraints/mdp_flow.sdc constraints/mdp_core_clk.sdc constraints/mdp_test_clk.sdc constraints/mdp_electrical.sdc
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

# A stage is redone when the hash of its inputs changes. The stamp is rewritten
# only then, so a rebuilt input with the same content stops the chain.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(@D)
	@echo "$(1): log in $(@D)/$(1).log"
	@$(2) > $(@D)/$(1).log 2>&1 || { tail -n 30 $(@D)/$(1).log; exit 1; }
	@grep -hE '^(floorplan|pdn|place|cts|grt|route|eco|finish|timing|ir|SLVT)' $(@D)/$(1).log || true
endef

.PHONY: synth floorplan pdn place cts grt route eco finish gds clock-reports ir signoff flow-ci early check-floorplan check-floorplan-bad check-flow-bad FORCE

synth: $(BUILD)/synth/mdp.v
floorplan: $(BUILD)/floorplan/mdp.odb
pdn: $(BUILD)/pdn/mdp.odb
place: $(BUILD)/place/placed.odb $(BUILD)/place/placed_timing_func.txt $(BUILD)/place/placed_timing_mbist.txt
cts: $(BUILD)/cts/cts.odb $(BUILD)/cts/cts_timing_func.txt $(BUILD)/cts/cts_timing_mbist.txt $(BUILD)/cts/cts_timing_shift.txt \
  $(BUILD)/cts/hold_classes_flow.txt $(BUILD)/cts/hold_classes_func.txt $(BUILD)/cts/hold_classes_shift.txt
grt: $(BUILD)/grt/grt.odb
route: $(BUILD)/route/route.odb
finish: $(BUILD)/finish/final.odb $(BUILD)/finish/final.gds $(BUILD)/finish/mdp.v
gds: $(BUILD)/finish/final.gds

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(DESIGN) $(rtl_files) flow/synth.tcl flow/settings.tcl $(GRADE_FILES) flow/cells_map.v)

$(BUILD)/synth/mdp.v: $(BUILD)/synth/inputs.sha
	$(call run_stage,synth,SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(rtl_files)" yosys -c flow/synth.tcl)

# floorplan
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/mdp.v FORCE
	$(call stamp,$< $(FLOW_COMMON) $(SDC) flow/floorplan.tcl)

$(BUILD)/floorplan/mdp.odb: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

# power grid
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/mdp.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/pdn.tcl)

$(BUILD)/pdn/mdp.odb: $(BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# placement, scan and timing reports
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/mdp.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) $(SDC) flow/place.tcl)

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

$(BUILD)/place/placed_timing_%.txt: $(BUILD)/place/placed.odb flow/report.tcl
	$(call run_stage,report_$*,STAGE_DB=$< MODE=$* $(OPENROAD) flow/report.tcl)

# clock tree, then setup and hold repair
$(BUILD)/cts/inputs.sha: $(BUILD)/place/placed.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) $(SDC) flow/cts.tcl flow/hold.tcl)

# each sign-off mode's hold is repaired on the tree in a session of its own
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
	$(call run_stage,hold_func,MODE=func $(OPENROAD) flow/hold.tcl)
	$(call run_stage,hold_shift,MODE=shift $(OPENROAD) flow/hold.tcl)

$(BUILD)/cts/cts_timing_%.txt: $(BUILD)/cts/cts.odb flow/report.tcl
	$(call run_stage,report_$*,STAGE_DB=$< MODE=$* CLOCK_TREE=1 $(OPENROAD) flow/report.tcl)

# hold endpoints by class on the tree before repair
$(BUILD)/cts/hold_classes_%.txt: $(BUILD)/cts/cts.odb flow/hold_classes.tcl
	$(call run_stage,hold_classes_$*,STAGE_DB=$(BUILD)/cts/tree.odb MODE=$* $(OPENROAD) flow/hold_classes.tcl)
	@grep '^hold_classes' $(@D)/hold_classes_$*.log > $@

# global route, judged before detailed routing
$(BUILD)/grt/inputs.sha: $(BUILD)/cts/cts.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) $(SDC) flow/grt.tcl)

$(BUILD)/grt/grt.odb: $(BUILD)/grt/inputs.sha
	$(call run_stage,grt,$(OPENROAD) flow/grt.tcl)

# detailed route on eight threads, the one long run of the flow
ROUTE_THREADS ?= 8

$(BUILD)/route/inputs.sha: $(BUILD)/grt/grt.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/route.tcl)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha
	$(call run_stage,route,BUILD_DIR=$(BUILD) THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/route.tcl)

# last hold misses on the routed database, by threshold swaps that keep the wiring
eco: $(BUILD)/eco/eco.odb

# a grade may name a script of its own for the hold misses that are left
ECO_HOLD ?=

$(BUILD)/eco/inputs.sha: $(BUILD)/route/route.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) $(SDC) flow/eco.tcl flow/eco_apply.tcl $(ECO_HOLD))

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	$(call run_stage,eco,BUILD_DIR=$(BUILD) THREADS=$(ROUTE_THREADS) ECO_HOLD=$(ECO_HOLD) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco.tcl)
	$(call run_stage,eco_apply,$(OPENROAD) flow/eco_apply.tcl)

# fill, final database, DEF, netlist and parasitics
$(BUILD)/finish/inputs.sha: $(BUILD)/eco/eco.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) $(SDC) flow/finish.tcl)

$(BUILD)/finish/final.odb: $(BUILD)/finish/inputs.sha
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)

$(BUILD)/finish/mdp.v $(BUILD)/finish/final.def $(BUILD)/finish/final.spef: $(BUILD)/finish/final.odb

# The layer map's LEF paths count from the DEF's folder, so the technology
# file is written beside the DEF, or the GDS loses its vias with a warning only.
ASAP7 = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram7_256x32.lef
CELL_GDS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/finish/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(@D)

# the SRAM has no layout in the kit and stays an empty cell
$(BUILD)/finish/final.gds: $(BUILD)/finish/final.odb $(BUILD)/finish/klayout.lyt
	@echo "gds: log in $(@D)/gds.log"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mdp -rd in_def=$(@D)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -n 30 $(@D)/gds.log; rm -f $@; exit 1; }
	@if grep -iE 'warn|\[ERROR\]' $(@D)/gds.log | grep -v -e 'Matches GDS_ALLOW_EMPTY' -e 'DEF UNITS does not match reader DBU' | grep .; then rm -f $@; exit 1; fi

# skew, insertion and clock-pin slew in every mode at every corner, of the
# layout in LAYOUT (release 1.0 unless told)
LAYOUT ?= $(BUILD)/finish
CLOCK_MODES = func mbist shift capture
CLOCK_CORNERS = slow typical fast
clock-reports: $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(LAYOUT)/clock_$(mode)_$(corner).log))

$(LAYOUT)/clock_%.log: $(LAYOUT)/final.odb $(LAYOUT)/final.spef flow/clock_report.tcl
	@STAGE_DB=$< MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/clock_report.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	@mv $@.new $@
	@grep '^clock' $@ | tail -n 1

# static drop at 1.25 times the workload's power, fed at the bumps, with the
# instance power of sign-off's own workload run on the final netlist. The
# SRAMs take the specification's power at their access rate, and the Liberty's
# power gives an upper bound, which is reported and not judged.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
IR_INPUTS = $(LAYOUT)/final.odb $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/activity/activity.tcl flow/ir.tcl flow/ir_map.py \
  flow/settings.tcl $(GRADE_SETTINGS)
ir: $(LAYOUT)/final_ir.txt

$(LAYOUT)/final_ir.txt: $(IR_INPUTS)
	$(call run_stage,ir_liberty,STAGE_DB=$< SRAM_POWER=liberty IR_PREFIX=$(@D)/ir_liberty POWER_TABLE=$(SIGNOFF_OUT)/power/instances.tsv $(OPENROAD) flow/ir.tcl)
	@$(PYTHON) flow/ir_map.py --bound $(@D)/ir_liberty > $(@D)/ir_map_liberty.log || { cat $(@D)/ir_map_liberty.log; exit 1; }
	@grep -E '^(VDD|VSS): worst' $(@D)/ir_map_liberty.log | sed 's/^/upper bound, Liberty SRAM power: /'
	$(call run_stage,ir,STAGE_DB=$< SRAM_POWER=spec IR_PREFIX=$(@D)/ir_spec ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl POWER_TABLE=$(SIGNOFF_OUT)/power/instances.tsv $(OPENROAD) flow/ir.tcl)
	@$(PYTHON) flow/ir_map.py $(@D)/ir_spec > $(@D)/ir_map.log || { grep -E '^(VDD|VSS): worst|^ir_map' $(@D)/ir_map.log; exit 1; }
	@cat $(@D)/ir_map.log $(@D)/ir_map_liberty.log > $@
	@grep -E '^(VDD|VSS): worst|^ir_map' $(@D)/ir_map.log

# whole sign-off from a clean checkout: release 1.0, then its ECO, the 1 GHz
# grade and the derivative with four tagged tables; the command and the
# project's own scripts on the four final netlists and layouts, and the
# hand-off views of the ECO, the grade and the derivative. The patched
# sources are made first. Every step runs, and any failure fails.
SIGNOFF_FLAGS ?=
ECO1_SIGNOFF_OUT = $(BUILD)/signoff/eco1
ECO1_VIEWS = VIEW_SRC=$(BUILD)/eco1/finish SIGNOFF_CONFIG=signoff/mdp_eco1.toml

define own_scripts
	$(PYTHON) scripts/scan_shift_sim.py $(1)/mdp.v || status=1; \
	$(PYTHON) scripts/mbist_sim.py $(2) $(1)/mdp.v || status=1; \
	$(PYTHON) scripts/fourstate_sim.py $(2) $(3) $(1)/mdp.v || status=1; \
	$(PYTHON) scripts/vt_share.py $(1)/final.odb || status=1; \
	$(4) FLOORPLAN_DB=$(1)/final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(4) STAGE_DB=$(1)/final.odb SCAN_EN_LIMIT_PS=$(or $(5),$(SCAN_EN_LIMIT_PS)) $(OPENROAD) flow/scan_en_report.tcl > $(1)/scan_en.log 2>&1 || status=1; \
	grep '^scan_en' $(1)/scan_en.log || status=1;
endef

# The integration notes' scan sequence keeps both clocks stopped this long
# after scan_en changes (section Scan): 1 ns for releases 1.0 to 1.2, 2.5 ns
# for the derivative, whose flow has no setup check from scan_en.
# flow/scan_en_report.tcl checks it on each final layout at SS.
SCAN_EN_LIMIT_PS ?= 1000
SCAN_EN_LIMIT_T4_PS ?= 2500

# the report must fail on a limit below the layout's figure
.PHONY: scan-en-bad
scan-en-bad: $(BUILD)/finish/final.odb
	@if STAGE_DB=$< SCAN_EN_LIMIT_PS=10 $(OPENROAD) flow/scan_en_report.tcl > $(BUILD)/finish/scan_en_bad.log 2>&1; then \
	  echo "scan-en-bad: a limit of 10 ps passed"; exit 1; fi
	@grep -q 'over the limit of 10 ps' $(BUILD)/finish/scan_en_bad.log || { tail -n 5 $(BUILD)/finish/scan_en_bad.log; exit 1; }
	@echo "scan-en-bad: a limit of 10 ps was caught"

.PHONY: signoff-lanes signoff-release10 grade-t4-layouts

# releases 1.0 and 1.1, from the layouts to their own checks and sign-off
signoff-release10:
	@$(MAKE) --no-print-directory -j 1 finish
	@$(MAKE) --no-print-directory -j 1 eco1-finish
	@$(MAKE) --no-print-directory -j 1 views $(ECO1_VIEWS)
	@status=0; \
	$(MAKE) --no-print-directory -j 1 check-eco1-frozen || status=1; \
	$(MAKE) --no-print-directory -j 1 check-views $(ECO1_VIEWS) || status=1; \
	$(MAKE) --no-print-directory -j 1 -k clock-reports || status=1; \
	$(MAKE) --no-print-directory -j 1 -k clock-reports LAYOUT=$(BUILD)/eco1/finish || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/mdp_eco1.toml --out $(ECO1_SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -j 1 ir || status=1; \
	$(MAKE) --no-print-directory -j 1 ir LAYOUT=$(BUILD)/eco1/finish SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) || status=1; \
	$(call own_scripts,$(BUILD)/finish) \
	$(call own_scripts,$(BUILD)/eco1/finish,,--design $(ECO1_DESIGN)) \
	exit $$status

# the grade's and the derivative's layouts and views, one after the other
grade-t4-layouts:
	@$(GRADE_MAKE) -j 1 finish
	@$(GRADE_MAKE) -j 1 views
	@$(T4_MAKE) -j 1 finish
	@$(T4_MAKE) -j 1 views

signoff-lanes: signoff-release10 grade-t4-layouts

# Two lanes run side by side, each one job at a time, since three detailed
# routes at once would need more memory than the machine has. Sign-off runs that record figures
# never overlap: those of the second lane start after both lanes end.
signoff:
	@$(MAKE) --no-print-directory eco1-src t4-src
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-lanes || status=1; \
	$(MAKE) --no-print-directory 1ghz-check-views || status=1; \
	$(MAKE) --no-print-directory 1ghz-floorplan-check-bad || status=1; \
	$(MAKE) --no-print-directory 1ghz-frozen-bad || status=1; \
	$(MAKE) --no-print-directory t4-check-views || status=1; \
	$(MAKE) --no-print-directory t4-outline t4-outline-bad || status=1; \
	$(MAKE) --no-print-directory t4-sources || status=1; \
	$(MAKE) --no-print-directory t4-integration || status=1; \
	$(MAKE) --no-print-directory scan-en-bad || status=1; \
	$(MAKE) --no-print-directory -k clock-reports LAYOUT=$(GRADE)/finish $(GRADE_ENV) || status=1; \
	$(MAKE) --no-print-directory -k clock-reports LAYOUT=$(T4)/finish $(T4_ENV) || status=1; \
	signoff run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(T4_CONFIG) --out $(T4_SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory ir LAYOUT=$(GRADE)/finish SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) $(GRADE_ENV) || status=1; \
	$(T4_MAKE) ir SIGNOFF_OUT=$(T4_SIGNOFF_OUT) || status=1; \
	$(call own_scripts,$(GRADE)/finish,--period-ns 1.0,--design designs/mdp_1ghz.json,GRADE_SETTINGS=flow/1ghz/settings.tcl) \
	$(call own_scripts,$(T4)/finish,,--design $(T4_DESIGN),GRADE_SETTINGS=flow/t4/settings.tcl,$(SCAN_EN_LIMIT_T4_PS)) \
	exit $$status

# checks for every landing
flow-ci: place check-floorplan check-floorplan-bad check-flow-bad early

early: $(BUILD)/place/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

check-floorplan: $(BUILD)/place/placed.odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# the floorplan check must catch a turned macro, a missing macro, a pin on the
# wrong edge, a cell in a keep-out, a cut chain, a grown die and a cell outside
# the core
check-floorplan-bad: $(BUILD)/place/placed.odb
	@FLOORPLAN_DB=$< BAD_DB=$(BUILD)/place/bad.odb $(OPENROAD) tests/cases/floorplan_bad.tcl > $(BUILD)/place/bad.log 2>&1
	@if FLOORPLAN_DB=$(BUILD)/place/bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/place/check_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	@grep '^FAIL' $(BUILD)/place/check_bad.log
	@for expected in 'table 2 banks are R0 and R0' 'port lkp0_valid is on the bottom edge' 'lie in the keep-out' 'does not end at scan_out' 'not the frozen' 'outside the frozen core' 'SDFHx2_ASAP7_75t_L flops are in no chain' \
	  'macros, but mbist_fail has'; do \
	  grep -q "$$expected" $(BUILD)/place/check_bad.log || { echo "check-floorplan-bad: missed '$$expected'"; exit 1; }; done
	@echo "check-floorplan-bad: every planted fault was caught"

# the flow's own checks must stop on an unconstrained endpoint, a name that
# matches nothing, an illegal macro and an open supply pin
check-flow-bad: $(BUILD)/place/placed.odb
	@STAGE_DB=$< $(OPENROAD) tests/cases/flow_bad.tcl > $(BUILD)/place/flow_bad.log 2>&1 || { grep -E '^(CAUGHT|MISSED|check-flow-bad)' $(BUILD)/place/flow_bad.log; exit 1; }
	@grep -E '^(CAUGHT|MISSED|check-flow-bad)' $(BUILD)/place/flow_bad.log

FORCE:

# function checks and the landing run

.PHONY: ci function function-eco1 function-1ghz picture

SIGNOFF_JOBS ?= $(shell nproc)

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# the ECO's patched sources, with the same checks
function-eco1: eco1-src
	signoff run signoff/mdp_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_eco1

# the grade's limits and design file; its RTL and bench are release 1.1's
function-1ghz: eco1-src
	signoff run signoff/mdp_1ghz.toml -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/function_1ghz

ci: function function-eco1 function-1ghz t4-ci flow-ci

# small layout picture for the README: the routed GDS, with M3, M4 and the
# cell outlines shown
PICTURE_GDS ?= $(BUILD)/finish/final.gds
PICTURE ?= runs/layout.png

picture: $(PICTURE_GDS)
	klayout -zz -r scripts/layout_picture.py -rd layout=$(PICTURE_GDS) -rd out=$(PICTURE) -rd layers="30 40 235"

include flow/views.mk
include flow/docs.mk
include flow/eco1.mk
include flow/integration.mk
include flow/1ghz.mk
include flow/t4.mk
