# Phyllite-LRU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
BUILD := build
STAMPS := $(BUILD)/stamps
PLATFORM_DIR := $(BUILD)/platform/asap7_m7
SYNTH_DIR := $(BUILD)/synth
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/layout.mk

# Stock flow on the derived platform
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/flow \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE)
RESULTS := $(BUILD)/flow/results/asap7/phyllite_lru/base
REPORTS := $(BUILD)/flow/reports/asap7/phyllite_lru/base
LOGS := $(BUILD)/flow/logs/asap7/phyllite_lru/base

.PHONY: platform synth floorplan place groute cts route test-hold final

# Stages, each in a make of its own so that it sees the results of the one
# before it
platform:
	$(MAKE) --no-print-directory $(STAMPS)/platform.done
synth: platform
	$(MAKE) --no-print-directory $(STAMPS)/synth.done
floorplan: synth
	$(MAKE) --no-print-directory $(STAMPS)/floorplan.done
place: floorplan
	$(MAKE) --no-print-directory $(STAMPS)/place.done
groute: place
	$(MAKE) --no-print-directory $(STAMPS)/groute.done
cts: place
	$(MAKE) --no-print-directory $(STAMPS)/cts.done
route: cts
	$(MAKE) --no-print-directory $(STAMPS)/route.done
test-hold: route
	$(MAKE) --no-print-directory $(STAMPS)/eco.done
final: test-hold
	$(MAKE) --no-print-directory $(STAMPS)/final.done

# Stage inputs
# A stage is redone when the content of its inputs changes, not their dates:
# each stamp is rewritten only when the hash of its files changes. The flow
# settings include flow/route.mk, whose setup margin every repair reads from
# the floorplan on, so every stage lists it.
STAMP = $(shell flow/stamp.sh $(STAMPS)/$(1).in $(2))
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_IN := $(call STAMP,platform,flow/platform.py $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl)
SYNTH_IN := $(call STAMP,synth,design.json $(RTL_FILES) tools/synth.tcl tools/tools.mk \
  constraints/func.sdc $(wildcard $(KIT)/lib/NLDM/*_[LR]VT_SS_*) $(wildcard $(KIT)/lib/NLDM/fakeram*.lib) \
  $(PLATFORM_DIR)/removed.txt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef)
FLOORPLAN_IN := $(call STAMP,floorplan,$(SYNTH_DIR)/phyllite_lru.v flow/config.mk flow/route.mk constraints/func.sdc \
  flow/macros.tcl flow/tapcell.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(PLATFORM_DIR)/setRC.tcl)
PLACE_IN := $(call STAMP,place,$(RESULTS)/2_floorplan.odb flow/config.mk flow/route.mk flow/scan_stitch.tcl \
  flow/pins_fix.tcl flow/pins_release15.tcl \
  flow/spares.tcl flow/spare_grid.tcl flow/spares_fix.tcl flow/place_repair.tcl)
GROUTE_IN := $(call STAMP,groute,$(RESULTS)/3_6_place_repair_timing.odb flow/config.mk \
  flow/global_route.tcl flow/route_layers.tcl flow/images.tcl)
CTS_IN := $(call STAMP,cts,$(RESULTS)/3_6_place_repair_timing.odb flow/config.mk flow/route.mk tools/layout.mk \
  flow/cts_setup.tcl flow/clock_top.tcl flow/cts_repair.tcl flow/crossing_report.tcl flow/clock_report.tcl \
  flow/port_registers.tcl flow/tree_report.tcl \
  flow/scan_reorder.tcl flow/ring_reset_delay.tcl flow/shift_hold.tcl flow/capture_hold.tcl \
  constraints/func.sdc constraints/shift.sdc \
  constraints/capture.sdc)
ROUTE_IN := $(call STAMP,route,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk flow/route.mk \
  tools/layout.mk flow/route_setup.tcl flow/route_layers.tcl tools/route_repair.tcl tools/hold_margins.tcl \
  scripts/hold_classes.tcl flow/port_registers.tcl constraints/func.sdc)
ECO_IN := $(call STAMP,eco,$(RESULTS)/5_3_fillcell.odb constraints/capture.sdc flow/config.mk flow/route.mk \
  tools/layout.mk tools/eco_test_hold.tcl tools/hold_margins.tcl scripts/hold_classes.tcl flow/port_registers.tcl)
FINAL_IN := $(call STAMP,final,$(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.sdc flow/config.mk flow/route.mk \
  flow/final_setup.tcl flow/final_report.tcl flow/write_dont_touch.tcl flow/clock_report.tcl flow/port_registers.tcl)

# Reference model with opcode 3 as peek
# model/lru_model.sv is release 1.5's model, which answers opcode 3 with
# ERROR; the bench and the checks use a copy with model/peek.patch applied.
MODEL_COPY := $(BUILD)/model/lru_model.sv
$(MODEL_COPY): model/lru_model.sv model/peek.patch
	mkdir -p $(dir $@)
	patch -s -o - model/lru_model.sv model/peek.patch > $@.tmp
	mv $@.tmp $@

# Derive the seven-layer platform
$(STAMPS)/platform.done: $(PLATFORM_IN)
	python3 flow/platform.py $(PLATFORM_DIR)
	touch $@

# Synthesize at the slow corner
$(STAMPS)/synth.done: $(SYNTH_IN)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTH_CMD) $(SYNTH_DIR) $(SYNTH_DIR)/files.f $(PLATFORM_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $(SYNTH_DIR)/phyllite_lru.v
	touch $@

# Floorplan: macros, pins, taps, power grid and scan flops
$(STAMPS)/floorplan.done: $(FLOORPLAN_IN)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	touch $@

# Placement with scan stitching and timing repair
$(STAMPS)/place.done: $(PLACE_IN)
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	touch $@

# Trial global route of the placement, congestion map and pictures
$(STAMPS)/groute.done: $(GROUTE_IN)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=3_7_grt
	QT_QPA_PLATFORM=offscreen RESULTS=$(RESULTS) REPORTS=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -gui -exit flow/images.tcl 2>&1 | tee $(LOGS)/3_7_grt_images.log
	touch $@

# Clock tree with hold repair at both corners, in the functional mode, then
# in shift mode and in capture mode
# The tree starts from the repaired placement, which the stock step reads
# under the name 3_place.odb.
$(STAMPS)/cts.done: $(CTS_IN)
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	cp constraints/shift.sdc $(RESULTS)/4_2_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -s $(RESULTS)/4_2_shift_hold.odb
	cp constraints/capture.sdc $(RESULTS)/4_3_capture.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/capture_hold.tcl RUN_LOG_NAME_STEM=4_3_capture_hold
	test -s $(RESULTS)/4_3_capture_hold.odb
	cp $(RESULTS)/4_3_capture_hold.odb $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tree_report.tcl RUN_LOG_NAME_STEM=4_cts_tree
	test -s $(REPORTS)/4_cts_tree.csv
	touch $@

# Global and detailed routing, then fill
$(STAMPS)/route.done: $(ROUTE_IN)
	$(ORFS) do-route
	touch $@

# Hold repair of the test modes on the routed design, under the capture
# constraints, which time the shift paths and scan_en
# The stage reads the route stage's filled database, which it never changes,
# so that it gives the same result when it runs again.
$(STAMPS)/eco.done: $(ECO_IN)
	cp constraints/capture.sdc $(RESULTS)/5_4_capture.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/eco_test_hold.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(RESULTS)/5_4_eco.odb
	touch $@

# Final database, DEF, netlist and parasitics, then the GDS
# The final step reads the repaired design under the route stage's name.
$(STAMPS)/final.done: $(FINAL_IN)
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	test -s $(RESULTS)/6_final.gds
	touch $@
include scripts/checks.mk
include scripts/startup.mk
include scripts/ir.mk
include flow/handoff.mk
include murphi/model.mk
