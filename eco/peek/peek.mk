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
