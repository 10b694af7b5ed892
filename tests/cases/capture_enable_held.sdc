# Capture constraints with one clock gate's test enable held

source constraints/capture.sdc

# Hold the test enable of one gate, so that the timing record must find
# that pin untimed from scan_en
set_case_analysis 0 [get_pins g_shard[1].u_shard.u_wb_gate.u_icg/SE]
