# Hand-off views

# Take the views from the final stage's results
# Set HANDOFF_RESULTS to the folder of another routed design, such as a saved
# copy of the results. The final stage then does not run.
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/phyllite_lru,.gds .v .lef .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SPEF := $(HANDOFF_DIR)/phyllite_lru.spef

# Run layout sessions with the flow's settings and library lists
# Logs and run-time files go to the work folder, apart from the views.
HANDOFF_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  WORK_HOME=$(abspath $(HANDOFF_WORK)) LOG_DIR=$(abspath $(HANDOFF_WORK)) \
  RESULTS_DIR=$(abspath $(HANDOFF_WORK)) REPORTS_DIR=$(abspath $(HANDOFF_WORK)) \
  OBJECTS_DIR=$(abspath $(HANDOFF_WORK)) run

.PHONY: handoff handoff-views handoff-check

# Build the views, then check them
handoff: $(if $(filter $(RESULTS),$(HANDOFF_RESULTS)),final)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_VIEWS)

# Copy the layout and netlist of the final stage
$(HANDOFF_DIR)/phyllite_lru.gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/phyllite_lru.v: $(HANDOFF_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Write the abstract and extract the parasitics
$(HANDOFF_DIR)/phyllite_lru.lef $(HANDOFF_SPEF) &: $(HANDOFF_ODB) flow/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/phyllite_lru.lef) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_layout.tcl RUN_LOG_NAME_STEM=layout

# Drop the input drivers from the functional constraints
# The timing model can count the clock port's driving cell into every arc
# (25 ps on this kit), and the top brings its own drivers.
$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# Write each corner's timing view in a session of its own
$(HANDOFF_DIR)/phyllite_lru_%.lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_WORK)/func_model.sdc \
    flow/handoff_timing.tcl
	HANDOFF_CORNERS=$* HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/func_model.sdc) HANDOFF_LIB=$(abspath $@) \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=timing_$*

# Resolve each mode's constraints on the routed tree at every corner
$(HANDOFF_DIR)/phyllite_lru_%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) constraints/%.sdc flow/handoff_timing.tcl
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) HANDOFF_SDC=$(abspath constraints/$*.sdc) \
	  HANDOFF_OUT_SDC=$(abspath $@) \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=constraints_$*

# Check the views, then a spoiled copy of them, which must fail
handoff_check = python3 flow/check_handoff.py $(1) --tech-lef $(KIT)/lef/asap7_tech_1x_201209.lef \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
handoff-check:
	$(call handoff_check,$(HANDOFF_DIR))
	python3 tests/cases/spoil_handoff.py $(HANDOFF_DIR) $(HANDOFF_WORK)/spoiled
	! $(call handoff_check,$(HANDOFF_WORK)/spoiled) 2>&1 | tee $(HANDOFF_WORK)/spoiled.log
	grep -q 'phyllite_lru.lef names M8 above M7' $(HANDOFF_WORK)/spoiled.log
	grep -q 'phyllite_lru.lef has no VSS pin' $(HANDOFF_WORK)/spoiled.log
	grep -q 'phyllite_lru_slow.lib lacks req_valid' $(HANDOFF_WORK)/spoiled.log
	grep -q 'phyllite_lru_shift.sdc is empty' $(HANDOFF_WORK)/spoiled.log
	@echo "handoff-check: the spoiled copy failed as it must"
