# Cells that repair added inside a fence join it, ahead of detailed placement

# Repair and tree buffers join no group, so the legalizer would move every one
# of them out of the fences.
set block [ord::get_db_block]

set fences {}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend fences $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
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
puts "Cells joined to fences before legalization: $joined"
