# Static drop with end-fed supply straps

IR_DIR := $(BUILD)/checks/ir_end_fed
IR_ODB ?= $(RESULTS)/6_final.odb
IR_SDC ?= $(RESULTS)/6_final.sdc
IR_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(IR_SDC) THREADS=$(THREADS) \
  $(OPENROAD_EXE) -exit -no_init -no_splash scripts/ir_end_fed.tcl

.PHONY: ir-end-fed ir-activity

# Activity of the sustained workload, for the drop
# The bench runs in Verilator and traces every signal into a VCD of about
# 100 MB, which is deleted once the rates are written. A bound module opens
# the VCD, since the bench has no dump of its own.
ACTIVITY_DIR := $(BUILD)/checks/ir_activity
ACTIVITY_NETLIST ?= $(SYNTH_DIR)/phyllite_lru.v
ir-activity: synth $(MODEL_COPY)
	rm -rf $(ACTIVITY_DIR)
	mkdir -p $(ACTIVITY_DIR)
	@echo "ir-activity: writing models of the instantiated cells from the Liberty"
	yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr \
	  $(ACTIVITY_DIR)/cells.v"
	@echo "ir-activity: building the bench with VCD tracing"
	printf '%s\n' 'module ir_activity_dump;' '  initial begin' '    $$dumpfile("$(ACTIVITY_DIR)/workload.vcd");' \
	  '    $$dumpvars;' '  end' 'endmodule' 'bind phyllite_lru_tb ir_activity_dump u_dump ();' \
	  > $(ACTIVITY_DIR)/dump.sv
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  -MAKEFLAGS OPT_FAST=-O1 --top-module phyllite_lru_tb -Mdir $(ACTIVITY_DIR)/obj \
	  $(ACTIVITY_DIR)/cells.v tests/icg_model.v tests/sram_models.v $(RTL_FILES) $(MODEL_COPY) \
	  tb/phyllite_lru_tb.sv $(ACTIVITY_DIR)/dump.sv > $(ACTIVITY_DIR)/build.log 2>&1
	@echo "ir-activity: running the sustained workload, then measuring the rates"
	@status=0; \
	timeout 600 $(ACTIVITY_DIR)/obj/Vphyllite_lru_tb +test=workload +seed=1 2>&1 | tee $(ACTIVITY_DIR)/run.log \
	  && grep -q '^BENCH PASS' $(ACTIVITY_DIR)/run.log \
	  && python3 scripts/workload_activity.py $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_DIR)/run.log \
	    $(ACTIVITY_NETLIST) scripts/workload_activity.tcl \
	  || status=1; \
	rm -f $(ACTIVITY_DIR)/workload.vcd; \
	exit $$status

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
