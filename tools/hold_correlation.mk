# Hold at FF of a routed layout, the routed stages' timing beside sign-off's

# Run as make -f tools/hold_correlation.mk hold-correlation after a
# sign-off run, or include it from the Makefile.
# HOLD_CORRELATION_SIGNOFF names the sign-off folder, HOLD_CORRELATION_DESIGN
# the database in the results folder (the final one by default). With
# HOLD_CORRELATION_REREAD=0 the stages' constraints are timed as loaded, as
# up to release 1.3, without being read again once extracted.
BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= $(shell command -v laypnr)
RESULTS ?= $(BUILD)/flow/results/asap7/phyllite_lru/base
ORFS ?= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/flow \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE)

HOLD_CORRELATION_DIR ?= $(BUILD)/checks/hold_correlation
HOLD_CORRELATION_SIGNOFF ?= $(BUILD)/signoff/full
HOLD_CORRELATION_DESIGN ?= 6_final.odb
HOLD_CORRELATION_REREAD ?= 1
HOLD_CORRELATION_MODES := func shift capture

# The routed stage of func loads the tree step's constraints, the other modes
# are loaded from a copy of their own
.PHONY: hold-correlation
hold-correlation:
	rm -rf $(HOLD_CORRELATION_DIR)
	mkdir -p $(HOLD_CORRELATION_DIR)
	test -s $(RESULTS)/$(HOLD_CORRELATION_DESIGN)
	test -s $(RESULTS)/6_final.sdc
	@for mode in $(HOLD_CORRELATION_MODES); do \
	  echo "hold-correlation: timing $$mode as the routed stages do"; \
	  cp constraints/$$mode.sdc $(RESULTS)/hold_correlation_$$mode.sdc || exit 1; \
	  sdc=$$(test $$mode = func && echo 6_final.sdc || echo hold_correlation_$$mode.sdc); \
	  reread=$$(test $(HOLD_CORRELATION_REREAD) = 1 && echo $(CURDIR)/constraints/$$mode.sdc); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/hold_correlation.tcl RUN_LOG_NAME_STEM=hold_correlation_$$mode \
	    HOLD_DESIGN=$(HOLD_CORRELATION_DESIGN) HOLD_SDC=$$sdc HOLD_MODE=$$mode HOLD_REREAD=$$reread \
	    HOLD_ENDS=$(CURDIR)/$(HOLD_CORRELATION_DIR)/$$mode.tsv > $(HOLD_CORRELATION_DIR)/$$mode.log 2>&1 || \
	    { tail -20 $(HOLD_CORRELATION_DIR)/$$mode.log; exit 1; }; \
	  grep -E '^(hold-correlation|Port budgets)' $(HOLD_CORRELATION_DIR)/$$mode.log; \
	done
	python3 scripts/hold_correlation.py $(HOLD_CORRELATION_DIR) $(HOLD_CORRELATION_SIGNOFF) \
	  $(HOLD_CORRELATION_MODES) > $(HOLD_CORRELATION_DIR)/report.txt || { cat $(HOLD_CORRELATION_DIR)/report.txt; exit 1; }
	sed -n '/^== Summary/,$$p' $(HOLD_CORRELATION_DIR)/report.txt
	@echo "hold-correlation: comparing a flow list that lacks one end, which must fail"
	mkdir -p $(HOLD_CORRELATION_DIR)/spoiled
	awk '!/^#/ && !dropped { dropped = 1; next } { print }' $(HOLD_CORRELATION_DIR)/func.tsv \
	  > $(HOLD_CORRELATION_DIR)/spoiled/func.tsv
	! python3 scripts/hold_correlation.py $(HOLD_CORRELATION_DIR)/spoiled $(HOLD_CORRELATION_SIGNOFF) func \
	  > $(HOLD_CORRELATION_DIR)/spoiled.log
	grep -q 'hold-correlation FAIL: func: 1 ends of sign-off and 0 of the flow have no match' \
	  $(HOLD_CORRELATION_DIR)/spoiled.log
	@echo "hold-correlation: the spoiled copy failed as it must"
