# Capture constraints with one clock gate's test enable cut

source constraints/capture.sdc

# Drop the hold check of scan_en at one gate, so that the timing record must
# find that pin untimed on the rising and falling edge
set_false_path -hold -from [get_ports scan_en] -to [get_pins g_shard[1].u_shard.u_wb_gate.u_icg/SE]
