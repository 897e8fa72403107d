# Routing over the slices

# The global router gives a block macro no capacity on any layer, M7 included,
# although the slice's view obstructs only M1 to M6. Every bus between the
# north and south edges then overflows over the slices (run top-6, and a
# probe of its clock tree database where M7 over the slices came back once
# the slices were typed CORE). The slices are typed CORE from the end of pin
# access until the global routes and antenna repair are done, and BLOCK again
# in post_global_route.tcl. Pin access and detailed routing read them as
# blocks with their real obstructions.
global slice_master

# Reserve on M5 and M7
# The platform keeps 25% of every layer's tracks back. M5 and M7 carry no pin
# access at the top, and the west strip's vertical tracks and M7 over the
# slices are what bind (run top-8b), so they keep 10%, as the slice's M5 and
# M6 do.
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M7 0.10

# Nets that would have to cross a slice sideways, which the corridor buffers
# of the placement and tree stages should have left at none
source $::env(TOP_FLOW_DIR)/sideways.tcl
report_sideways
set slice_master [[ord::get_db] findMaster bfe_slice]
if {$slice_master eq "NULL"} {
  utl::error FLW 960 "No bfe_slice master in the database"
}

rename pin_access pin_access_of_blocks
proc pin_access {args} {
  global slice_master
  pin_access_of_blocks {*}$args
  $slice_master setType CORE
  utl::info FLW 961 "bfe_slice typed CORE for global routing."
}

# Non-default rules held back from global routing
# With the clock trunk's double-width rule and the tree builder's on its root
# nets, global routing of run top-8c left about 800 overflow after 30 rounds,
# 200 of it in one cell beside u_slice_1's clock pin on clock_column_1_0, and
# then began a new set of 30 rounds with the rule dropped from one clock net
# after another. The rules are taken off here and put back in
# post_global_route.tcl, so that detailed routing builds the nets with them
# inside guides that were found without them.
global held_rules
set held_rules {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend held_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 963 "[expr {[llength $held_rules] / 2}] non-default rules held back from global routing."

# No incremental route after the first
# The flow's stage ends with an incremental route around power recovery,
# which is off here (RECOVER_POWER 0), so it changes nothing. With the
# overflow that the first route leaves, that incremental route stops the
# stage without a database (GRT-0116, run top-8d), so it is skipped.
if {[info commands global_route_of_flow] eq ""} {
  rename global_route global_route_of_flow
}
proc global_route {args} {
  if {("-start_incremental" in $args || "-end_incremental" in $args) && !$::env(RECOVER_POWER)} {
    utl::info FLW 965 "Incremental global route skipped: power recovery is off, so no net changed."
    return
  }
  global_route_of_flow {*}$args
}

# Antenna repair in post_global_route.tcl only
# The flow's own antenna step ends with check_placement, which fails while the
# slices are typed CORE, since they stand in no row (DPL-0033, run top-8e).
# post_global_route.tcl repairs antennas with the slices still CORE and types
# them BLOCK again before it checks the placement.
set ::env(SKIP_ANTENNA_REPAIR) 1

# No repair after the route
# The incremental routes after repair stopped the slice's stage twice on a few
# overflowing cells (GRT-0116) without writing a database. What the route
# leaves open is for a repair of the routed database.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
