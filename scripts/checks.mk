# Checks of the placed design, and the CI sequence

SIGNOFF_CONFIG := signoff/phyllite_lru.toml
PLACED_DEF := $(RESULTS)/3_place.def
CHECKS := $(BUILD)/checks
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk

.PHONY: ci function early placed-design check-floorplan

# Bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/function

# Constraints and taps of the placed design, in every mode and corner
early: $(STAMPS)/place.out
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

# Macro legality and supply connections of the placed design
placed-design: $(STAMPS)/place.out
	signoff run $(SIGNOFF_CONFIG) --only macros,grid -D def=$(PLACED_DEF) -j $(THREADS) \
	  --out $(BUILD)/signoff/placed

# Floorplan and scan targets, then the same check on a spoiled copy, which must fail
check-floorplan: $(STAMPS)/place.out
	mkdir -p $(CHECKS)
	$(LAYOUT_ENV) DEF=$(PLACED_DEF) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  2>&1 | grep -v '^\[INFO' | tee $(CHECKS)/floorplan.log
	$(LAYOUT_ENV) DEF=$(PLACED_DEF) OUT=$(CHECKS)/spoiled.def openroad -exit -no_init -no_splash \
	  tests/cases/spoil_floorplan.tcl 2>&1 | grep spoiled
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(CHECKS)/spoiled_config.mk
	! PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=$(CHECKS)/spoiled_config.mk DEF=$(CHECKS)/spoiled.def \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' > $(CHECKS)/spoiled.log
	grep -q 'MAX_ROUTING_LAYER is M8' $(CHECKS)/spoiled.log
	grep -q 'is not mirrored about x' $(CHECKS)/spoiled.log
	grep -q 'chain 3 ends in no port' $(CHECKS)/spoiled.log
	@echo "check-floorplan: the spoiled copy failed as it must"

# Each step runs even when an earlier one failed, and the count closes the log
CI_STEPS := function place early placed-design check-floorplan equiv
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
