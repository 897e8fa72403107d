# Repair buffers off the slices and into the fences, ahead of detailed placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {$dbu / 2}]

# Buffers off the slices
# Repair puts the repeaters of nets that cross a slice on their straight path,
# often deeper into the slice than the legalizer searches. Each goes to the
# nearest slice edge, just outside it.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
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
  foreach slice $slice_boxes {
    lassign $slice x0 y0 x1 y1
    if {$center_x < $x0 || $center_x >= $x1 || $center_y < $y0 || $center_y >= $y1} {
      continue
    }
    set distances [list [expr {$center_x - $x0}] [expr {$x1 - $center_x}] [expr {$center_y - $y0}] [expr {$y1 - $center_y}]]
    set nearest [lindex [lsort -integer -indices $distances] 0]
    switch $nearest {
      0 {set x [expr {$x0 - $width - $margin}]}
      1 {set x [expr {$x1 + $margin}]}
      2 {set y [expr {$y0 - $height - $margin}]}
      3 {set y [expr {$y1 + $margin}]}
    }
    $inst setLocation $x $y
    incr moved
    break
  }
}
puts "Cells moved off the slices: $moved"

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
