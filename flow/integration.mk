# integration trial, a small wrapper level that reads only the hand-off views

INTEGRATION_VIEWS ?= views
INTEGRATION_WRAPPER ?= integration/mdp_wrapper.v
INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_CORNERS = ss tt ff
INTEGRATION_TIMEOUT ?= 600
INTEGRATION_RUN = INTEGRATION_VIEWS=$(INTEGRATION_VIEWS) INTEGRATION_WRAPPER=$(INTEGRATION_WRAPPER) INTEGRATION_DIR=$(INTEGRATION_DIR) timeout $(INTEGRATION_TIMEOUT) env $(OPENROAD)

.PHONY: integration integration-bad

# the views may come from another folder on each run, so every run starts afresh
integration:
	@rm -rf $(INTEGRATION_DIR)
	@mkdir -p $(INTEGRATION_DIR)
	@echo "integration: views from $(INTEGRATION_VIEWS), logs in $(INTEGRATION_DIR)"
	@CORNER=ss $(INTEGRATION_RUN) integration/build.tcl > $(INTEGRATION_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(INTEGRATION_DIR)/build.log; exit 1; }
	@for corner in $(INTEGRATION_CORNERS); do \
	  CORNER=$$corner $(INTEGRATION_RUN) integration/timing.tcl > $(INTEGRATION_DIR)/timing_$$corner.log 2>&1 || \
	    { tail -n 20 $(INTEGRATION_DIR)/timing_$$corner.log; exit 1; }; \
	done
	@grep -h '^integration:' $(INTEGRATION_DIR)/build.log $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/timing_$(corner).log) > $(INTEGRATION_DIR)/integration.log
	@cat $(INTEGRATION_DIR)/integration.log

# the trial's checks must catch a missing view, a pin missing from the model,
# an unrouted net, a router violation and an open supply
integration-bad: integration
	@CORNER=ss $(INTEGRATION_RUN) tests/cases/integration_bad.tcl > $(INTEGRATION_DIR)/bad.log 2>&1 || \
	  { grep -E '^(CAUGHT|MISSED|integration-bad)' $(INTEGRATION_DIR)/bad.log || tail -n 20 $(INTEGRATION_DIR)/bad.log; exit 1; }
	@grep -E '^(CAUGHT|MISSED|integration-bad)' $(INTEGRATION_DIR)/bad.log
