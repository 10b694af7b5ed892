# Layout settings that hold the router's own options

# Clock tree
# Bound all skew, so that the tree builder spends none on timing, and copy no
# gate of the clock network, so that the ring clock mux stays one cell. The
# bound is 15 ps because every register is a port register in the test
# modes and must stay within 30 ps of the mean at SS, where a branch spreads
# about 1.8 times as wide as at FF.
export CTS_ARGS = -max_skew 15 -no_gate_clones

# Hold repair
# Pad only the ends that miss the margin. By default the repair also pads
# ends that meet it narrowly, which on the scan links came to thousands of
# buffers after each of the tree and global routing.
export HOLD_REPAIR_ARGS = -hold_missed_only

# Timing repair on the routed design
export POST_DETAIL_ROUTE_TCL = $(CURDIR)/tools/route_repair.tcl
