# East margin of bfe_top beside the slice rows: no M3 or M5
#
# The global router takes a vertical net that runs the height of a slice row
# next to the east-most slice down M3 or M5 in the margin rather than over the
# slice on M7, one via against three, even with -resistance_aware and with the
# margin's M3 and M5 capacity taken away by a region adjustment (probe 22d:
# 35 such nets left). On M3 (36 ohm/um) a 224 um run gave
# u_slice_7/head_data[489] 872 ps of slew and run top-21's worst setup at
# sign-off (-209.9 ps); the repair then strings BUFx16f repeaters down the
# margin. The core ends at the east slices' edge (outline.tcl), so the margin
# holds no rows, and beside each slice row it gets M3 and M5 obstructions, so
# that those nets climb to M7 over the slice. Beside the strips and the middle
# channel, where nets turn east and west, it stays open.

# The flow sources this file inside a procedure
global block

proc block_east_margin {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bfe_slice"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $rows] != 2} {
    utl::error FLW 977 "East margin: expected two slice rows, found [dict size $rows]"
  }
  dict for {bottom row} $rows {
    set east [tcl::mathfunc::max {*}[lmap slice $row {lindex $slice 0}]]
    set top [lindex [lindex $row 0] 1]
    foreach layer_name {M3 M5} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] $east $bottom [$die xMax] $top
    }
  }
  utl::info FLW 978 "East margin beside both slice rows: M3 and M5 obstructions."
}
