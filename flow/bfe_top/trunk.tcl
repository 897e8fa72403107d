# Geometry of the slice array and buffers placed along the channels

# The flow sources hooks inside a procedure, so every name shared with a
# procedure is global.
global block dbu slices slice_width slice_height column_x south_row_y north_row_y middle_y node_x \
  west_strip_x trunk_step

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slices [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_slice_(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 970 "Expected slices u_slice_0 to u_slice_7, found [dict keys $slices]"
}

# Columns, rows and the channel centres, in um
set slice_box [[dict get $slices 0] getBBox]
set slice_width [expr {double([$slice_box getDX]) / $dbu}]
set slice_height [expr {double([$slice_box getDY]) / $dbu}]
set column_x [lmap column {0 1 2 3} {expr {double([[[dict get $slices $column] getBBox] xMin]) / $dbu}}]
set south_row_y [expr {double([[[dict get $slices 4] getBBox] yMin]) / $dbu}]
set north_row_y [expr {double([[[dict get $slices 0] getBBox] yMin]) / $dbu}]
set middle_y [expr {($south_row_y + $slice_height + $north_row_y) / 2}]
set west_strip_x [lindex $column_x 0]

# Each column's node lies half a channel west of its slices, so that column 0
# sits in the west strip and every node has the same wire to its pins.
set channel [expr {[lindex $column_x 1] - [lindex $column_x 0] - $slice_width}]
set node_x [lmap x $column_x {expr {$x - $channel / 2}}]

# Longest wire between two buffers of a trunk, in um. A BUFx12f takes about
# 30 ps at SS whatever it drives here, so fewer and longer steps are faster.
set trunk_step 160.0

proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# A placed buffer whose input is on a net, with a new net on its output
proc place_buffer {name master_name x y input_net} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "No cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set width [expr {double([$master getWidth]) / [$block getDbUnitsPerMicron]}]
  $inst setLocation [to_dbu [expr {$x - $width / 2}]] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output_net
  return $inst
}

proc output_of {inst} {
  return [[$inst findITerm Y] getNet]
}

# Buffers along a path of points, one at each point after the first and more
# between them where two lie more than a step apart. Returns the last buffer.
proc buffer_path {name master_name input_net points {step ""}} {
  global trunk_step
  if {$step eq ""} {
    set step $trunk_step
  }
  set net $input_net
  set inst ""
  set index 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set parts [expr {max(1, int(ceil($length / $step - 1e-6)))}]
    for {set part 1} {$part <= $parts} {incr part} {
      set at_x [expr {$x + ($next_x - $x) * $part / $parts}]
      set at_y [expr {$y + ($next_y - $y) * $part / $parts}]
      set inst [place_buffer ${name}_$index $master_name $at_x $at_y $net]
      set net [output_of $inst]
      incr index
    }
    set x $next_x
    set y $next_y
  }
  return $inst
}

# Slice pin position in um
proc slice_pin {index pin_name} {
  global slices dbu
  set inst [dict get $slices $index]
  set mterm [[$inst getMaster] findMTerm $pin_name]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  lassign [$inst getOrigin] x y
  return [list [expr {double($x + ([$box xMin] + [$box xMax]) / 2) / $dbu}] \
    [expr {double($y + ([$box yMin] + [$box yMax]) / 2) / $dbu}]]
}
