# Layout settings for phyllite_lru

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build

# Design
export DESIGN_NAME = phyllite_lru
export DESIGN_NICKNAME = phyllite_lru
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_DIR)/platform/asap7_m7
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/phyllite_lru.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Cells and macros
export ASAP7_USE_VT = LVT RVT
MACROS = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Bar flops without a scan twin and latches besides the platform's own list.
# The platform sets this list outright, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Floorplan
# A core of 5741 sites by 918 rows is 310.0 by 247.9 um. A ring of 48 sites
# (2.592 um) at the sides and 8 rows (2.16 um) at the top and bottom keeps
# the pins clear and makes the die 315.198 by 252.18 um, 1.25:1.
export CORE_AREA = 2.592 2.16 312.606 250.02
export DIE_AREA = 0 0 315.198 252.18
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
# Pins at release 1.5's places once the placement without pins is done
export POST_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_fix.tcl
export PIN_PLACES = $(FLOW_DIR)/pins_release15.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares_fix.tcl
export TNS_END_PERCENT = 100

# Clock tree, routing and finishing
include $(FLOW_DIR)/route.mk
