# Functional constraints with a hold cut inside the ring clock

source constraints/func.sdc

# Cut hold on one path of the ring domain, which the timing record must report
set_false_path -hold -from [get_pins {u_counter_cdc.dst_data[117]$_DFF_P_/CLK}] \
  -to [get_pins {u_ring_node.ring_out_data[21]$_DFF_P_/D}]
