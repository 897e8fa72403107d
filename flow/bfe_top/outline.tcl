# Die of bfe_top from the slice outline: two rows of four slices between the strips

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster bfe_slice]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

# Strips and channels are whole sites and rows, channels rounded down
proc sites_up {length step} {
  return [expr {ceil($length / $step - 1e-6) * $step}]
}
proc sites_down {length step} {
  return [expr {floor($length / $step + 1e-6) * $step}]
}
set west [sites_up $::env(TOP_WEST_STRIP) $site_width]
set east [sites_up $::env(TOP_EAST_MARGIN) $site_width]
set north [sites_up $::env(TOP_NORTH_STRIP) $row_height]
set south [sites_up $::env(TOP_SOUTH_STRIP) $row_height]
set channel_x [sites_down $::env(TOP_CHANNEL) $site_width]
set channel_y [sites_down $::env(TOP_CHANNEL) $row_height]

# Slice origins on the routing grid
# The slice's pins lie on its own tracks, so its origin must sit where every
# track pattern of the top repeats: 1.728 um across (M1 to M7 and the site)
# and 8.64 um up (M2's row pattern, M4 and M6). Off that grid the router
# finds no access point on the slice pins (DRT-0073). Channels round down to it.
set grid_x 1.728
set grid_y 8.64
set west [sites_up $west $grid_x]
set south [sites_up $south $grid_y]
set column_pitch [sites_down [expr {$slice_width + $channel_x}] $grid_x]
set row_pitch [sites_down [expr {$slice_height + $channel_y}] $grid_y]
set width [sites_up [expr {$west + 3 * $column_pitch + $slice_width + $east}] $site_width]
set height [sites_up [expr {$south + $row_pitch + $slice_height + $north}] $row_height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
# Rows stop one row short of the north and south edges, so the outer rails stay on the die,
# and at the east slices' edge, so that the east margin holds no rails and no cells
# (margin.tcl obstructs its M3 and M5; with rails there the grid's channel repair
# fails, PDN-0179)
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_height [expr {$west + 3 * $column_pitch + $slice_width}] \
  [expr {$height - $row_height}]]
puts [format "Slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $width $height]
