# Tool commands

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = THREADS=$(THREADS) $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route, for the stock flow and the scripts of flow/
export OPENROAD_EXE := $(shell command -v laypnr)
include tools/equiv.mk
include tools/xcheck.mk
include tools/hold_correlation.mk
