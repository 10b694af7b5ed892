# Start-up from many power-up states
# A bench run sees one power-up state per start, so the start-up runs with a
# late and with a slow ring clock (Phyllite-LRU interface, section "Resets")
# are repeated here from STARTUP_STARTS random power-up states each. The
# bench is built on the RTL as workload-three-shards builds it, with every
# flop and memory of the design at a random value at time 0 (--x-initial
# unique, and +verilator+rand+reset+2 with +verilator+seed+N at run time).
# Start N also gives the bench +seed=N, from which it draws its clock and
# reset timing. The C++ is compiled without optimisation: one file of the
# design takes minutes at -O1, and each run lasts well under a second either
# way.
# STARTUP_RTL names the folder of the RTL, so that another commit's sources
# can be run from a scratch worktree: make startup-states STARTUP_RTL=../old/rtl
STARTUP_RTL ?= rtl
STARTUP_STARTS ?= 48
STARTUP_TESTS ?= late_ring_clock slow_ring_clock
STARTUP_DIR ?= $(CHECKS)/startup_states
STARTUP_FILES := $(patsubst rtl/%,$(STARTUP_RTL)/%,$(RTL_FILES))

.PHONY: startup-states startup-states-build
startup-states-build: $(MODEL_COPY)
	rm -rf $(STARTUP_DIR)
	mkdir -p $(STARTUP_DIR)/runs
	@echo "startup-states: writing models of the instantiated cells from the Liberty"
	yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr \
	  $(STARTUP_DIR)/cells.v"
	@echo "startup-states: building the bench on $(STARTUP_RTL) with random power-up values"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	  --top-module phyllite_lru_tb \
	  -Mdir $(STARTUP_DIR)/obj $(STARTUP_DIR)/cells.v tests/icg_model.v tests/sram_models.v $(STARTUP_FILES) \
	  $(MODEL_COPY) tb/phyllite_lru_tb.sv > $(STARTUP_DIR)/build.log 2>&1

# Each run passes when its last line is BENCH PASS, with no BENCH FAIL and
# no error of the simulator from the third clk edge on. From a random
# power-up state the RTL's own assertions can fire at the first edges,
# before the core reset has acted (E3 is the edge at 2.5 ns), since the
# flops that they read hold random values; the runs go on past such errors
# (+verilator+error+limit) and the count of runs that had them is printed.
# The target fails if any run of any test fails, after all have run.
STARTUP_JUDGE = awk '/^BENCH FAIL/ { bad = 1 } \
  /%Error/ { if (match($$0, /^\[[0-9.]+ ns\]/) && substr($$0, 2, RLENGTH - 5) + 0 < 2.9) early = 1; else bad = 1 } \
  !/^- / { last = $$0 } \
  END { if (early) print "early" > "/dev/stderr"; exit (bad || last != "BENCH PASS") }'

startup-states: startup-states-build
	@echo "startup-states: $(STARTUP_STARTS) power-up starts of $(STARTUP_TESTS), $(THREADS) at a time"
	@for test in $(STARTUP_TESTS); do \
	  for start in $$(seq 1 $(STARTUP_STARTS)); do echo "$$test $$start"; done; \
	done | xargs -P $(THREADS) -n 2 sh -c 'timeout 120 $(STARTUP_DIR)/obj/Vphyllite_lru_tb +test=$$0 +seed=$$1 \
	  +verilator+rand+reset+2 +verilator+seed+$$1 +verilator+error+limit+1000 \
	  > $(STARTUP_DIR)/runs/$$0.$$1.log 2>&1; true'
	@status=0; \
	for test in $(STARTUP_TESTS); do \
	  failed=""; count=0; early=0; \
	  for start in $$(seq 1 $(STARTUP_STARTS)); do \
	    log=$(STARTUP_DIR)/runs/$$test.$$start.log; \
	    if $(STARTUP_JUDGE) $$log 2> $$log.judge; then :; else \
	      failed="$$failed $$start"; count=$$((count + 1)); \
	    fi; \
	    if grep -q early $$log.judge; then early=$$((early + 1)); fi; \
	  done; \
	  echo "startup-states: $$test failed from $$count of $(STARTUP_STARTS) power-up starts$${failed:+ (starts$$failed)};" \
	    "$$early runs had assertion errors before E3, not judged"; \
	  if [ $$count -ne 0 ]; then status=1; fi; \
	done; \
	exit $$status
