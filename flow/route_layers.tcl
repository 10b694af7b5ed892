# Routing layers

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave a quarter of M2 and M3 to pin access and the detailed router, and
# less of M4 to M7
# Cell pins lie on M1 and are reached through M2 and M3. M4 holds only the
# macros' pins, at the channel edges, and no cell pin lies above it, while
# the straps there are blockages of their own. The stock quarter held back
# on M4 overflowed it by one track at a few gcells in the logic band, where
# the detailed router found free tracks, and on the upper layers it only
# kept long nets on M2 and M4.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
