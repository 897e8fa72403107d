# Repair buffers off the slices, into the rows and into the fences, ahead of detailed placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {$dbu / 2}]
global slice_boxes core_box

# Cells off the slices and into the rows
# Repair puts the repeaters of nets that cross a slice on their straight path,
# often deeper into the slice than the legalizer searches. Each goes just
# outside the nearest slice edge whose outside holds rows: the core ends at
# the east slices' edge (outline.tcl), so a cell moved east of them would
# stand in the east margin, which has no rows, and beside a slice row the
# nearest rows from there lie beyond the legalizer's reach. A cell that repair
# put in that margin goes the same way.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# True when a cell of the given size at x y lies inside the core and on no slice
proc free_of_slices {x y width height} {
  global slice_boxes core_box
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  if {$x < $core_x0 || $y < $core_y0 || $x + $width > $core_x1 || $y + $height > $core_y1} {
    return 0
  }
  foreach slice $slice_boxes {
    lassign $slice x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  set center_x [expr {$x + $width / 2}]
  set center_y [expr {$y + $height / 2}]
  set inside_core [expr {[$box xMin] >= [lindex $core_box 0] && [$box yMin] >= [lindex $core_box 1] &&
                         [$box xMax] <= [lindex $core_box 2] && [$box yMax] <= [lindex $core_box 3]}]
  set on_slice 0
  foreach slice $slice_boxes {
    lassign $slice x0 y0 x1 y1
    if {$center_x >= $x0 && $center_x < $x1 && $center_y >= $y0 && $center_y < $y1} {
      set on_slice 1
      break
    }
  }
  if {$inside_core && !$on_slice} {
    continue
  }
  # Just outside each edge of each slice, along the edge as near as the core
  # allows; the nearest such place that is free of the slices wins.
  set best ""
  foreach slice $slice_boxes {
    lassign $slice x0 y0 x1 y1
    set along_x [expr {min(max($x, $x0), $x1 - $width)}]
    set along_y [expr {min(max($y, $y0), $y1 - $height)}]
    foreach place [list \
        [list [expr {$x0 - $width - $margin}] $along_y] \
        [list [expr {$x1 + $margin}] $along_y] \
        [list $along_x [expr {$y0 - $height - $margin}]] \
        [list $along_x [expr {$y1 + $margin}]]] {
      lassign $place to_x to_y
      if {![free_of_slices $to_x $to_y $width $height]} {
        continue
      }
      set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $to_x $to_y]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 936 "No place beside a slice for [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "Cells moved off the slices or out of the east margin: $moved"

# Corridor buffers
# Repair's repeaters and the scan enable and test mode trees join points in
# one slice row across a slice, where no layer runs east to west. Each such
# net gets buffers in the strips or the middle channel (corridors.tcl).
source $::env(TOP_FLOW_DIR)/corridors.tcl
corridor_buffers corridor_place

# Cells into the fences
# Repair and tree buffers join no group, nor do the tie cells, so the legalizer
# would move every one of them out of the fences.
set fences {}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend fences $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {group fence} $fences {
    lassign $fence x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "Cells joined to fences: $joined"

# Members inside their fences
# A member that overlaps its fence's edge makes the legalizer give up on the
# whole group and lay it out from the fence's ends inward. In run top-12 one
# scan enable buffer of repair stood 0.18 um west of retime_column_3, and the
# legalizer emptied the middle of that fence, moving its 7,000 cells 15 to
# 19 um on average and up to 57 um; global routing then overflowed by 24,034
# over slice 7. Each such member is moved to the nearest place inside its
# fence (the nearest box of a fence with several).
set pulled 0
foreach group [$block getGroups] {
  set boxes [lmap box [[$group getRegion] getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  foreach inst [$group getInsts] {
    if {[$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set inside 0
    foreach fence $boxes {
      lassign $fence x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set best ""
    foreach fence $boxes {
      lassign $fence x0 y0 x1 y1
      set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
      set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr pulled
  }
}
puts "Fence members pulled inside their fences: $pulled"

# Legalization reach
# Global placement packs each retiming fence's flip-flops under their slice's
# copy pins, and legalizing them moved cells up to 63 um (3_4 of top run 6),
# beyond the default reach of 500 sites and 100 rows (27 um). The reach is
# given in um, 100 um each way.
set ::env(DETAIL_PLACEMENT_ARGS) "-max_displacement {100 100}"
