# LAYER RESERVES
# The spine's buses meet at the hub, where the vertical layers ran about 1,000 tracks over the
# stock reserve of a quarter of each layer, while every such edge still had free tracks. M6 keeps
# 15% in reserve, M4 12% and M2, which the cell pins crowd at the hub, 8%. The vertical ones keep
# 4%, because at 8% one edge at the hub still overflowed by a track on M3, M5 or M7 from one
# layout to the next. At 10% on M2 one edge beside the landing fence of u_bank3 stayed a track
# over, with free tracks left, and at 15% on M4 one edge among the decode and crossbar nets at the hub
# did the same while M4 as a whole was 17% used.
set_global_routing_layer_adjustment M2 0.08
set_global_routing_layer_adjustment M3 0.04
set_global_routing_layer_adjustment M4 0.12
set_global_routing_layer_adjustment M5 0.04
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.04
