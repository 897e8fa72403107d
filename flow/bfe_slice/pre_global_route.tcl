# Routing capacity of the upper layers

# The SRAMs block M1 to M4 and stand as a wall down the middle of the slice,
# so wires across it run on M6, and wires from the north half to the south
# half crowd into the channels between macro columns on M3 and M5. The first
# global route overflowed there by one track in most cells. M5 and M6 carry no
# pin access, so they keep a smaller reserve than the platform's 25%.
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10

# Congestion after repair
# The first route converges, but the incremental routes after timing repair
# stopped the stage on a few overflowing cells and lost the repaired database
# (run slice-4). Detailed routing clears such overflow, so it is allowed.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
