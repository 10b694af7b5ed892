# Static drop with end-fed supply straps

IR_DIR := $(BUILD)/checks/ir_end_fed
IR_ODB ?= $(RESULTS)/6_final.odb
IR_SDC ?= $(RESULTS)/6_final.sdc
IR_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(IR_SDC) THREADS=$(THREADS) \
  $(OPENROAD_EXE) -exit -no_init -no_splash scripts/ir_end_fed.tcl

.PHONY: ir-end-fed

# Drop of the routed layout with its M7 straps fed only at their ends,
# reported for the integration notes, then the same on a copy without the
# VDD straps, which must fail
# The layout's verdict is kept until the spoiled copy has been judged, so
# that both run whatever the layout gives.
ir-end-fed:
	rm -rf $(IR_DIR)
	mkdir -p $(IR_DIR)/layout $(IR_DIR)/spoiled
	@echo "ir-end-fed: solving $(IR_ODB)"
	@status=0; \
	ODB=$(IR_ODB) OUT=$(IR_DIR)/layout $(IR_RUN) 2>&1 | tee $(IR_DIR)/layout.log || status=1; \
	echo $$status > $(IR_DIR)/layout.status

	@echo "ir-end-fed: solving a copy without the M7 straps of VDD"
	ODB=$(IR_ODB) OUT=$(IR_DIR)/spoiled/spoiled.odb $(OPENROAD_EXE) -exit -no_init -no_splash \
	  tests/cases/cut_m7_straps.tcl 2>&1 | grep spoiled
	! ODB=$(IR_DIR)/spoiled/spoiled.odb OUT=$(IR_DIR)/spoiled $(IR_RUN) > $(IR_DIR)/spoiled.log 2>&1
	grep -q '^IR FAIL: VDD has no M7 strap' $(IR_DIR)/spoiled.log
	@echo "ir-end-fed: the spoiled copy failed as it must"

	@grep -E '^  info |^IR ' $(IR_DIR)/layout.log
	@test "$$(cat $(IR_DIR)/layout.status)" = 0
