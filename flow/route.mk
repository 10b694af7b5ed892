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
# Setup is repaired to the +120 ps that sign-off must keep at SS, not to
# zero. The tree clocks the gated branches up to about 50 ps after the
# plain leaves, and at a margin of zero the worst path's slack was left to
# where placement put it (+61.5 ps at sign-off, against +86.2 ps before).
# At 90 the worst path of the layout with the peek, shard 0's extra-pass
# decision into s1_more_pass, kept +102.1 ps at the last stage; sign-off
# read release 1.5's layout 6.6 ps above that stage.
export SETUP_SLACK_MARGIN = 120
# Shift-mode hold repair after the tree (shift_hold.tcl)
export SHIFT_HOLD_MARGIN = 10
# Hold margins of the routed-design repairs, by class of end
# Each is the 5 ps that sign-off must keep at FF plus the most that the
# flow's slack exceeded sign-off's at the class's 20 worst ends of the
# release 1.4 layout, in any mode, rounded up to 0.5 ps. A class on which the
# flow reads less slack than sign-off gets 0. Register to register on clk is
# the repair's own margin, and every other class differs from it by a path
# margin. The differences are given in ps, the flow's slack less sign-off's.
# Register to register on clk: +4.0 in func, +2.9 in shift and capture
export ROUTED_HOLD_MARGIN_CLK_REGISTERS = 9
# Register to register on ring_clk: +6.4
export ROUTED_HOLD_MARGIN_RING_CLK_REGISTERS = 11.5
# Scan links: +2.4
export ROUTED_HOLD_MARGIN_SCAN_LINKS = 7.5
# Memory input pins: +10.1, from the SRAM clock feed wires, which extract
# slower at sign-off
export ROUTED_HOLD_MARGIN_MEMORY_INPUTS = 15.5
# Ring inputs: +9.4 in func, +8.3 in shift and capture
export ROUTED_HOLD_MARGIN_RING_INPUTS = 14.5
# Ring outputs: +3.3 in func, -11.2 in shift and capture
export ROUTED_HOLD_MARGIN_RING_OUTPUTS = 8.5
# Request inputs: +2.9 in func, +1.0 in shift and capture
export ROUTED_HOLD_MARGIN_REQUEST_INPUTS = 8
# req_ready: -19.9
export ROUTED_HOLD_MARGIN_REQUEST_OUTPUTS = 0
# Response, eviction and scan inputs: +3.0 in func, on scan_in[3], and +1.0
# in shift and capture
export ROUTED_HOLD_MARGIN_OTHER_INPUTS = 8.5
# Response, eviction and scan outputs: -14.5
export ROUTED_HOLD_MARGIN_OTHER_OUTPUTS = 0

# Hold margins of the capture-mode repair on the routed design
# The same rule, from the differences that the capture mode itself showed on
# the release 1.4 layout. The ring registers are on clk in this mode, so
# their class keeps the functional margin and has no ends here.
# Register to register on clk: +2.9
export CAPTURE_HOLD_MARGIN_CLK_REGISTERS = 8
export CAPTURE_HOLD_MARGIN_RING_CLK_REGISTERS = 11.5
# Scan links: +2.4
export CAPTURE_HOLD_MARGIN_SCAN_LINKS = 7.5
# Memory input pins: +10.1
export CAPTURE_HOLD_MARGIN_MEMORY_INPUTS = 15.5
# Ring inputs: +8.3
export CAPTURE_HOLD_MARGIN_RING_INPUTS = 13.5
# Ring outputs: -11.2
export CAPTURE_HOLD_MARGIN_RING_OUTPUTS = 0
# Request inputs: +1.0
export CAPTURE_HOLD_MARGIN_REQUEST_INPUTS = 6
# req_ready: -21.6
export CAPTURE_HOLD_MARGIN_REQUEST_OUTPUTS = 0
# Response, eviction and scan inputs, scan_en among them: +1.0
export CAPTURE_HOLD_MARGIN_OTHER_INPUTS = 6.5
# Response, eviction and scan outputs: -16.2
export CAPTURE_HOLD_MARGIN_OTHER_OUTPUTS = 0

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
