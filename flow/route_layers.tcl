# Routing layers

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave a quarter of M2 to M4 to pin access and the detailed router, and less
# of M5 to M7
# No cell pin lies above M4, and the straps there are blockages of their own,
# so the stock quarter held back on the upper layers only kept long nets on
# M2 and M4. The last global-route overflow was on those layers, where the
# response FIFOs of three shards meet the eviction nets on their way east.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
