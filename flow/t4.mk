# release 1.3: the derivative with four tagged tables, a new implementation
# of release 1.1's function at 900 MHz in an outline of its own. Its sources
# are release 1.1's patched copies with the derivative's patches on top; its
# stages are release 1.0's, run in build/t4 with the derivative's design file
# and settings. The stamps of releases 1.0 to 1.2 name none of these files.

T4 = $(BUILD)/t4
T4_CONFIG = signoff/mdp_t4.toml
T4_DESIGN = designs/mdp_t4.json
T4_PATCHES = t4/rtl.patch t4/tb.patch
T4_SIGNOFF_OUT = $(BUILD)/signoff/t4
# the settings, and the delivered abstract whose pin shapes the floorplan takes
T4_SETTINGS_FILES = flow/t4/settings.tcl views/t4/mdp.lef
T4_SDC_FILES = constraints/t4/mdp_func.sdc constraints/t4/mdp_shift.sdc constraints/t4/mdp_mbist.sdc \
  constraints/t4/mdp_capture.sdc constraints/t4/mdp_flow.sdc
T4_ENV = GRADE_SETTINGS=flow/t4/settings.tcl GRADE_FILES="$(T4_SETTINGS_FILES)" SDC="$(SDC) $(T4_SDC_FILES)" \
  SIGNOFF_CONFIG=$(T4_CONFIG)
T4_MAKE = $(MAKE) --no-print-directory BUILD=$(T4) DESIGN=$(T4_DESIGN) $(T4_ENV)
T4_OPENROAD = BUILD_DIR=$(T4) THREADS=$(THREADS) GRADE_SETTINGS=flow/t4/settings.tcl openroad -exit -no_init -threads $(THREADS)

.PHONY: t4-src t4-synth t4-outline t4-sources t4-floorplan t4-pdn t4-place t4-cts t4-grt t4-route t4-eco t4-finish \
  t4-classes t4-views t4-check-views t4-function t4-ci t4-integration t4

# release 1.1's sources (release 1.0's with the ECO's patches), then the
# derivative's patches, in copies
t4-src: $(T4)/src/applied

$(T4)/src/inputs.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv)) $(ECO1_PATCHES) $(T4_PATCHES))

$(T4)/src/applied: $(T4)/src/inputs.sha
	@rm -rf $(T4)/src/rtl $(T4)/src/model $(T4)/src/tb
	@cp -r rtl model tb $(T4)/src/
	@for patch in $(ECO1_PATCHES) $(T4_PATCHES); do if [ -s $$patch ]; then patch -s -p1 -d $(T4)/src < $$patch || exit 1; fi; done
	@echo "t4: $(ECO1_PATCHES) $(T4_PATCHES) applied in $(T4)/src"
	@touch $@

t4-synth: t4-src
	@$(T4_MAKE) synth

t4-floorplan t4-pdn t4-place t4-cts t4-grt t4-route t4-eco t4-finish: t4-synth
	@$(T4_MAKE) $(patsubst t4-%,%,$@)

# the frozen core must be the one that the floorplan derives from the
# synthesized area with scan
t4-outline: t4-floorplan
	@derived=$$(sed -n 's/^floorplan: outline derived from the netlist, core \([0-9.]*\) x \([0-9.]*\) um$$/\1 \2/p' $(T4)/floorplan/floorplan.log); \
	frozen=$$(sed -n 's/^set core_outline {\([0-9.]*\) \([0-9.]*\) \([0-9.]*\) \([0-9.]*\)}$$/\1 \2 \3 \4/p' flow/t4/settings.tcl \
	  | awk '{printf "%.3f %.3f", $$3 - $$1, $$4 - $$2}'); \
	used=$$(sed -n 's/^floorplan: cells .* utilization \([0-9.]*\)%$$/\1/p' $(T4)/floorplan/floorplan.log); \
	echo "t4-outline: derived core $$derived um, frozen core $$frozen um, $$used% of the frozen core used"; \
	test -n "$$derived" && test -n "$$frozen" && test -n "$$used" || { echo "t4-outline: a figure is missing"; exit 1; }; \
	if test "$$derived" = "$$frozen"; then echo "t4-outline: the frozen core is the derived one"; \
	elif awk -v used=$$used 'BEGIN { exit !(used <= $(T4_OUTLINE_MAX_USED)) }'; then \
	  echo "t4-outline: the frozen core, derived from release 1.3's first netlist, holds this one at $$used% (at most $(T4_OUTLINE_MAX_USED)%)"; \
	else echo "t4-outline: the frozen core holds this netlist at $$used%, over $(T4_OUTLINE_MAX_USED)%"; exit 1; fi

# The outline was frozen from the first netlist of release 1.3 (3,317 um2 of
# cells). The training queue's repair added cells, and the delivered outline
# stays as long as it holds them within half a point of the target 56%.
T4_OUTLINE_MAX_USED ?= 56.5

# the check must fail when the frozen core holds the netlist above the bound
.PHONY: t4-outline-bad
t4-outline-bad: t4-floorplan
	@if $(MAKE) --no-print-directory t4-outline T4_OUTLINE_MAX_USED=56.0 > $(T4)/floorplan/outline_bad.log 2>&1; then \
	  echo "t4-outline-bad: a bound of 56.0% passed"; exit 1; fi
	@grep 'over 56.0%' $(T4)/floorplan/outline_bad.log
	@echo "t4-outline-bad: a bound of 56.0% was caught"

# worst placed setup path of each class at SS, before the clock tree, with
# a wider window than the grade's since the derivative's paths are shorter
t4-classes: t4-place
	@STAGE_DB=$(T4)/place/placed.odb MODE=func SLACK_LIMIT=400 $(T4_OPENROAD) flow/path_classes.tcl > $(T4)/place/classes_func.log 2>&1 \
	  || { tail -n 20 $(T4)/place/classes_func.log; exit 1; }
	@grep '^classes' $(T4)/place/classes_func.log

# hand-off views of the derivative's final database, in build/t4/views
t4-views: t4-finish
	@$(T4_MAKE) views

t4-check-views: t4-views
	@$(T4_MAKE) check-views

# the derivative's sources, bench, mutants and coverage
t4-function: t4-src
	signoff run $(T4_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_t4

# for every landing: the derivative's bench, and its flow through global
# placement with the floorplan checks
t4-ci: t4-src
	signoff run $(T4_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/function_t4
	@$(MAKE) --no-print-directory t4-outline t4-outline-bad t4-sources
	@$(T4_MAKE) place check-floorplan check-floorplan-bad

t4: t4-finish

# the configuration's supply sources must be the bumps that the power grid
# stage placed over the derivative's die
t4-sources: t4-pdn
	@$(PYTHON) -c 'import sys, tomllib; grid = tomllib.load(open(sys.argv[1], "rb")); config = tomllib.load(open(sys.argv[2], "rb"))["power"]["sources"]; \
	  same = all([[layer, round(x, 3), round(y, 3)] for layer, x, y in grid["sources"][net]] == [[layer, round(x, 3), round(y, 3)] for layer, x, y in config[net]] for net in ("VDD", "VSS")); \
	  print("t4-sources: the supply sources of", sys.argv[2], "are" if same else "are NOT", "the bumps of", sys.argv[1]); sys.exit(0 if same else 1)' \
	  $(T4)/pdn/sources.toml signoff/mdp.tables4.toml

# integration trial on the derivative's committed views, with release 1.1's
# wrapper cut to the derivative's record of 162 bits and ten mbist_fail bits
$(T4)/wrapper/mdp_wrapper.v: integration/mdp_wrapper.v
	@mkdir -p $(@D)
	sed -e 's/\[207:0\]/[161:0]/g' -e 's/\[13:0\] block_mbist_fail/[9:0] block_mbist_fail/' \
	  -e 's/pred0_record_191/pred0_record_161/g' -e 's/block_pred0_record\[191\]/block_pred0_record[161]/' $< > $@

t4-integration: $(T4)/wrapper/mdp_wrapper.v
	@$(MAKE) --no-print-directory integration INTEGRATION_VIEWS=views/t4 INTEGRATION_WRAPPER=$< \
	  INTEGRATION_DIR=$(T4)/integration
