# Own checks and hand-off of the peek layout

# The checks of make signoff, run on the changed layout and the change's
# sign-off, with the spares of the change judged as logic. The results go to
# a folder of their own, apart from release 1.5's.
PEEK_CHECKS := $(BUILD)/checks/peek
PEEK_SIGNOFF ?= $(BUILD)/signoff/peek
PEEK_SIGNOFF_CONFIG := signoff/phyllite_lru_peek.toml
PEEK_USED_SPARES := $(PEEK_CHANGE)/spares.tsv
PEEK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PEEK_DIR)/design.json"))["files"]))')
PEEK_CHECK_STEPS := timing-record hold-buffers check-layout check-routed-floorplan spare-inventory check-gds \
  xcheck ir-end-fed scan-shift

# Point each check at the changed layout
# The spares are still compared with release 1.5's placement list, since a
# change in metal moves none. The four-state check and its spoiled copies
# read the patched sources through DESIGN_JSON. RESULTS itself stays that of
# release 1.5, because the flow's stage stamps are taken from it.
PEEK_CHECK_MAKE = DESIGN_JSON=$(PEEK_DIR)/design.json $(MAKE) --no-print-directory THREADS=$(THREADS) \
  CHECKS=$(PEEK_CHECKS) FINAL_DEF=$(PEEK_RESULTS)/6_final.def FINAL_GDS=$(PEEK_RESULTS)/6_final.gds \
  SPARES_LIST=$(RESULTS)/3_5_spares.txt USED_SPARES=$(PEEK_USED_SPARES) SIGNOFF_CONFIG=$(PEEK_SIGNOFF_CONFIG) \
  RECORD_SIGNOFF=$(PEEK_SIGNOFF) HOLD_SIGNOFF=$(PEEK_SIGNOFF) \
  IR_ODB=$(PEEK_RESULTS)/6_final.odb IR_SDC=$(PEEK_RESULTS)/6_final.sdc IR_DIR=$(PEEK_CHECKS)/ir_end_fed \
  XCHECK_DIR=$(PEEK_CHECKS)/xcheck XCHECK_RTL="$(PEEK_RTL)" SCAN_NETLIST=$(PEEK_RESULTS)/6_final.v

.PHONY: peek-checks peek-handoff

# Run every check, each even when an earlier one failed, and count them
peek-checks: peek-copy
	@test -s $(PEEK_RESULTS)/6_final.odb || { echo "peek-checks FAIL: no changed layout in $(PEEK_RESULTS)"; exit 1; }
	@test -s $(PEEK_SIGNOFF)/parasitics/FF.spef || \
	  { echo "peek-checks FAIL: no sign-off of the change in $(PEEK_SIGNOFF)"; exit 1; }
	@test -s $(PEEK_USED_SPARES) || { echo "peek-checks FAIL: no list of used spares $(PEEK_USED_SPARES)"; exit 1; }
	@mkdir -p $(PEEK_CHECKS)
	@rm -f $(PEEK_CHECKS)/status.log
	@passed=0; failed=0; \
	for check in $(PEEK_CHECK_STEPS); do \
	  echo "peek-checks: $$check"; \
	  if $(PEEK_CHECK_MAKE) $$check; then \
	    passed=$$((passed + 1)); echo "peek-checks: $$check passed" | tee -a $(PEEK_CHECKS)/status.log; \
	  else \
	    failed=$$((failed + 1)); echo "peek-checks: $$check FAILED" | tee -a $(PEEK_CHECKS)/status.log; \
	  fi; \
	done; \
	echo "peek-checks: $$passed passed, $$failed failed" | tee -a $(PEEK_CHECKS)/status.log; \
	test $$failed -eq 0

# Build and read back the hand-off views of the changed layout
# The views' stamps are kept apart from release 1.5's, so that neither
# hand-off is rebuilt after the other has run.
PEEK_HANDOFF := $(BUILD)/handoff/peek
peek-handoff:
	@test -s $(PEEK_RESULTS)/6_final.odb || { echo "peek-handoff FAIL: no changed layout in $(PEEK_RESULTS)"; exit 1; }
	$(MAKE) --no-print-directory handoff THREADS=$(THREADS) HANDOFF_RESULTS=$(PEEK_RESULTS) \
	  HANDOFF_DIR=$(PEEK_HANDOFF) STAMPS=$(STAMPS)/handoff_peek
