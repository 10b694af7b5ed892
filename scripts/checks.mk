# Checks of the placed design, and the CI sequence

SIGNOFF_CONFIG := signoff/phyllite_lru.toml
PLACED_ODB := $(RESULTS)/3_6_place_repair_timing.odb
PLACED_DEF := $(BUILD)/checks/placed.def
CHECKS := $(BUILD)/checks
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk

# Spares that a change takes, a table of gate, spare, cell, x and y (um)
# The spare checks judge these as logic. Without it every spare must be
# unused.
USED_SPARES ?=
USED_SPARES_ENV = $(if $(USED_SPARES),USED_SPARES=$(USED_SPARES))

.PHONY: ci function early placed-design check-floorplan placed-def

# Bench, coverage and mutants on the RTL
function: $(MODEL_COPY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/function

# DEF of the placed and repaired design, which the open tools read
placed-def: place
	mkdir -p $(BUILD)/checks
	ODB=$(PLACED_ODB) DEF=$(PLACED_DEF) $(OPENROAD_EXE) -no_init -no_splash -exit flow/write_def.tcl

# Constraints and taps of the placed design, in every mode and corner
early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

# Macro legality and supply connections of the placed design
placed-design: placed-def
	signoff run $(SIGNOFF_CONFIG) --only macros,grid -D def=$(PLACED_DEF) -j $(THREADS) \
	  --out $(BUILD)/signoff/placed

# Floorplan, scan targets and spare cells, then the same check on a spoiled
# copy, which must fail
# The check reads the dont_touch list beside the DEF; each spoiled copy takes
# the placed design's list.
check-floorplan: placed-def
	mkdir -p $(CHECKS)
	$(LAYOUT_ENV) DEF=$(PLACED_DEF) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  2>&1 | grep -v '^\[INFO' | tee $(CHECKS)/floorplan.log
	$(LAYOUT_ENV) DEF=$(PLACED_DEF) OUT=$(CHECKS)/spoiled.def openroad -exit -no_init -no_splash \
	  tests/cases/spoil_floorplan.tcl 2>&1 | grep spoiled
	cp $(PLACED_DEF:.def=.dont_touch) $(CHECKS)/spoiled.dont_touch
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(CHECKS)/spoiled_config.mk
	! PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=$(CHECKS)/spoiled_config.mk DEF=$(CHECKS)/spoiled.def \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' > $(CHECKS)/spoiled.log
	grep -q 'MAX_ROUTING_LAYER is M8' $(CHECKS)/spoiled.log
	grep -q 'is not mirrored about x' $(CHECKS)/spoiled.log
	grep -q 'chain 3 ends in no port' $(CHECKS)/spoiled.log
	grep -q 'passes from the core to the ring tree after .* with no lock-up latch' $(CHECKS)/spoiled.log
	grep -q 'is clocked from the core tree .* not from the launching ring tree' $(CHECKS)/spoiled.log
	@echo "check-floorplan: the spoiled copy failed as it must"
	$(LAYOUT_ENV) DEF=$(PLACED_DEF) OUT=$(CHECKS)/spoiled_spares.def openroad -exit -no_init -no_splash \
	  tests/cases/spoil_spares.tcl 2>&1 | grep spoiled
	cp $(PLACED_DEF:.def=.dont_touch) $(CHECKS)/spoiled_spares.dont_touch
	! $(LAYOUT_ENV) DEF=$(CHECKS)/spoiled_spares.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  2>&1 | grep -v '^\[INFO' > $(CHECKS)/spoiled_spares.log
	grep -qF 'FAIL spare flop spare_x03_y1_flop_0 drives spare_x03_y1_used from QN but stands in no chain (review row S2)' \
	  $(CHECKS)/spoiled_spares.log
	grep -qF 'FAIL cluster spare_x10_y2 is missing' $(CHECKS)/spoiled_spares.log
	@echo "check-floorplan: the copy with a spare flop in use and a cluster gone failed as it must"

# The same floorplan and scan targets on the routed design
# The tree step reorders the chains by clock leaf (flow/scan_reorder.tcl),
# after the placed design that check-floorplan reads. With spares in use, a
# copy in which one of them is left open and an unlisted one drives its net
# must fail. The copy opens a spare of the peek change.
.PHONY: check-routed-floorplan
check-routed-floorplan:
	mkdir -p $(CHECKS)
	$(LAYOUT_ENV) DEF=$(FINAL_DEF) $(USED_SPARES_ENV) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  2>&1 | grep -v '^\[INFO' | tee $(CHECKS)/routed_floorplan.log
	grep -q '^FLOORPLAN PASS' $(CHECKS)/routed_floorplan.log
ifneq ($(USED_SPARES),)
	$(LAYOUT_ENV) DEF=$(FINAL_DEF) OUT=$(CHECKS)/spoiled_used_spare_routed.def openroad -exit -no_init -no_splash \
	  tests/cases/spoil_used_spare.tcl 2>&1 | grep spoiled
	cp $(FINAL_DEF:.def=.dont_touch) $(CHECKS)/spoiled_used_spare_routed.dont_touch
	! $(LAYOUT_ENV) DEF=$(CHECKS)/spoiled_used_spare_routed.def $(USED_SPARES_ENV) openroad -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' > $(CHECKS)/spoiled_used_spare_routed.log
	grep -qxF '  FAIL used spare spare_x06_y3_ao22_0 (peek_s0_hit0_select_gate) drives nothing from Y' \
	  $(CHECKS)/spoiled_used_spare_routed.log
	grep -qxF '  FAIL spare spare_x06_y3_aoi22_0 drives peek_s0_hit0_select_gate from Y but is not in the list of used spares' \
	  $(CHECKS)/spoiled_used_spare_routed.log
	@echo "check-routed-floorplan: the copy with a used spare left open failed as it must"
endif

# Each step runs even when an earlier one failed, and the count closes the log
CI_STEPS := function startup-states place early placed-design check-floorplan equiv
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

# Scan shift simulation of the placed netlist
# The netlist written for the equivalence check is used when it is newer
# than the placed database, and one is written here otherwise. Set
# SCAN_NETLIST to simulate another, such as the routed one.
SCAN_DIR := $(CHECKS)/scan_shift
SCAN_PLACED_DB := $(RESULTS)/3_place.odb
SCAN_EQUIV_NETLIST := $(BUILD)/equiv/placed.v
SCAN_NETLIST ?= $(if $(shell test $(SCAN_EQUIV_NETLIST) -nt $(SCAN_PLACED_DB) && echo newer), \
  $(SCAN_EQUIV_NETLIST),$(CHECKS)/placed.v)
SCAN_SEED ?= 1
SCAN_TIMEOUT_S := 600
SCAN_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT, \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SCAN_MACROS := $(foreach macro,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["macros"]))'),$(KIT)/verilog/$(macro).v)
SCAN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
  --top-module scan_shift_tb

# Trace, build and run one netlist: name, netlist, and "!" where it must fail
define scan_simulate
	@echo "scan-shift: tracing the chains of $(2)"
	mkdir -p $(SCAN_DIR)/$(1)_include
	$(3) python3 scripts/scan_shift.py $(2) --args $(SCAN_DIR)/$(1).args \
	  --lockups $(SCAN_DIR)/$(1)_include/scan_lockups.svh 2>&1 | tee $(SCAN_DIR)/$(1)_trace.log
	@echo "scan-shift: building the simulation of $(2)"
	timeout $(SCAN_TIMEOUT_S) $(SCAN_VERILATOR) -Mdir $(SCAN_DIR)/$(1) -I$(SCAN_DIR)/$(1)_include $(SCAN_DIR)/cells.v \
	  tests/icg_model.v $(SCAN_MACROS) $(2) scripts/scan_shift.sv > $(SCAN_DIR)/$(1)_build.log 2>&1
	@echo "scan-shift: shifting through $(2)"
	$(3) timeout $(SCAN_TIMEOUT_S) $(SCAN_DIR)/$(1)/Vscan_shift_tb $$(cat $(SCAN_DIR)/$(1).args) \
	  +seed=$(SCAN_SEED) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) 2>&1 | tee $(SCAN_DIR)/$(1)_run.log
endef

.PHONY: scan-shift

$(CHECKS)/placed.v: $(SCAN_PLACED_DB)
	mkdir -p $(CHECKS)
	ODB=$< NETLIST=$@ $(OPENROAD_EXE) -no_init -no_splash -exit flow/write_netlist.tcl

# Shift the placed netlist, then four broken copies, which must fail
# The fourth lets a spare flop drive a net from its QN while it stands on
# no chain, which must fail like any other flop on no chain.
scan-shift: $(SCAN_NETLIST)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/placed.v
	@echo "scan-shift: writing cell models from the Liberty"
	yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr \
	  $(SCAN_DIR)/cells.v"
	$(call scan_simulate,placed,$(SCAN_DIR)/placed.v)
	grep -q '^scan-shift: PASS' $(SCAN_DIR)/placed_run.log

	python3 tests/cases/break_scan_chain.py $(SCAN_DIR)/placed.v $(SCAN_DIR)/cut.v --mode cut
	$(call scan_simulate,cut,$(SCAN_DIR)/cut.v,!)
	grep -q 'trace FAIL' $(SCAN_DIR)/cut_trace.log
	grep -q 'is open' $(SCAN_DIR)/cut_trace.log
	grep -q 'never appeared at scan_out' $(SCAN_DIR)/cut_run.log
	grep -q '^scan-shift: FAIL' $(SCAN_DIR)/cut_run.log

	python3 tests/cases/break_scan_chain.py $(SCAN_DIR)/placed.v $(SCAN_DIR)/skip.v --mode skip
	$(call scan_simulate,skip,$(SCAN_DIR)/skip.v,!)
	grep -q 'trace FAIL' $(SCAN_DIR)/skip_trace.log
	grep -q 'scan flops are on no chain' $(SCAN_DIR)/skip_trace.log
	grep -q 'flops of' $(SCAN_DIR)/skip_run.log
	grep -q '^scan-shift: FAIL' $(SCAN_DIR)/skip_run.log

	python3 tests/cases/break_scan_chain.py $(SCAN_DIR)/placed.v $(SCAN_DIR)/open_high.v --mode open-high
	$(call scan_simulate,open_high,$(SCAN_DIR)/open_high.v,!)
	grep -q 'trace FAIL' $(SCAN_DIR)/open_high_trace.log
	grep -q 'is not transparent while its clock is low' $(SCAN_DIR)/open_high_trace.log
	grep -q 'while its clock was high' $(SCAN_DIR)/open_high_run.log
	grep -q '^scan-shift: FAIL' $(SCAN_DIR)/open_high_run.log

	python3 tests/cases/break_scan_chain.py $(SCAN_DIR)/placed.v $(SCAN_DIR)/spare_used.v --mode spare-used
	$(call scan_simulate,spare_used,$(SCAN_DIR)/spare_used.v,!)
	grep -q 'trace FAIL' $(SCAN_DIR)/spare_used_trace.log
	grep -q 'scan flops are on no chain, such as spare_' $(SCAN_DIR)/spare_used_trace.log
	grep -q 'flops of' $(SCAN_DIR)/spare_used_run.log
	grep -q '^scan-shift: FAIL' $(SCAN_DIR)/spare_used_run.log
	@echo "scan-shift: the four broken copies failed as they must"
	@grep '^scan-shift: PASS' $(SCAN_DIR)/placed_run.log

# Pictures for the documents, from the routed layout and the trial global route
.PHONY: pictures
pictures:
	mkdir -p $(BUILD)/pictures doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RESULTS)/6_final.def OUT=$(BUILD)/pictures \
	  openroad -gui -exit -no_init -no_splash scripts/pictures.tcl
	convert $(BUILD)/pictures/placement.png -bordercolor black -border 140 \
	  -font /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf -fill white -draw "$$(cat $(BUILD)/pictures/pin_marks.mvg)" \
	  -resize 640x -colors 64 doc/images/layout.png
	convert $(REPORTS)/3_7_grt_congestion.png -resize 500x -colors 64 doc/images/congestion.png

# Own checks of the routed layout: utilization, SLVT and strap shares, spare
# places, layers above M7, each followed by a spoiled copy that must fail
# The spares are compared with the list that detailed placement wrote, and
# those in use are judged as logic.
FINAL_DEF := $(RESULTS)/6_final.def
SPARES_LIST := $(RESULTS)/3_5_spares.txt
PYTHON_EXE ?= /opt/eda/bin/python3
FINAL_GDS := $(RESULTS)/6_final.gds
.PHONY: check-layout check-gds
check-layout:
	mkdir -p $(CHECKS)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) SPARES=$(SPARES_LIST) $(USED_SPARES_ENV) openroad -exit -no_init \
	  -no_splash scripts/check_layout.tcl 2>&1 | grep -v '^\[INFO' | tee $(CHECKS)/layout.log
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) OUT=$(CHECKS)/spoiled_layout.def openroad -exit -no_init \
	  -no_splash tests/cases/spoil_layout.tcl 2>&1 | grep spoiled
	! PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHECKS)/spoiled_layout.def SPARES=$(SPARES_LIST) $(USED_SPARES_ENV) openroad \
	  -exit -no_init -no_splash scripts/check_layout.tcl 2>&1 | grep -v '^\[INFO' > $(CHECKS)/spoiled_layout.log
	grep -q 'cells are SLVT' $(CHECKS)/spoiled_layout.log
	grep -qE 'FAIL [0-9]+ spare cells beside [0-9]+ functional cells, [0-9.]+% \(1.5 to 2.5%\)' $(CHECKS)/spoiled_layout.log
	@echo "check-layout: the spoiled copy failed as it must"
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) OUT=$(CHECKS)/spoiled_spare_place.def openroad -exit -no_init \
	  -no_splash tests/cases/spoil_spare_place.tcl 2>&1 | grep spoiled
	! PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHECKS)/spoiled_spare_place.def SPARES=$(SPARES_LIST) $(USED_SPARES_ENV) \
	  openroad -exit -no_init -no_splash scripts/check_layout.tcl 2>&1 | grep -v '^\[INFO' > $(CHECKS)/spoiled_spare_place.log
	grep -qE 'FAIL spare spare_x07_y2_nor2_1 stands at \([0-9]+, [0-9]+\) [A-Z0-9]+, listed at \([0-9]+, [0-9]+\) [A-Z0-9]+$$' \
	  $(CHECKS)/spoiled_spare_place.log
	@echo "check-layout: the copy with a spare moved failed as it must"
ifneq ($(USED_SPARES),)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) OUT=$(CHECKS)/spoiled_used_spare.def openroad -exit -no_init \
	  -no_splash tests/cases/spoil_used_spare.tcl 2>&1 | grep spoiled
	! PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHECKS)/spoiled_used_spare.def SPARES=$(SPARES_LIST) $(USED_SPARES_ENV) openroad \
	  -exit -no_init -no_splash scripts/check_layout.tcl 2>&1 | grep -v '^\[INFO' > $(CHECKS)/spoiled_used_spare.log
	grep -qxF '  FAIL used spare spare_x06_y3_ao22_0 (peek_s0_hit0_select_gate) drives nothing from Y' \
	  $(CHECKS)/spoiled_used_spare.log
	grep -qxF '  FAIL spare spare_x06_y3_aoi22_0 drives peek_s0_hit0_select_gate from Y but is not in the list of used spares' \
	  $(CHECKS)/spoiled_used_spare.log
	@echo "check-layout: the copy with a used spare left open failed as it must"
endif
check-gds:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_gds.py $(FINAL_GDS) $(KIT)/KLayout/asap7.lyp | tee $(CHECKS)/gds.log
	$(PYTHON_EXE) tests/cases/spoil_gds.py $(FINAL_GDS) $(CHECKS)/spoiled.gds
	! $(PYTHON_EXE) scripts/check_gds.py $(CHECKS)/spoiled.gds $(KIT)/KLayout/asap7.lyp > $(CHECKS)/spoiled_gds.log
	grep -q 'shapes on 80/0' $(CHECKS)/spoiled_gds.log
	@echo "check-gds: the spoiled copy failed as it must"

# Whole flow to GDS, the sign-off command and the project's own checks, then
# the routed DEF's checksum
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	md5sum $(RESULTS)/6_final.def; \
	exit $$status

.PHONY: signoff-base
signoff-base: final $(MODEL_COPY)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full || status=1; \
	for check in timing-record hold-buffers check-layout check-routed-floorplan spare-inventory check-gds xcheck \
	  workload-three-shards ir-end-fed; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(RESULTS)/6_final.v || status=1; \
	exit $$status

# Sustained workload of a three-shard build, outside the bench's own runs
# The bench's workload run on a build with SHARDS = 3, which the
# specification allows after synthesis; the figure must stay at 0.95 or more.
# The build is a copy of the top level with that default, since the bench
# sets no parameter of the design, and the bench is told the count.
WORKLOAD3_DIR := $(CHECKS)/workload_three_shards
WORKLOAD3_RTL := $(filter-out rtl/phyllite_lru.sv,$(RTL_FILES)) $(WORKLOAD3_DIR)/phyllite_lru.sv
.PHONY: workload-three-shards
workload-three-shards: $(MODEL_COPY)
	rm -rf $(WORKLOAD3_DIR)
	mkdir -p $(WORKLOAD3_DIR)
	@echo "workload-three-shards: writing models of the instantiated cells from the Liberty"
	yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr \
	  $(WORKLOAD3_DIR)/cells.v"
	@echo "workload-three-shards: building the bench with SHARDS=3"
	sed 's/^\(  parameter int  *SHARDS  *= \)4,/\13,/' rtl/phyllite_lru.sv > $(WORKLOAD3_DIR)/phyllite_lru.sv
	grep -q 'parameter int  *SHARDS  *= 3,' $(WORKLOAD3_DIR)/phyllite_lru.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  -MAKEFLAGS OPT_FAST=-O1 --top-module phyllite_lru_tb -GSHARDS=3 -Mdir $(WORKLOAD3_DIR)/obj \
	  $(WORKLOAD3_DIR)/cells.v tests/icg_model.v tests/sram_models.v $(WORKLOAD3_RTL) $(MODEL_COPY) tb/phyllite_lru_tb.sv > $(WORKLOAD3_DIR)/build.log 2>&1
	@echo "workload-three-shards: running the sustained workload"
	timeout 600 $(WORKLOAD3_DIR)/obj/Vphyllite_lru_tb +test=workload 2>&1 | tee $(WORKLOAD3_DIR)/run.log
	grep -q 'shard enables 7' $(WORKLOAD3_DIR)/run.log
	grep -q '^BENCH PASS' $(WORKLOAD3_DIR)/run.log
	@grep '^FIGURE ops_per_cycle' $(WORKLOAD3_DIR)/run.log

# Worst paths and timing exceptions of a signed-off layout
# Each mode and corner is timed in a session of its own, on the netlist and
# parasitics that the sign-off wrote, so the record follows the layout that
# was signed off. Set RECORD_SIGNOFF to the folder of another sign-off run.
RECORD_DIR := $(CHECKS)/timing_record
RECORD_SIGNOFF ?= $(BUILD)/signoff/full
RECORD_NETLIST ?= $(RECORD_SIGNOFF)/layout/final.v
RECORD_MODES := func shift capture
RECORD_CORNERS := SS TT FF
RECORD_LIB_GROUPS := AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120
record_libs = $(foreach vt,RVT LVT,$(foreach group,$(RECORD_LIB_GROUPS),$(wildcard \
  $(KIT)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(group))).lib*))) \
  $(foreach macro,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'), \
  $(KIT)/lib/NLDM/$(macro).lib)
export RECORD_LIBS_SS = $(call record_libs,SS)
export RECORD_LIBS_TT = $(call record_libs,TT)
export RECORD_LIBS_FF = $(call record_libs,FF)
RECORD_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
record_run = NETLIST=$(1) OUT=$(RECORD_DIR) MACROS="$(RECORD_MACROS)" \
  sta -threads 1 -no_splash -exit scripts/timing_record.tcl
RECORD_RUN = $(call record_run,$(RECORD_NETLIST))

# Clock gates without the condition on their first falling clock arc
# Each of the kit's clock gates has two falling CLK to GCLK arcs, one under
# (ENA) + (!ENA * SE) and one under (!ENA * !SE). With scan_en held at 1 the
# timer disables the falling arc of every gate, and the hold checks on the
# D pins of the registers behind them drop out of shift mode, where sign-off
# times them. The copy read here has no condition on the first arc, and a
# copy that the edit leaves unchanged stops the run.
RECORD_LIBERTY := $(RECORD_DIR)/liberty
record_gates = for lib in $${!libraries}; do \
    case $$lib in \
      *_SEQ_*) copy=$${liberty:-$(RECORD_LIBERTY)}/$$(basename $$lib); \
        sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$lib > $$copy; \
        ! cmp -s $$lib $$copy || exit 1; \
        echo $$copy;; \
      *) echo $$lib;; \
    esac; \
  done

# Time every mode at every corner, then three copies of the constraints that
# must fail: the functional mode with a hold cut inside the ring clock, the
# functional mode with scan_en free, where the cut on the scan inputs has no
# proof, and the capture mode with one clock gate's test enable held. A copy
# of the netlist in which a spare flop drives a net off the scan_en tree must
# fail in the capture mode too.
.PHONY: timing-record
timing-record:
	rm -rf $(RECORD_DIR)
	mkdir -p $(RECORD_LIBERTY)
	@status=0; \
	for corner in $(RECORD_CORNERS); do \
	  libraries=RECORD_LIBS_$$corner; \
	  libs="$$($(record_gates))" || { echo "timing-record FAIL: the clock gates of $$corner were not edited"; exit 1; }; \
	  for mode in $(RECORD_MODES); do \
	    echo "timing-record: timing $$mode at $$corner"; \
	    LIBS="$$libs" SPEF=$(RECORD_SIGNOFF)/parasitics/$$corner.spef SDC=constraints/$$mode.sdc \
	      MODE=$$mode CORNER=$$corner $(RECORD_RUN) > $(RECORD_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^timing-record: (setup|hold|excepted|proof|scan_en)|FAIL' $(RECORD_DIR)/$${mode}_$$corner.log; \
	  done; \
	done; \
	echo $$status > $(RECORD_DIR)/status

	@echo "timing-record: timing the functional mode with a hold cut inside the ring clock"
	! LIBS="$$(libraries=RECORD_LIBS_FF; $(record_gates))" SPEF=$(RECORD_SIGNOFF)/parasitics/FF.spef \
	  SDC=tests/cases/hold_cut_inside.sdc MODE=spoiled CORNER=FF $(RECORD_RUN) > $(RECORD_DIR)/spoiled.log 2>&1
	grep -q 'INSIDE ONE CLOCK spoiled FF' $(RECORD_DIR)/spoiled.log
	grep -q 'timing-record FAIL: 1 excepted endpoints are inside one clock' $(RECORD_DIR)/spoiled.log
	@echo "timing-record: the spoiled copy failed as it must"

	@echo "timing-record: timing the functional mode with scan_en free, under the cut on the scan inputs"
	! LIBS="$$(libraries=RECORD_LIBS_FF; $(record_gates))" SPEF=$(RECORD_SIGNOFF)/parasitics/FF.spef \
	  SDC=tests/cases/si_cut_scan_en_free.sdc MODE=unproven CORNER=FF $(RECORD_RUN) > $(RECORD_DIR)/unproven.log 2>&1
	grep -q 'INSIDE ONE CLOCK unproven FF: set_false_path covers .*/SI ' $(RECORD_DIR)/unproven.log
	grep -Eq 'timing-record FAIL: [0-9]+ excepted endpoints are inside one clock' $(RECORD_DIR)/unproven.log
	@echo "timing-record: the copy with scan_en free failed as it must"

	@echo "timing-record: timing the capture mode with one clock gate's test enable held"
	! LIBS="$$(libraries=RECORD_LIBS_FF; $(record_gates))" SPEF=$(RECORD_SIGNOFF)/parasitics/FF.spef \
	  SDC=tests/cases/capture_enable_held.sdc MODE=enable_held CORNER=FF $(RECORD_RUN) > $(RECORD_DIR)/enable_held.log 2>&1
	grep -Eq 'timing-record FAIL: setup of the rise edge of scan_en is timed at [0-9]+ of [0-9]+ SE pins' \
	  $(RECORD_DIR)/enable_held.log
	@echo "timing-record: the copy with one test enable held failed as it must"

	@echo "timing-record: timing the capture mode with a spare flop that drives a net, off the scan_en tree"
	python3 tests/cases/break_scan_chain.py $(RECORD_NETLIST) $(RECORD_DIR)/spare_used.v --mode spare-used
	! LIBS="$$(libraries=RECORD_LIBS_FF; $(record_gates))" SPEF=$(RECORD_SIGNOFF)/parasitics/FF.spef \
	  SDC=constraints/capture.sdc MODE=spare_used CORNER=FF $(call record_run,$(RECORD_DIR)/spare_used.v) \
	  > $(RECORD_DIR)/spare_used.log 2>&1
	grep -q 'timing-record: scan_en does not reach spare_.*/SE' $(RECORD_DIR)/spare_used.log
	grep -q 'timing-record FAIL: scan_en does not reach every SE pin through buffers alone' $(RECORD_DIR)/spare_used.log
	@echo "timing-record: the copy with a used spare flop off the scan_en tree failed as it must"

	@grep -h '^timing-record: excepted endpoints' $(RECORD_DIR)/*_SS.log | awk \
	  '{ total += $$6 } END { print "timing-record: excepted endpoints at SS, every mode: " total }'
	@test "$$(cat $(RECORD_DIR)/status)" = 0

# Hold buffers by class of path, and the scan links with their clock skew
# Every mode is timed at the fast corner on the parasitics of a sign-off
# run (HOLD_SIGNOFF), with the clock gates edited as for the timing record.
# HOLD_SDC_DIR names another folder of constraints, such as a release's.
HOLD_DIR := $(CHECKS)/hold_buffers
HOLD_SIGNOFF ?= $(BUILD)/signoff/full
HOLD_NETLIST ?= $(HOLD_SIGNOFF)/layout/final.v
HOLD_SDC_DIR ?= constraints
.PHONY: hold-buffers
hold-buffers:
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)/liberty
	@libs="$$(libraries=RECORD_LIBS_FF; liberty=$(HOLD_DIR)/liberty; $(record_gates))" || \
	  { echo "hold-buffers FAIL: the clock gates were not edited"; exit 1; }; \
	status=0; \
	for mode in func shift capture; do \
	  LIBS="$$libs" NETLIST=$(HOLD_NETLIST) SPEF=$(HOLD_SIGNOFF)/parasitics/FF.spef SDC=$(HOLD_SDC_DIR)/$$mode.sdc \
	    MODE=$$mode CORNER=FF OUT=$(HOLD_DIR) $(USED_SPARES_ENV) sta -threads 1 -no_splash -exit scripts/hold_buffers.tcl \
	    > $(HOLD_DIR)/$$mode.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h '^hold-buffers' $(HOLD_DIR)/func.log $(HOLD_DIR)/shift.log $(HOLD_DIR)/capture.log; \
	test $$status = 0
	python3 scripts/hold_buffers.py $(HOLD_DIR) FF $(HOLD_NETLIST) $(USED_SPARES) | tee $(HOLD_DIR)/summary.txt
	@echo "hold-buffers: accounting for a netlist with one hold buffer more, which must fail"
	sed '/^endmodule/i\ HB1xp67_ASAP7_75t_R hold999999 (.A(), .Y());' $(HOLD_NETLIST) > $(HOLD_DIR)/spoiled.v
	grep -q ' hold999999 (' $(HOLD_DIR)/spoiled.v
	! python3 scripts/hold_buffers.py $(HOLD_DIR) FF $(HOLD_DIR)/spoiled.v > $(HOLD_DIR)/spoiled.log
	grep -q 'hold-buffers FAIL: the func list has' $(HOLD_DIR)/spoiled.log
	@echo "hold-buffers: the spoiled copy failed as it must"
	@echo "hold-buffers: reading a func list without the units of its paths, which must fail"
	mkdir -p $(HOLD_DIR)/no_units
	cp $(HOLD_DIR)/buffers_*_FF.txt $(HOLD_DIR)/links_shift_FF.txt $(HOLD_DIR)/no_units/
	sed -i '/^#/!s/ [^ ]* [^ ]*$$//' $(HOLD_DIR)/no_units/buffers_func_FF.txt
	! python3 scripts/hold_buffers.py $(HOLD_DIR)/no_units FF $(HOLD_NETLIST) > $(HOLD_DIR)/no_units.log
	grep -q 'hold-buffers FAIL: .*buffers_func_FF.txt:[0-9]*: 7 fields, expected 9' $(HOLD_DIR)/no_units.log
	@echo "hold-buffers: the list without units failed as it must"
ifneq ($(USED_SPARES),)
	@echo "hold-buffers: accounting for a netlist with one more spare delay cell in use, which must fail"
	sed 's/^\( HB4xp67_ASAP7_75t_R spare_x00_y0_delay_0 (.A(spare_x00_y0_low)\));$$/\1, .Y(spare_x00_y0_delay_0_used));/' \
	  $(HOLD_NETLIST) > $(HOLD_DIR)/spare_delay_used.v
	grep -qF '.Y(spare_x00_y0_delay_0_used)' $(HOLD_DIR)/spare_delay_used.v
	! python3 scripts/hold_buffers.py $(HOLD_DIR) FF $(HOLD_DIR)/spare_delay_used.v $(USED_SPARES) \
	  > $(HOLD_DIR)/spare_delay_used.log
	grep -qE 'hold-buffers FAIL: the func list has [0-9]+ spare delay cells in use, the netlist [0-9]+$$' \
	  $(HOLD_DIR)/spare_delay_used.log
	@echo "hold-buffers: the netlist with one more spare delay cell in use failed as it must"
endif

# Spare cells of the final layout: each cluster with its grid point, its
# offset from it and its cells, then the delay cells of the clusters near the
# ring node timed in series at FF
# The chain of each ring cluster's delay cells runs between two ports, driven
# with SPARE_SLEW_PS (about what a delay cell gives one like it at FF) and
# loaded with one delay cell input. The delay cells are in the INVBUF group of
# the FF files that the timing record reads.
SPARE_INVENTORY := $(CHECKS)/spare_inventory.txt
SPARE_CHAINS := $(CHECKS)/spare_delay_chains.v
SPARE_SLEW_PS := 15
.PHONY: spare-inventory
spare-inventory:
	mkdir -p $(CHECKS)
	rm -f $(SPARE_INVENTORY) $(SPARE_CHAINS)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) OUT=$(SPARE_INVENTORY) CHAINS=$(SPARE_CHAINS) $(USED_SPARES_ENV) \
	  openroad -exit -no_init -no_splash scripts/spare_inventory.tcl 2>&1 | grep -v '^\[INFO'
	LIBS="$(strip $(foreach lib,$(RECORD_LIBS_FF),$(if $(findstring _INVBUF_,$(lib)),$(lib))))" \
	  CHAINS=$(SPARE_CHAINS) OUT=$(SPARE_INVENTORY) SLEW=$(SPARE_SLEW_PS) \
	  sta -threads 1 -no_splash -exit scripts/spare_delay.tcl 2>&1 | tee $(CHECKS)/spare_delay.log
	@echo "spare-inventory: written to $(SPARE_INVENTORY)"

# Clock tree by branch at SS, TT and FF, on the tree step's database
# Writes 4_cts_tree.rpt and 4_cts_tree.csv among the flow's reports.
.PHONY: tree-report
tree-report:
	test -s $(RESULTS)/4_cts.odb
	rm -f $(REPORTS)/4_cts_tree.rpt $(REPORTS)/4_cts_tree.csv
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tree_report.tcl RUN_LOG_NAME_STEM=4_cts_tree
	test -s $(REPORTS)/4_cts_tree.csv
