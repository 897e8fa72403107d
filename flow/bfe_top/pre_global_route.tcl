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

# Incremental routes
# The flow's stage ends with an incremental route around power recovery,
# which is off here (RECOVER_POWER 0), so it changes nothing. With the
# overflow that the first route leaves, an incremental route stops the stage
# without a database (GRT-0116, run top-8d) unless it is allowed congestion,
# and the flow passes it neither that nor the route's own arguments. With the
# repair after the route (TOP_GRT_REPAIR, below), every incremental route gets
# them; without it, they are skipped.
if {[info commands global_route_of_flow] eq ""} {
  rename global_route global_route_of_flow
}
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    if {!$::env(TOP_GRT_REPAIR) && !$::env(RECOVER_POWER)} {
      utl::info FLW 965 "Incremental global route skipped: power recovery is off, so no net changed."
      return
    }
    lappend args -allow_congestion -congestion_iterations 15 -resistance_aware
  }
  global_route_of_flow {*}$args
}

# Legalization during the stage
# The slices are typed CORE for the routes, but the detailed placer needs them
# as blocks (DPL-0033, run top-8e), so each legalization of the repair's
# buffers types them BLOCK for its duration.
if {[info commands detailed_placement_of_flow] eq ""} {
  rename detailed_placement detailed_placement_of_flow
}
proc detailed_placement {args} {
  global slice_master
  $slice_master setType BLOCK
  set failed [catch {detailed_placement_of_flow {*}$args} message options]
  $slice_master setType CORE
  return -options $options $message
}

# Antenna repair in post_global_route.tcl only
# The flow's own antenna step ends with check_placement, which fails while the
# slices are typed CORE, since they stand in no row (DPL-0033, run top-8e).
# post_global_route.tcl repairs antennas with the slices still CORE and types
# them BLOCK again before it checks the placement.
set ::env(SKIP_ANTENNA_REPAIR) 1

# Repair after the route
# The estimates of placement and the tree time a vertical wire on M7, but the
# router takes the vertical wires in the channels and margins down M3 (31.3
# against 12.5 ohm/um), and the input and corridor buffers sized for M7 then
# drive them with 450 to 720 ps of slew (run top-15 at sign-off: the head input
# buffers of the south row are BUFx2 into 55 fF, and u_counters.arrived into
# events passes two BUFx4 with 580 and 720 ps at their inputs). With
# TOP_GRT_REPAIR = 1 the flow's repair of slew, capacitance, setup and hold
# runs on the global routes' parasitics, with the incremental routes above.
# With 0 it is skipped, as up to run top-15: in the slice the incremental
# routes had stopped the stage on a few overflowing cells (GRT-0116) before
# they were allowed congestion.
set ::env(SKIP_INCREMENTAL_REPAIR) [expr {$::env(TOP_GRT_REPAIR) ? 0 : 1}]
utl::info FLW 968 "Repair after global routing: [expr {$::env(TOP_GRT_REPAIR) ? {on} : {off}}]."
