# Clock tree, routing and finishing settings for phyllite_lru

# Clock tree
# Timing repair waits for the hook, which first hangs the SRAM clocks on the
# tree and reads the constraints again, so that port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc

# Timing repair
# Hold is repaired after the tree and again after global routing, each time
# on that step's parasitics. A wider margin pads the same ends twice.
export HOLD_SLACK_MARGIN = 5
# Setup is repaired to the margin that the sign-off target keeps at SS, not
# to zero. The tree clocks the gated branches up to about 50 ps after the
# plain leaves, and at a margin of zero the worst path's slack was left to
# where placement put it (+61.5 ps at sign-off, against +86.2 ps before).
export SETUP_SLACK_MARGIN = 90
# Shift-mode hold repair after the tree (shift_hold.tcl)
export SHIFT_HOLD_MARGIN = 10

# The ring clock passes a mux that scan_mode selects, and a report from its
# ports may never end there
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl

# Fill
# Plain fillers only: decap cells carry M1 shapes that can break spacing to
# wires once the rows are routed.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
