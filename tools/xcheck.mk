# Four-state power-up simulation

XCHECK_EXE := poppy
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_SEED ?= 1
XCHECK_TIMEOUT_S := 600
XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
XCHECK_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT, \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
XCHECK_SIM = timeout $(XCHECK_TIMEOUT_S) $(XCHECK_EXE) sim -f $(XCHECK_DIR)/library.f --top power_up_tb \
  --timescale 1ns/1ps --seed $(XCHECK_SEED) +seed=$(XCHECK_SEED) --threads 1

.PHONY: xcheck

# Run the bench on the RTL, then three runs that must fail: the RTL with the
# ring-domain gates armed on the core reset, a copy whose clock gates stay
# shut in reset, and one whose FIFO gates see an enable that reset leaves
# unknown
xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)/macros

	@echo "xcheck: writing cell models from the Liberty"
	yosys -q -p "$(foreach lib,$(XCHECK_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr \
	  $(XCHECK_DIR)/cells.v"

# The kit's memory models write the OR of the new and the old word, which
# leaves a row unknown for good once it has been, so the copies write the
# new word alone.
	@echo "xcheck: copying the memory models with their write corrected"
	for macro in $(XCHECK_MACROS); do \
	  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(KIT)/verilog/$$macro.v \
	    > $(XCHECK_DIR)/macros/$$macro.v; \
	  grep -q 'mem\[addr_in\] <= wd_in;' $(XCHECK_DIR)/macros/$$macro.v || \
	    { echo "xcheck: the write of $$macro was not corrected"; exit 1; }; \
	done
	printf -- '-v %s\n' $(XCHECK_DIR)/cells.v tests/icg_model.v \
	  $(foreach macro,$(XCHECK_MACROS),$(XCHECK_DIR)/macros/$(macro).v) > $(XCHECK_DIR)/library.f

	@echo "xcheck: simulating the RTL from power-up"
	$(XCHECK_SIM) $(XCHECK_RTL) tests/power_up_tb.sv 2>&1 | tee $(XCHECK_DIR)/power_up.log
	grep -q '^power-up: PASS' $(XCHECK_DIR)/power_up.log

	@echo "xcheck: simulating the RTL with the ring-domain gates armed on the core reset"
	! $(XCHECK_SIM) $(XCHECK_RTL) tests/power_up_tb.sv +ring_gates_on_core_reset 2>&1 \
	  | tee $(XCHECK_DIR)/core_armed.log | grep '^power-up:'
	grep -q '^power-up: FAIL' $(XCHECK_DIR)/core_armed.log
	grep -q 'gated clock of .*u_ring_node.u_seed_gate is unknown' $(XCHECK_DIR)/core_armed.log
	@echo "xcheck: the ring-domain gates armed on the core reset failed as they must"

	@echo "xcheck: simulating a copy whose clock gates stay shut in reset"
	python3 tests/cases/shut_reset_gates.py $(XCHECK_DIR)/shut_gates
	! $(XCHECK_SIM) -f $(XCHECK_DIR)/shut_gates/files.f tests/power_up_tb.sv 2>&1 \
	  | tee $(XCHECK_DIR)/shut_gates.log | grep '^power-up:'
	grep -q '^power-up: FAIL' $(XCHECK_DIR)/shut_gates.log
	grep -q 'gated clock of .*u_wb_gate is unknown' $(XCHECK_DIR)/shut_gates.log
	@echo "xcheck: the copy with shut clock gates failed as it must"

	@echo "xcheck: simulating a copy whose FIFO clock gates see an enable left unknown by reset"
	python3 tests/cases/unset_gate_enable.py $(XCHECK_DIR)/unset_enable
	! $(XCHECK_SIM) -f $(XCHECK_DIR)/unset_enable/files.f tests/power_up_tb.sv 2>&1 \
	  | tee $(XCHECK_DIR)/unset_enable.log | grep '^power-up:'
	grep -q '^power-up: FAIL' $(XCHECK_DIR)/unset_enable.log
	grep -q 'gated clock of .*u_rsp_fifo.g_entry.*is unknown' $(XCHECK_DIR)/unset_enable.log
	@echo "xcheck: the copy with an unknown gate enable failed as it must"
	@grep '^power-up: PASS' $(XCHECK_DIR)/power_up.log
