# Slices of bfe_top in two rows of four

# The flow sources this file inside a procedure
global block dbu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc to_dbu {microns step} {
  global dbu
  return [expr {int(ceil(double($microns) * $dbu / $step - 1e-6)) * $step}]
}

# Slices
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bfe_slice"} {
    if {![regexp {u_slice_(\d+)$} [$inst getName] -> index]} {
      utl::error FLW 901 "Slice instance [$inst getName] has no index"
    }
    dict set slices $index $inst
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 902 "Expected slices u_slice_0 to u_slice_7, found [dict keys $slices]"
}

set slice_master [[dict get $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
# Origins and pitches on the routing grid, as outline.tcl derives the die
set grid_x [expr {round(1.728 * $dbu)}]
set grid_y [expr {round(8.64 * $dbu)}]
set west [to_dbu [expr {[to_dbu $::env(TOP_WEST_STRIP) $site_width] / double($dbu)}] $grid_x]
set south [to_dbu [expr {[to_dbu $::env(TOP_SOUTH_STRIP) $row_height] / double($dbu)}] $grid_y]
set channel_x [expr {int(double($::env(TOP_CHANNEL)) * $dbu / $site_width) * $site_width}]
set channel_y [expr {int(double($::env(TOP_CHANNEL)) * $dbu / $row_height) * $row_height}]
set south_row_y [expr {$die_y0 + $south}]
set north_row_y [expr {$south_row_y + int(floor(double($slice_height + $channel_y) / $grid_y)) * $grid_y}]
set column_pitch [expr {int(floor(double($slice_width + $channel_x) / $grid_x)) * $grid_x}]

# u_slice_0 to 3 form the north row from west to east, u_slice_4 to 7 the south row
dict for {index inst} $slices {
  set column [expr {$index % 4}]
  set x [expr {$die_x0 + $west + $column * $column_pitch}]
  set y [expr {$index < 4 ? $north_row_y : $south_row_y}]
  $inst setOrient R0
  $inst setOrigin $x $y
  $inst setPlacementStatus FIRM
}
puts [format "Slices at column pitch %.3f um, rows at y %.3f and %.3f um" \
  [expr {double($column_pitch) / $dbu}] [expr {double($south_row_y) / $dbu}] [expr {double($north_row_y) / $dbu}]]

# East margin beside the rows: no M3 or M5 (margin.tcl)
source $::env(TOP_FLOW_DIR)/margin.tcl
block_east_margin
