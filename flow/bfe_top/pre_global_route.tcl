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

# Strips at the slices' west edges
# Each slice has its configuration, statistics and scan pins on M4 at its west
# edge, inside its M5 and M6 obstruction, so a clean wire reaches one only on
# M4 from the west. In run top-15r the detailed router reached 231 of them with
# via stacks from M6 or M7 through the obstruction (shorts), and in run top-16
# the global routes of 57 of slice 1's 114 such pins, and 44 of slice 5's,
# came down M7 in the routing cell that holds the pin, which straddles the
# slice's edge. Nothing vertical is routed there (M5, M7: TOP_PIN_CELL_BLOCK).
# The other row's head and copy nets nearest the edge (slice 5's handles,
# valid, last and first data bits beside slice 1, 38 nets over the full 216 um
# in run top-16) took the vertical tracks in front of the pins, so the 2.28 um
# strip west of the edge keeps TOP_PIN_STRIP_KEEP of its M3, M5 and M7.
set strip_keep [expr {[info exists ::env(TOP_PIN_STRIP_KEEP)] ? $::env(TOP_PIN_STRIP_KEEP) : 1.0}]
set pin_cell_block [expr {[info exists ::env(TOP_PIN_CELL_BLOCK)] ? $::env(TOP_PIN_CELL_BLOCK) : 0}]
set pin_cell_reach [expr {[info exists ::env(TOP_PIN_CELL_REACH)] ? $::env(TOP_PIN_CELL_REACH) : 0.9}]
if {$strip_keep < 1.0 || $pin_cell_block} {
  set strip_block [ord::get_db_block]
  set strip_dbu [$strip_block getDbUnitsPerMicron]
  set strip_width 2.28
  set strip_count 0
  foreach inst [$strip_block getInsts] {
    if {[[$inst getMaster] getName] ne "bfe_slice"} {
      continue
    }
    set box [$inst getBBox]
    set edge [expr {double([$box xMin]) / $strip_dbu}]
    set bottom [expr {double([$box yMin]) / $strip_dbu}]
    set top [expr {double([$box yMax]) / $strip_dbu}]
    if {$strip_keep < 1.0} {
      foreach layer {M3 M5 M7} {
        set_global_routing_region_adjustment [list [expr {$edge - $strip_width}] $bottom $edge $top] \
          -layer $layer -adjustment [expr {1.0 - $strip_keep}]
      }
    }
    # The routing cells that hold the pins. The router adjusts only the cells
    # that lie wholly inside a region (a region from 0.2 um west of the edge to
    # the pins' inner end changed no capacity in probe 16b), so the region
    # runs 0.9 um each way, which holds the pins' cell for cells up to 0.78 um.
    # TOP_PIN_CELL_REACH sets how far into the slice the region runs.
    if {$pin_cell_block} {
      foreach layer {M5 M7} {
        set_global_routing_region_adjustment [list [expr {$edge - 0.9}] $bottom [expr {$edge + $pin_cell_reach}] $top] \
          -layer $layer -adjustment 1.0
      }
    }
    incr strip_count
  }
  if {$strip_count != 8} {
    utl::error FLW 975 "Pin strips: expected 8 slices, found $strip_count"
  }
  utl::info FLW 976 "Slices' west edges: the $strip_width um strip keeps $strip_keep of M3, M5 and M7; pin cells without M5 and M7: [expr {$pin_cell_block ? "yes, to $pin_cell_reach um inside" : {no}}]."
}

# Routing cells across the slices' east edges
# The 0.57 um routing cell across column 0's east edge (208.05 to 208.62 um)
# lies 0.39 um inside the slice. The detailed route of runs top-24 and top-26
# ran vertical M7 there over the slice and dropped via stacks to M2, M4 and M6
# through its obstruction on nets of the channel beside it: 17 and 18 shorts,
# all at x 207.2 to 208.4 um in slices 0 and 4; the other columns' edge cells
# lie 0.28 and 0.34 um inside, and none were found there. With
# TOP_EAST_EDGE_BLOCK = 1 the cells across every slice's east edge, 0.9 um
# each way, carry no M5 or M7.
if {[info exists ::env(TOP_EAST_EDGE_BLOCK)] && $::env(TOP_EAST_EDGE_BLOCK)} {
  set east_block [ord::get_db_block]
  set east_dbu [$east_block getDbUnitsPerMicron]
  set east_count 0
  foreach inst [$east_block getInsts] {
    if {[[$inst getMaster] getName] ne "bfe_slice"} {
      continue
    }
    set box [$inst getBBox]
    set edge [expr {double([$box xMax]) / $east_dbu}]
    foreach layer {M5 M7} {
      set_global_routing_region_adjustment [list [expr {$edge - 0.9}] [expr {double([$box yMin]) / $east_dbu}] \
        [expr {$edge + 0.9}] [expr {double([$box yMax]) / $east_dbu}]] -layer $layer -adjustment 1.0
    }
    incr east_count
  }
  utl::info FLW 977 "Slices' east edges: routing cells across $east_count edges without M5 and M7."
}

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
