# Opcode 3 as peek: the patched copy, its synthesis and the metal-only change

PEEK_DIR := $(BUILD)/eco/peek
PEEK_SRC := $(PEEK_DIR)/src
PEEK_SYNTH := $(PEEK_DIR)/synth
PEEK_PATCHES := $(sort $(wildcard eco/peek/*.patch))
PEEK_COPY_IN := $(call STAMP,peek_copy,design.json $(RTL_FILES) tb/phyllite_lru_tb.sv model/lru_model.sv \
  $(wildcard murphi/*) $(PEEK_PATCHES) eco/peek/design.py)
PEEK_SYNTH_IN := $(call STAMP,peek_synth,$(PEEK_COPY_IN) tools/synth.tcl tools/tools.mk constraints/func.sdc \
  $(PLATFORM_DIR)/removed.txt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef)

.PHONY: peek-copy peek-synth

peek-copy:
	$(MAKE) --no-print-directory $(STAMPS)/peek_copy.done
peek-synth: platform
	$(MAKE) --no-print-directory $(STAMPS)/peek_synth.done

# Copy the frozen sources and apply the patches
$(STAMPS)/peek_copy.done: $(PEEK_COPY_IN)
	rm -rf $(PEEK_SRC)
	mkdir -p $(PEEK_SRC)
	cp -r rtl tb model murphi $(PEEK_SRC)/
	for patch in $(PEEK_PATCHES); do echo "peek: applying $$patch"; patch -p1 -d $(PEEK_SRC) < $$patch || exit 1; done
	python3 eco/peek/design.py design.json $(PEEK_SRC) $(PEEK_DIR)/design.json
	touch $@

# Synthesize the copy with the base script
$(STAMPS)/peek_synth.done: $(PEEK_SYNTH_IN) $(STAMPS)/peek_copy.done
	mkdir -p $(PEEK_SYNTH)
	python3 -c 'import json; print("\n".join(json.load(open("$(PEEK_DIR)/design.json"))["files"]))' \
	  > $(PEEK_SYNTH)/files.f
	$(SYNTH_CMD) $(PEEK_SYNTH) $(PEEK_SYNTH)/files.f $(PLATFORM_DIR) 2>&1 | tee $(PEEK_SYNTH)/synth.log
	test -s $(PEEK_SYNTH)/phyllite_lru.v
	touch $@

# Metal-only change on release 1.5's routed database
# The change reads the changed pins' slack from release 1.5's sign-off
# (BASE_SIGNOFF), so make signoff runs that first. The changed layout is the
# flow variant peek, whose report and GDS steps are the flow's own.
PEEK_RESULTS := $(BUILD)/flow/results/asap7/phyllite_lru/peek
PEEK_PLAN := $(PEEK_DIR)/plan
PEEK_CHANGE := $(PEEK_DIR)/change
PEEK_ROUTE := $(PEEK_DIR)/route
BASE_SIGNOFF ?= $(BUILD)/signoff/full
PEEK_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
PEEK_ECO_IN := $(call STAMP,peek_eco,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc \
  $(BASE_SIGNOFF)/layout/final.v $(BASE_SIGNOFF)/parasitics/SS.spef $(BASE_SIGNOFF)/parasitics/FF.spef \
  eco/peek/change.tcl eco/peek/pin_slack.tcl eco/peek/route.tcl eco/peek/splice.py eco/peek/assemble.tcl \
  flow/write_dont_touch.tcl constraints/func.sdc flow/config.mk)

.PHONY: eco
eco: final
	$(MAKE) --no-print-directory $(STAMPS)/peek_eco.done

$(STAMPS)/peek_eco.done: $(PEEK_ECO_IN)
	@test -s $(BASE_SIGNOFF)/parasitics/SS.spef || \
	  { echo "eco: release 1.5's sign-off is missing from $(BASE_SIGNOFF); run make signoff-base first"; exit 1; }
	rm -rf $(PEEK_PLAN) $(PEEK_CHANGE) $(PEEK_ROUTE) $(PEEK_RESULTS)
	mkdir -p $(PEEK_PLAN) $(PEEK_CHANGE) $(PEEK_ROUTE) $(PEEK_RESULTS)
	PLAN_ONLY=1 ODB=$(RESULTS)/6_final.odb OUT=$(PEEK_PLAN) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit eco/peek/change.tcl 2>&1 | tee $(PEEK_PLAN)/plan.log
	for corner in SS FF; do \
	  libraries=RECORD_LIBS_$$corner; \
	  LIBS="$${!libraries}" NETLIST=$(BASE_SIGNOFF)/layout/final.v SPEF=$(BASE_SIGNOFF)/parasitics/$$corner.spef \
	    SDC=constraints/func.sdc MACROS="$(PEEK_MACROS)" CORNER=$$corner PINS=$(PEEK_PLAN)/pins.tsv \
	    OUT=$(PEEK_PLAN)/slack_$$corner.txt sta -threads 1 -no_splash -exit eco/peek/pin_slack.tcl \
	    2>&1 | tee $(PEEK_PLAN)/slack_$$corner.log | grep pin-slack || exit 1; \
	done
	paste $(PEEK_PLAN)/slack_SS.txt $(PEEK_PLAN)/slack_FF.txt | awk -F'\t' \
	  'BEGIN { print "# pin\tsetup at SS, func (ps)\thold at FF, func (ps)" } \
	   $$1 != $$3 { print "eco: the slack files disagree at " $$1 > "/dev/stderr"; exit 1 } \
	   { print $$1 "\t" $$2 "\t" $$4 }' > $(PEEK_PLAN)/slack.tsv
	SLACK=$(PEEK_PLAN)/slack.tsv ODB=$(RESULTS)/6_final.odb OUT=$(PEEK_CHANGE) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit eco/peek/change.tcl 2>&1 | tee $(PEEK_CHANGE)/change.log
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PEEK_CHANGE)/patched.def NETS=$(PEEK_CHANGE)/rerouted.txt \
	  OUT=$(PEEK_ROUTE)/routed.def THREADS=$(THREADS) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit eco/peek/route.tcl > $(PEEK_ROUTE)/route.log 2>&1 \
	  || { tail -20 $(PEEK_ROUTE)/route.log; exit 1; }
	grep 'peek-route\|Number of violations' $(PEEK_ROUTE)/route.log
	python3 eco/peek/splice.py $(PEEK_CHANGE)/patched.def $(PEEK_ROUTE)/routed.def $(PEEK_CHANGE)/rerouted.txt \
	  $(PEEK_ROUTE)/spliced.def
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PEEK_ROUTE)/spliced.def DONT_TOUCH=$(PEEK_CHANGE)/patched.dont_touch \
	  ODB=$(PEEK_RESULTS)/6_1_fill.odb $(OPENROAD_EXE) -no_init -no_splash -exit eco/peek/assemble.tcl \
	  2>&1 | grep 'peek-assemble'
	cp $(RESULTS)/6_final.sdc $(PEEK_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(PEEK_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=peek do-6_report
	$(ORFS) FLOW_VARIANT=peek do-gds
	test -s $(PEEK_RESULTS)/6_final.gds
	touch $@

# Masks of the changed layout against release 1.5
# The held layers' merged shapes must equal release 1.5's. A run that holds
# M2, which the change rewires, must fail.
PEEK_MASKS := $(CHECKS)/peek/masks
.PHONY: mask-compare
mask-compare:
	mkdir -p $(PEEK_MASKS)
	$(PYTHON_EXE) eco/peek/mask_compare.py $(RESULTS)/6_final.gds $(PEEK_RESULTS)/6_final.gds M1,V5,M6,V6,M7 \
	  | tee $(PEEK_MASKS)/masks.log
	! $(PYTHON_EXE) eco/peek/mask_compare.py $(RESULTS)/6_final.gds $(PEEK_RESULTS)/6_final.gds M2 \
	  > $(PEEK_MASKS)/spoiled.log
	grep -q 'mask-compare FAIL: held layer M2 differs' $(PEEK_MASKS)/spoiled.log
	@echo "mask-compare: holding M2, which the change rewires, failed as it must"

# Rerouted nets against the goal of the change's configuration
.PHONY: peek-rerouted
peek-rerouted:
	@listed=$$(grep -c . $(PEEK_CHANGE)/rerouted.txt); \
	goal=$$(awk '/figure = "nets_rerouted"/ { found = 1 } found && /^max/ { print $$3; exit }' signoff/phyllite_lru_peek.toml); \
	echo "peek-rerouted: the change's list holds $$listed nets, the goal $$goal"; \
	test "$$listed" = "$$goal"

# Release 1.5's sign-off, the change, and the change's sign-off
# Release 1.5's routed DEF must keep its checksum, which the run prints.
.PHONY: signoff signoff-peek
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	md5sum $(RESULTS)/6_final.def; \
	$(MAKE) --no-print-directory signoff-peek || status=1; \
	exit $$status

signoff-peek: eco peek-synth
	@status=0; \
	signoff run signoff/phyllite_lru_peek.toml -j $(THREADS) --out $(BUILD)/signoff/peek || status=1; \
	for check in mask-compare peek-rerouted peek-slack peek-checks; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Slack of the changed pins on the changed layout, against release 1.5
PEEK_SIGNOFF ?= $(BUILD)/signoff/peek
PEEK_SLACK := $(CHECKS)/peek/slack
.PHONY: peek-slack
peek-slack:
	rm -rf $(PEEK_SLACK)
	mkdir -p $(PEEK_SLACK)
	for corner in SS FF; do \
	  libraries=RECORD_LIBS_$$corner; \
	  LIBS="$${!libraries}" NETLIST=$(PEEK_SIGNOFF)/layout/final.v SPEF=$(PEEK_SIGNOFF)/parasitics/$$corner.spef \
	    SDC=constraints/func.sdc MACROS="$(PEEK_MACROS)" CORNER=$$corner PINS=$(PEEK_CHANGE)/pins.tsv \
	    OUT=$(PEEK_SLACK)/slack_$$corner.txt sta -threads 1 -no_splash -exit eco/peek/pin_slack.tcl \
	    2>&1 | tee $(PEEK_SLACK)/slack_$$corner.log | grep pin-slack || exit 1; \
	done
	paste $(PEEK_SLACK)/slack_SS.txt $(PEEK_SLACK)/slack_FF.txt <(grep -v '^#' $(PEEK_CHANGE)/pins.tsv) | awk -F'\t' \
	  'BEGIN { print "# pin\tsetup at SS, func (ps)\thold at FF, func (ps)\tnew net" } \
	   $$1 != $$3 || $$1 != $$5 { print "peek-slack: the slack files disagree at " $$1 > "/dev/stderr"; exit 1 } \
	   { print $$1 "\t" $$2 "\t" $$4 "\t" $$7 }' > $(PEEK_SLACK)/slack.tsv
	python3 eco/peek/slack_summary.py $(PEEK_PLAN)/slack.tsv $(PEEK_SLACK)/slack.tsv | tee $(PEEK_SLACK)/summary.txt

# Bench of the patched copy
# Coverage and mutants of the copy run in its full sign-off only: with them
# CI took 21.3 minutes at four threads, over its 20.
.PHONY: peek-function
peek-function: peek-copy
	signoff run signoff/phyllite_lru_peek.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/peek_function

# Picture of the change's nets and spares in the band
.PHONY: peek-picture
peek-picture:
	mkdir -p $(BUILD)/pictures doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PEEK_RESULTS)/6_final.def \
	  SPARES=$(PEEK_CHANGE)/spares.tsv NETS=$(PEEK_CHANGE)/rerouted.txt OUT=$(BUILD)/pictures/peek.png \
	  openroad -gui -exit -no_init -no_splash eco/peek/picture.tcl
	convert $(BUILD)/pictures/peek.png -resize 700x -colors 64 doc/images/peek.png
