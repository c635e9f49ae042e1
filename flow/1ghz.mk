# release 1.2: the 1 GHz speed grade of release 1.1, a new implementation of
# release 1.1's RTL in a build folder of its own. Its stages are release
# 1.0's, run with the grade's design file, constraints and settings; the
# stamps of releases 1.0 and 1.1 name none of these files.

GRADE = $(BUILD)/1ghz
GRADE_CONFIG = signoff/mdp_1ghz.toml
GRADE_SIGNOFF_OUT = $(BUILD)/signoff/1ghz
GRADE_SDC_FILES = constraints/1ghz/grade.sdc constraints/1ghz/mdp_func.sdc constraints/1ghz/mdp_shift.sdc \
  constraints/1ghz/mdp_mbist.sdc constraints/1ghz/mdp_capture.sdc constraints/1ghz/mdp_flow.sdc
GRADE_SETTINGS_FILES = flow/1ghz/settings.tcl
# the pins of release 1.1's committed abstract
GRADE_PINS = views/mdp.lef
GRADE_ENV = GRADE_SETTINGS=flow/1ghz/settings.tcl GRADE_FILES="$(GRADE_SETTINGS_FILES) $(GRADE_PINS)" ECO_HOLD=flow/1ghz/eco_hold.tcl \
  SDC="$(SDC) $(GRADE_SDC_FILES)" SIGNOFF_CONFIG=$(GRADE_CONFIG)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) DESIGN=designs/mdp_1ghz.json $(GRADE_ENV)
GRADE_OPENROAD = BUILD_DIR=$(GRADE) THREADS=$(THREADS) GRADE_SETTINGS=flow/1ghz/settings.tcl openroad -exit -no_init -threads $(THREADS)

.PHONY: 1ghz-synth 1ghz-floorplan 1ghz-pdn 1ghz-place 1ghz-cts 1ghz-grt 1ghz-route 1ghz-eco 1ghz-finish \
  1ghz-floorplan-check 1ghz-floorplan-check-bad 1ghz-classes 1ghz-frozen-bad 1ghz-views 1ghz-check-views 1ghz

# release 1.1's RTL: the patched copies of the ECO
1ghz-synth: eco1-src
	@$(GRADE_MAKE) synth

1ghz-floorplan 1ghz-pdn: 1ghz-synth
	@$(GRADE_MAKE) $(patsubst 1ghz-%,%,$@)

# Outline, rows, macros, pins and supply wiring must equal release 1.1's, so
# that the grade drops into the same core tile.
define fingerprint
	@FLOORPLAN_DB=$(1) FINGERPRINT=$(2) $(GRADE_OPENROAD) scripts/floorplan_fingerprint.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

1ghz-floorplan-check: 1ghz-pdn eco1-finish
	$(call fingerprint,$(BUILD)/eco1/finish/final.odb,$(GRADE)/pdn/release11.txt)
	$(call fingerprint,$(GRADE)/pdn/mdp.odb,$(GRADE)/pdn/grade.txt)
	@diff $(GRADE)/pdn/release11.txt $(GRADE)/pdn/grade.txt > $(GRADE)/pdn/floorplan_compare.txt \
	  || { head -n 20 $(GRADE)/pdn/floorplan_compare.txt; echo "1ghz-floorplan-check: the floorplan differs from release 1.1's"; exit 1; }
	@echo "1ghz-floorplan-check: $$(wc -l < $(GRADE)/pdn/grade.txt) items equal to release 1.1's"

# the comparison must catch one macro moved
1ghz-floorplan-check-bad: 1ghz-floorplan-check
	@mkdir -p $(GRADE)/bad
	@GOOD_DB=$(GRADE)/pdn/mdp.odb BAD_DB=$(GRADE)/bad/macro_moved.odb MOVED=macro $(GRADE_OPENROAD) tests/cases/grade_moved.tcl > $(GRADE)/bad/macro_moved.log 2>&1
	$(call fingerprint,$(GRADE)/bad/macro_moved.odb,$(GRADE)/bad/macro_moved.txt)
	@if diff $(GRADE)/pdn/release11.txt $(GRADE)/bad/macro_moved.txt > $(GRADE)/bad/macro_moved.diff; then \
	  echo "1ghz-floorplan-check-bad: the moved macro passed"; exit 1; fi
	@grep '^[<>] macro' $(GRADE)/bad/macro_moved.diff
	@echo "1ghz-floorplan-check-bad: the moved macro was caught"

1ghz-place 1ghz-cts 1ghz-grt 1ghz-route 1ghz-eco 1ghz-finish: 1ghz-floorplan-check
	@$(GRADE_MAKE) $(patsubst 1ghz-%,%,$@)

# worst placed setup path of each class at SS, before the clock tree
1ghz-classes: 1ghz-place
	@STAGE_DB=$(GRADE)/place/placed.odb MODE=func $(GRADE_OPENROAD) flow/path_classes.tcl > $(GRADE)/place/classes_func.log 2>&1 \
	  || { tail -n 20 $(GRADE)/place/classes_func.log; exit 1; }
	@grep '^classes' $(GRADE)/place/classes_func.log

# the frozen check must fail on the grade's layout with one pin moved
1ghz-frozen-bad: 1ghz-finish
	@mkdir -p $(GRADE)/bad
	@GOOD_DB=$(GRADE)/finish/final.odb BAD_DB=$(GRADE)/bad/pin_moved.odb MOVED=pin $(GRADE_OPENROAD) tests/cases/grade_moved.tcl > $(GRADE)/bad/pin_moved.log 2>&1
	@if signoff run $(GRADE_CONFIG) --only frozen -D layout=bad/pin_moved --out $(GRADE)/bad/signoff > $(GRADE)/bad/frozen.log 2>&1; then \
	  tail -n 5 $(GRADE)/bad/frozen.log; echo "1ghz-frozen-bad: the moved pin passed"; exit 1; fi
	@grep -E 'frozen|SIGNOFF' $(GRADE)/bad/frozen.log
	@echo "1ghz-frozen-bad: the moved pin was caught"

# hand-off views of the grade's final database, in build/1ghz/views
1ghz-views: 1ghz-finish
	@$(GRADE_MAKE) views

1ghz-check-views: 1ghz-views
	@$(GRADE_MAKE) check-views

1ghz: 1ghz-finish
