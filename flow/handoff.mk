# Hand-off views

# Take the views from the final stage's results
# Set HANDOFF_RESULTS to the folder of another routed design, such as a saved
# copy of the results. The final stage then does not run.
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SPEF := $(HANDOFF_DIR)/phyllite_lru.spef
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/phyllite_lru_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/phyllite_lru,.gds .v .lef .spef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) $(HANDOFF_LIBS)
HANDOFF_CODE_slow := SS
HANDOFF_CODE_typical := TT
HANDOFF_CODE_fast := FF
MACRO_LIB_FILES := $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32, \
  $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Run layout sessions with the flow's settings and library lists
# Logs and run-time files go to the work folder, apart from the views.
HANDOFF_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  WORK_HOME=$(abspath $(HANDOFF_WORK)) LOG_DIR=$(abspath $(HANDOFF_WORK)) \
  RESULTS_DIR=$(abspath $(HANDOFF_WORK)) REPORTS_DIR=$(abspath $(HANDOFF_WORK)) \
  OBJECTS_DIR=$(abspath $(HANDOFF_WORK)) run

.PHONY: handoff handoff-views handoff-check

# Build the views, then check them
# Each step is a make of its own, so that the views' stamps are taken from
# the routed design that the final stage has just written.
handoff: $(if $(filter $(RESULTS),$(HANDOFF_RESULTS)),final)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

# View inputs
# A view is rebuilt when the content of its inputs changes, as a stage is.
# The stamps hash the routed database, so they are taken only in the make
# that builds the views. Each timing view follows the layout stamp, which
# stands for the parasitics.
ifneq ($(filter handoff-views,$(MAKECMDGOALS)),)
HANDOFF_GDS_IN := $(call STAMP,handoff_gds,$(HANDOFF_RESULTS)/6_final.gds)
HANDOFF_NETLIST_IN := $(call STAMP,handoff_netlist,$(HANDOFF_RESULTS)/6_final.v)
HANDOFF_LAYOUT_IN := $(call STAMP,handoff_layout,$(HANDOFF_ODB) flow/handoff_layout.tcl flow/config.mk \
  $(PLATFORM_DIR)/rcx_patterns.rules)
HANDOFF_SDC_IN = $(call STAMP,handoff_$(1)_sdc,$(HANDOFF_LAYOUT_IN) constraints/$(1).sdc flow/handoff_timing.tcl \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/*_[LR]VT_[SFT][SFT]_*) $(MACRO_LIB_FILES))
HANDOFF_TIMING_IN = $(call STAMP,handoff_$(1)_$(2),$(HANDOFF_LAYOUT_IN) constraints/$(1).sdc \
  flow/handoff_timing.tcl flow/derate_outputs.py \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/*_[LR]VT_$(HANDOFF_CODE_$(2))_*) $(MACRO_LIB_FILES))
endif

handoff-views: $(HANDOFF_VIEWS)

# Copy the layout and netlist of the final stage
$(HANDOFF_DIR)/phyllite_lru.gds: $(HANDOFF_GDS_IN)
	mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.gds $@
$(HANDOFF_DIR)/phyllite_lru.v: $(HANDOFF_NETLIST_IN)
	mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.v $@

# Write the abstract and extract the parasitics
$(HANDOFF_DIR)/phyllite_lru.lef $(HANDOFF_SPEF) &: $(HANDOFF_LAYOUT_IN)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/phyllite_lru.lef) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_layout.tcl RUN_LOG_NAME_STEM=layout

# Write each mode's timing view at each corner in a session of its own
# The view is written from the constraints without their input drivers. The
# timing model counts the clock port's driving cell into every arc (25 ps on
# this kit), and the top brings its own drivers. The port figures of the
# read-back check come from a second session under the whole constraints.
define handoff_timing
$(HANDOFF_DIR)/phyllite_lru_$(1)_$(2).lib $(HANDOFF_WORK)/ports_$(1)_$(2).tsv &: \
    $(call HANDOFF_TIMING_IN,$(1),$(2)) | $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF_WORK)
	sed '/^set_driving_cell/d' constraints/$(1).sdc > $(HANDOFF_WORK)/$(1)_model.sdc
	HANDOFF_CORNERS=$(2) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/$(1)_model.sdc) \
	  HANDOFF_LIB=$(abspath $(HANDOFF_DIR)/phyllite_lru_$(1)_$(2).lib) \
	  $$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=timing_$(1)_$(2)
	python3 flow/derate_outputs.py $(HANDOFF_DIR)/phyllite_lru_$(1)_$(2).lib $(HANDOFF_WORK)/$(1)_model.sdc
	HANDOFF_CORNERS=$(2) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	  HANDOFF_SDC=$(abspath constraints/$(1).sdc) HANDOFF_PORTS=$(abspath $(HANDOFF_WORK)/ports_$(1)_$(2).tsv) \
	  $$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=ports_$(1)_$(2)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_timing,$(mode),$(corner)))))

# Resolve each mode's constraints on the routed tree at every corner
define handoff_constraints
$(HANDOFF_DIR)/phyllite_lru_$(1).sdc: $(call HANDOFF_SDC_IN,$(1)) | $(HANDOFF_SPEF)
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) HANDOFF_SDC=$(abspath constraints/$(1).sdc) \
	  HANDOFF_OUT_SDC=$(abspath $(HANDOFF_DIR)/phyllite_lru_$(1).sdc) \
	  $$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=constraints_$(1)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(mode))))

# Read the views back at the top level
# The tolerance covers the view's lumped port loads: the top's drivers see
# each port net's whole capacitance where the block's own timing sees its
# shielded RC network, which moved the figures at the ports by up to 10 ps
# at the slow corner. An underated arc is off by 25 ps or more.
HANDOFF_TOLERANCE := 15
handoff_readback = HANDOFF_DIR=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SCRATCH=$(4) \
  HANDOFF_PORTS=$(HANDOFF_WORK)/ports_$(2)_$(3).tsv HANDOFF_TOP_SDC=scripts/handoff_top_$(2).sdc \
  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  HANDOFF_SITE_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  HANDOFF_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl HANDOFF_LIBRARIES=$(PLATFORM_DIR)/lib/NLDM \
  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_handoff.tcl

# Spoiled copies for the read-back, each with one fault and the line it must print
HANDOFF_SPOILS := 'edge:func:req_valid stands on the north edge instead of the west edge' \
  'obstruction:func:no obstruction on M3' \
  'pin:func:phyllite_lru_func_slow.lib lacks req_valid' \
  'direction:func:rsp_valid is input in phyllite_lru_func_slow.lib but output in the netlist' \
  'arc:func:clock-to-output of rsp_tag\[3\] is' \
  'shift_arc:shift:input setup of scan_in\[0\] is' \
  'enable:capture:scan_en has no setup check at the top under the capture budgets'

# Check the views, then spoiled copies of them, which must fail
handoff_check = python3 flow/check_handoff.py $(1) --tech-lef $(KIT)/lef/asap7_tech_1x_201209.lef \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
handoff-check:
	$(call handoff_check,$(HANDOFF_DIR))
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff-check: read-back of the $$mode view at $$corner"; \
	  $(call handoff_readback,$(HANDOFF_DIR),$${mode},$${corner},$(HANDOFF_WORK)/top_$${mode}_$${corner}) \
	    > $(HANDOFF_WORK)/readback_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep '^readback:' $(HANDOFF_WORK)/readback_$${mode}_$${corner}.log; \
	done; done; \
	exit $$status
	python3 tests/cases/spoil_handoff.py $(HANDOFF_DIR) $(HANDOFF_WORK)/spoiled
	! $(call handoff_check,$(HANDOFF_WORK)/spoiled) 2>&1 | tee $(HANDOFF_WORK)/spoiled.log
	grep -q 'phyllite_lru.lef names M8 above M7' $(HANDOFF_WORK)/spoiled.log
	grep -q 'phyllite_lru.lef has no VSS pin' $(HANDOFF_WORK)/spoiled.log
	grep -q 'phyllite_lru_func_slow.lib lacks req_valid' $(HANDOFF_WORK)/spoiled.log
	grep -q 'phyllite_lru_shift.sdc is empty' $(HANDOFF_WORK)/spoiled.log
	grep -q 'phyllite_lru_capture_typical.lib: scan_en lacks a setup_rising arc to clk' $(HANDOFF_WORK)/spoiled.log
	grep -q 'phyllite_lru_capture.sdc holds scan_en=1 scan_mode=1 by case analysis, not scan_mode=1' \
	  $(HANDOFF_WORK)/spoiled.log
	grep -q 'phyllite_lru_capture.sdc: scan_en has input delays none' $(HANDOFF_WORK)/spoiled.log
	@for spoil in $(HANDOFF_SPOILS); do \
	  IFS=: read -r fault mode message <<< "$$spoil"; \
	  folder=$(HANDOFF_WORK)/spoiled_$$fault; \
	  python3 tests/cases/spoil_handoff.py $(HANDOFF_DIR) $$folder $$fault || exit 1; \
	  if $(call handoff_readback,$$folder,$${mode},slow,$$folder/top) > $$folder.log 2>&1; then \
	    echo "handoff-check: the read-back passed the spoiled $$fault copy"; exit 1; \
	  fi; \
	  grep -m 1 -e "$$message" $$folder.log || { echo "handoff-check: $$folder.log lacks '$$message'"; exit 1; }; \
	done
	@echo "handoff-check: every spoiled copy failed as it must"
