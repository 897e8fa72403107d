# Routing capacity of the upper layers

# The SRAMs block M1 to M4 and stand as a wall down the middle of the slice,
# so wires across it run on M6, and wires from the north half to the south
# half crowd into the channels between macro columns on M3 and M5. The first
# global route overflowed there by one track in most cells. M5 and M6 carry no
# pin access, so they keep a smaller reserve than the platform's 25%. With
# five working registers (run slice-9) a 10% reserve on M5 left 23 cells over
# after 60 rounds, in the north of the middle channel and over the head
# buffer; at 5% the route converges.
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.10

# No repair after the route
# The first route converges, but twice the incremental routes after timing
# repair stopped the stage on a few overflowing cells after 42 minutes and
# wrote no database (run slice-4), and -allow_congestion does not reach them.
# Repair stays with the clock tree stage, and what the route leaves open is
# for a repair of the routed database.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
