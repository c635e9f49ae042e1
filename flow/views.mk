# hand-off views for chip integration, from the final database

# The source database can be another layout of the block, for example that
# of an ECO (make views VIEW_SRC=build/eco1/finish). A speed grade's layout
# also needs the grade's settings file in GRADE_SETTINGS, which names the
# constraint folder, and the grade's constraint files added to SDC.
VIEW_SRC ?= $(BUILD)/finish
VIEW_SOURCES ?= $(BUILD)/pdn/sources.toml
VIEW_DB = $(VIEW_SRC)/final.odb
VIEWS ?= $(BUILD)/views
CELL_ANTENNA = $(VIEWS)/cell_antenna.tsv
VIEW_ENV = VIEW_DB=$(VIEW_DB) VIEW_SOURCES=$(VIEW_SOURCES) VIEWS_DIR=$(VIEWS) CELL_ANTENNA=$(CELL_ANTENNA)
# the grade's settings file counts where GRADE_FILES leaves it out
VIEW_COMMON = $(FLOW_COMMON) $(filter-out $(GRADE_FILES),$(GRADE_SETTINGS))

VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_SDC = $(filter-out %/mdp_flow.sdc,$(SDC))
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mdp_$(mode)_$(corner).lib))
STA ?= sta

# every sign-off mode gets plain constraints of its own at each corner; the
# modes may stand in a file that the configuration includes
define read_modes
import sys, tomllib

def modes(path):
    data = tomllib.load(open(path, "rb"))
    included = data.get("include", [])
    found = []
    for name in [included] if isinstance(included, str) else included:
        found += modes(name)
    return found + [mode["name"] for mode in data.get("mode", [])]

print(*modes(sys.argv[1]))
endef
SIGNOFF_MODES := $(shell $(PYTHON) -c '$(read_modes)' $(SIGNOFF_CONFIG))
VIEW_CONSTRAINTS = $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sdc/mdp_$(mode)_$(corner).sdc))

define run_view
	@mkdir -p $(@D)
	@echo "$(1): log in $(@D)/$(1).log"
	@$(2) > $(@D)/$(1).log 2>&1 || { tail -n 30 $(@D)/$(1).log; exit 1; }
	@grep -h '^views' $(@D)/$(1).log || true
endef

.PHONY: views check-views check-views-sdc check-views-bad

# sdc/ holds only what the current modes write, so a file left by an older
# build is never handed off
views: $(VIEWS)/mdp.gds $(VIEWS)/mdp.v $(VIEWS)/mdp.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mdp_$(corner).spef) $(VIEW_LIBS) \
  $(VIEW_CONSTRAINTS) $(VIEWS)/model_compare.txt
	@test -n "$(SIGNOFF_MODES)" || { echo "views: no sign-off mode read from $(SIGNOFF_CONFIG)"; exit 1; }
	@for file in $(VIEWS)/sdc/*; do \
	  test -e $$file || continue; \
	  case " $(VIEW_CONSTRAINTS) " in *" $$file "*) ;; *) rm -f $$file; echo "views: removed $$file, which no sign-off mode writes";; esac; \
	done

$(VIEWS)/mdp.gds: $(VIEW_SRC)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# gate and diffusion area of every cell pin, from the kit's cell layouts
$(CELL_ANTENNA): flow/cell_antenna.py $(CELL_GDS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/cell_antenna.py --output $@ $(CELL_GDS)

# abstract and netlist
$(VIEWS)/abstract.sha: $(VIEW_DB) $(CELL_ANTENNA) FORCE
	$(call stamp,$< $(VIEW_SOURCES) $(CELL_ANTENNA) $(VIEW_COMMON) flow/views_abstract.tcl)

$(VIEWS)/mdp.lef: $(VIEWS)/abstract.sha
	$(call run_view,abstract,$(VIEW_ENV) $(OPENROAD) flow/views_abstract.tcl)

$(VIEWS)/mdp.v: $(VIEWS)/mdp.lef

# parasitics, one file a corner
$(VIEWS)/parasitics.sha: $(VIEW_DB) FORCE
	$(call stamp,$< $(VIEW_COMMON) flow/views_spef.tcl)

$(VIEWS)/mdp_ss.spef: $(VIEWS)/parasitics.sha
	$(call run_view,parasitics,$(VIEW_ENV) $(OPENROAD) flow/views_spef.tcl)

$(VIEWS)/mdp_tt.spef $(VIEWS)/mdp_ff.spef: $(VIEWS)/mdp_ss.spef

# timing models, one session for each mode and corner
view_mode = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))

.SECONDARY: $(addsuffix .sha,$(VIEW_LIBS))

$(VIEWS)/mdp_%.lib.sha: $(VIEWS)/mdp_ss.spef FORCE
	$(call stamp,$(VIEW_DB) $(VIEWS)/mdp_$(view_corner).spef constraints/views/model_$(view_mode).sdc $(VIEW_SDC) $(VIEW_COMMON) flow/views_model.tcl scripts/port_timing.tcl)

$(VIEWS)/mdp_%.lib: $(VIEWS)/mdp_%.lib.sha
	$(call run_view,model_$*,MODE=$(view_mode) CORNER=$(view_corner) $(VIEW_ENV) $(OPENROAD) flow/views_model.tcl)

# constraints, one session for each mode and corner as sign-off reads them,
# written out with the reference register's arrival as a number
.SECONDARY: $(patsubst $(VIEWS)/sdc/%.sdc,$(VIEWS)/sdc_check/%.sha,$(VIEW_CONSTRAINTS))

$(VIEWS)/sdc_check/mdp_%.sha: $(VIEWS)/mdp_ss.spef FORCE
	$(call stamp,$(VIEW_DB) $(VIEWS)/mdp_$(view_corner).spef constraints/mdp_$(view_mode).sdc $(VIEW_SDC) /opt/signoff/sdc.tcl $(VIEW_COMMON) flow/views_constraints.tcl)

$(VIEWS)/sdc/mdp_%.sdc: $(VIEWS)/sdc_check/mdp_%.sha
	@mkdir -p $(@D)
	@echo "sdc_$*: log in $(VIEWS)/sdc_check/sdc_$*.log"
	@MODE=$(view_mode) CORNER=$(view_corner) $(VIEW_ENV) $(OPENROAD) flow/views_constraints.tcl > $(VIEWS)/sdc_check/sdc_$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS)/sdc_check/sdc_$*.log; rm -f $@; exit 1; }
	@grep -h '^views' $(VIEWS)/sdc_check/sdc_$*.log

# each func model timed as the integrating level will time it, against the
# block's own port timing
$(VIEWS)/model_compare.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mdp_func_$(corner).lib) $(VIEWS)/mdp.v scripts/compare_model.tcl scripts/port_timing.tcl
	@for corner in $(VIEW_CORNERS); do \
	  VIEWS_DIR=$(VIEWS) CORNER=$$corner $(STA) -exit -no_init scripts/compare_model.tcl > $(VIEWS)/compare_$$corner.log 2>&1 || { tail -n 20 $(VIEWS)/compare_$$corner.log; exit 1; }; \
	done
	@grep -h -m 1 '^corner' $(VIEWS)/compare_ss.log > $@.new
	@for corner in $(VIEW_CORNERS); do grep -h "^$$corner " $(VIEWS)/compare_$$corner.log >> $@.new; done
	@mv $@.new $@
	@cat $@

# the abstract against the final database, and the constraints
check-views: $(VIEWS)/mdp.lef check-views-sdc
	@LEF=$< FINAL_DB=$(VIEW_DB) SOURCES=$(VIEW_SOURCES) CELL_ANTENNA=$(CELL_ANTENNA) $(OPENROAD) scripts/check_lef.tcl > $(VIEWS)/check_lef.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_lef)' $(VIEWS)/check_lef.log; exit $$status

# each file in a fresh session on the netlist, where it must time every port
# as the sign-off reading did on the database
check-views-sdc: $(VIEWS)/mdp.v $(VIEW_CONSTRAINTS)
	@test -n "$(SIGNOFF_MODES)" || { echo "check-views-sdc: no sign-off mode read from $(SIGNOFF_CONFIG)"; exit 1; }
	@status=0; for sdc in $(VIEW_CONSTRAINTS); do \
	  name=$$(basename $$sdc .sdc); corner=$${name##*_}; \
	  VIEW_SDC=$$sdc CORNER=$$corner VIEWS_DIR=$(VIEWS) REFERENCE=$(VIEWS)/sdc_check/$$name.timing \
	    $(STA) -exit -no_init flow/views_check_constraints.tcl > $(VIEWS)/sdc_check/check_$$name.log 2>&1 || status=1; \
	  grep -E '^(FAIL|check_sdc)' $(VIEWS)/sdc_check/check_$$name.log || { echo "check_sdc: no verdict for $$sdc"; status=1; }; \
	done; exit $$status

# the checks must catch a pin on the wrong edge, a dropped pin, a statement
# that the LEF check does not read, a wrong and a missing antenna figure, a
# missing abstract, and constraints that source the sign-off helper, name a
# port that does not exist, move a port delay or are missing
check-views-bad: $(VIEWS)/mdp.lef $(VIEWS)/sdc/mdp_func_ss.sdc
	@mkdir -p $(VIEWS)/bad
	@rm -f $(VIEWS)/bad/missing.lef $(VIEWS)/bad/missing.sdc
	@tclsh tests/cases/lef_bad.tcl $< $(VIEWS)/bad
	@for case in moved_dropped unread_line antenna missing; do \
	  if LEF=$(VIEWS)/bad/$$case.lef FINAL_DB=$(VIEW_DB) SOURCES=$(VIEW_SOURCES) CELL_ANTENNA=$(CELL_ANTENNA) $(OPENROAD) scripts/check_lef.tcl > $(VIEWS)/bad/$$case.log 2>&1; then \
	    echo "check-views-bad: the $$case abstract passed"; exit 1; fi; \
	  grep -h '^FAIL' $(VIEWS)/bad/$$case.log; done
	@tclsh tests/cases/sdc_bad.tcl $(VIEWS)/sdc/mdp_func_ss.sdc $(VIEWS)/bad
	@for case in sourced unmatched shifted missing; do \
	  if VIEW_SDC=$(VIEWS)/bad/$$case.sdc CORNER=ss VIEWS_DIR=$(VIEWS) REFERENCE=$(VIEWS)/sdc_check/mdp_func_ss.timing \
	    $(STA) -exit -no_init flow/views_check_constraints.tcl > $(VIEWS)/bad/sdc_$$case.log 2>&1; then \
	    echo "check-views-bad: the $$case constraints passed"; exit 1; fi; \
	  grep -h '^FAIL' $(VIEWS)/bad/sdc_$$case.log | head -n 6; done
	@for expected in 'moved_dropped:pin lkp0_valid is on the south edge' 'moved_dropped:pin pred1_hit is missing' \
	  'unread_line:is not understood in state pin: ANTENNAPARTIALMETALAREA' 'unread_line:is not understood in state pin: ANTENNAGATEAREA' \
	  'antenna:pin lkp0_valid has ANTENNAGATEAREA' 'antenna:pin pred0_valid has no ANTENNADIFFAREA' 'missing:missing.lef is missing' \
	  'sdc_sourced:sources a file' 'sdc_sourced:uses a Tcl variable' 'sdc_sourced:names sdc.tcl' 'sdc_sourced:is no SDC command' \
	  'sdc_unmatched:port .lookup\*. not found' 'sdc_shifted:port trn0_valid: setup slack' 'sdc_missing:missing.sdc is missing'; do \
	  grep -q "$${expected#*:}" $(VIEWS)/bad/$${expected%%:*}.log || { echo "check-views-bad: missed '$${expected#*:}'"; exit 1; }; done
	@echo "check-views-bad: every planted fault was caught"
