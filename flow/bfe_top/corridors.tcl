# Corridors of bfe_top: where the top's nets can run east and west
#
# Only M7 runs over a slice, north to south. A net can run east or west only
# in the south strip, the middle channel and the north strip (the corridors),
# and inside one vertical free zone (the west strip, a channel between two
# columns or the east margin). corridor_buffers gives every net whose route
# would have to cross a slice sideways a buffer in a corridor for each zone
# that its far loads lie in, so that each net left runs vertically to a
# corridor, along it and vertically again, inside its own box. Nets of the
# clock and nets held from repair are left alone; the clock tree builds its
# groups by zone itself (clock_tree.tcl).

# The flow sources hooks inside a procedure, so every name shared with a
# procedure is global.
global corridor_geometry

proc corridor_setup {} {
  global corridor_geometry
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] != 8} {
    utl::error FLW 940 "Expected 8 slices, found [llength $boxes]"
  }
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [$box yMin] [$box yMax]}]]]
  set xs [lsort -integer -unique [lmap box $boxes {$box xMin}]]
  if {[llength $ys] != 4 || [llength $xs] != 4} {
    utl::error FLW 941 "Slices do not stand in two rows of four"
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [[lindex $boxes 0] getDX]
  # Free zones in x: the west strip, the three channels and the east margin,
  # each with its centre
  set zones [list [list [$die xMin] [lindex $xs 0]]]
  for {set column 0} {$column < 3} {incr column} {
    lappend zones [list [expr {[lindex $xs $column] + $width}] [lindex $xs [expr {$column + 1}]]]
  }
  lappend zones [list [expr {[lindex $xs 3] + $width}] [$die xMax]]
  lassign $ys south_bottom south_top north_bottom north_top
  # Corridors in y, each with the row just inside its edge nearest the slices
  set row [expr {[[lindex [$block getRows] 0] getSite] eq "NULL" ? 270 : [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set corridors [list \
    [list south [$core yMin] $south_bottom] \
    [list middle $south_top $north_bottom] \
    [list north $north_top [$core yMax]]]
  set corridor_geometry [dict create zones $zones corridors $corridors columns $xs width $width \
    rows $ys row $row dbu [$block getDbUnitsPerMicron]]
}

# Zone index of an x, or -1 over a slice column
proc corridor_zone {x} {
  global corridor_geometry
  set index 0
  foreach zone [dict get $corridor_geometry zones] {
    lassign $zone lo hi
    if {$x >= $lo && $x <= $hi} {
      return $index
    }
    incr index
  }
  return -1
}

# Corridor name of a y, or "" in a slice row
proc corridor_of {y} {
  global corridor_geometry
  foreach corridor [dict get $corridor_geometry corridors] {
    lassign $corridor name lo hi
    if {$y >= $lo && $y <= $hi} {
      return $name
    }
  }
  return ""
}

# Region of a point: the corridor it lies in with its column, or its zone and
# row. Points over a slice count as the nearest zone.
proc corridor_region {x y} {
  global corridor_geometry
  set corridor [corridor_of $y]
  set zone [corridor_nearest_zone $x]
  if {$corridor ne ""} {
    return "${corridor}_$zone"
  }
  set row [expr {$y < [lindex [dict get $corridor_geometry rows] 1] ? "south" : "north"}]
  return "zone_${zone}_$row"
}

proc corridor_nearest_zone {x} {
  global corridor_geometry
  set best 0
  set best_distance 1e18
  set index 0
  foreach zone [dict get $corridor_geometry zones] {
    lassign $zone lo hi
    set distance [expr {$x < $lo ? $lo - $x : ($x > $hi ? $x - $hi : 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc corridor_zone_centre {zone} {
  global corridor_geometry
  lassign [lindex [dict get $corridor_geometry zones] $zone] lo hi
  # The west strip's centre is far from the slices, so its point lies near
  # its east side, as the trees' column nodes do.
  if {$zone == 0} {
    set channel [expr {[lindex [lindex [dict get $corridor_geometry zones] 1] 1] - [lindex [lindex [dict get $corridor_geometry zones] 1] 0]}]
    return [expr {$hi - $channel / 2}]
  }
  return [expr {($lo + $hi) / 2}]
}

# Length of the east-west span from x1 to x2 that lies over a slice column,
# with a micron of slack at each slice edge for pins on the edge
proc corridor_span_over {x1 x2} {
  global corridor_geometry
  set slack [dict get $corridor_geometry dbu]
  set width [dict get $corridor_geometry width]
  set over 0
  foreach column [dict get $corridor_geometry columns] {
    set lo [expr {max($x1, $column + $slack)}]
    set hi [expr {min($x2, $column + $width - $slack)}]
    if {$hi > $lo} {
      incr over [expr {$hi - $lo}]
    }
  }
  return $over
}

# Corridor for a connection between two heights: one between them if there
# is one (the nearest to their middle), else the nearest. Returns the name
# and the y inside the corridor where a buffer goes.
proc corridor_between {y1 y2} {
  global corridor_geometry
  set lo_y [expr {min($y1, $y2)}]
  set hi_y [expr {max($y1, $y2)}]
  set mid [expr {($lo_y + $hi_y) / 2.0}]
  set row [dict get $corridor_geometry row]
  set best ""
  set best_key 1e30
  foreach corridor [dict get $corridor_geometry corridors] {
    lassign $corridor name lo hi
    if {$hi >= $lo_y && $lo <= $hi_y} {
      set key [expr {abs(($lo + $hi) / 2.0 - $mid)}]
    } else {
      set key [expr {1e12 + min(abs($lo - $hi_y), abs($lo_y - $hi))}]
    }
    if {$key < $best_key} {
      set best_key $key
      # The buffer stands two rows inside the corridor's edge nearest the
      # connection, or at its middle when the corridor is narrow.
      if {$hi - $lo < 8 * $row} {
        set at [expr {($lo + $hi) / 2}]
      } elseif {$lo_y >= $hi} {
        set at [expr {$hi - 2 * $row}]
      } elseif {$hi_y <= $lo} {
        set at [expr {$lo + 2 * $row}]
      } else {
        set at [expr {max($lo + 2 * $row, min($hi - 2 * $row, round($mid)))}]
      }
      set best [list $name $at]
    }
  }
  return $best
}

# True when a connection between two points would cross a slice sideways
# with no corridor between its two heights, so that its route has to leave
# its box
proc corridor_blocked {p q} {
  global corridor_geometry
  lassign $p x1 y1
  lassign $q x2 y2
  if {[corridor_span_over [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]] == 0} {
    return 0
  }
  set lo_y [expr {min($y1, $y2)}]
  set hi_y [expr {max($y1, $y2)}]
  foreach corridor [dict get $corridor_geometry corridors] {
    lassign $corridor name lo hi
    if {$hi >= $lo_y && $lo <= $hi_y} {
      return 0
    }
  }
  return 1
}

# A clock pin: a register's or a clock gate's clock input, a gate's output,
# or a slice's clk pin. Nets with one are the clock tree's, typed CLOCK or
# not yet.
proc corridor_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return 1
  }
  set master [$mterm getMaster]
  set name [$mterm getName]
  if {[$master isBlock]} {
    return [expr {$name eq "clk"}]
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$name in {CLK GCLK}}]
  }
  return [expr {$name eq "CLK" && [$master isSequential]}]
}

proc corridor_point {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] status x y
    return [list $x $y]
  }
  lassign [$object getAvgXY] status x y
  if {!$status} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Corridor buffers
# Two points of a net in one slice row but in different zones can only be
# joined across a slice, and no corridor lies between their heights. Every
# such net gets a buffer in a corridor for each zone and row that its loads
# outside the corridors occupy, other than the driver's own zone. The
# corridor is the one between the driver and the group if there is one, else
# the nearest, and the buffer stands at the x of the group's zone. What is
# left of the net then runs vertically in the driver's zone, along corridors,
# or from a corridor to a point, each inside its own box. Returns the number
# of buffers.
proc corridor_buffers {prefix {cell BUFx4_ASAP7_75t_R}} {
  global corridor_geometry
  corridor_setup
  set block [ord::get_db_block]
  set dbu [dict get $corridor_geometry dbu]
  set middle_y [lindex [dict get $corridor_geometry rows] 1]
  set count 0
  set nets 0
  set candidates {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[corridor_clock_pin $iterm]} {
        set clock 1
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$clock} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        set driver ""
        break
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    # Zones that the points outside the corridors occupy, by row
    set source [corridor_point $driver]
    set occupied [dict create south {} north {}]
    set groups [dict create]
    foreach object [concat [list $driver] $loads] {
      lassign [corridor_point $object] x y
      if {[corridor_of $y] ne ""} {
        continue
      }
      set row [expr {$y < $middle_y ? "south" : "north"}]
      set zone [corridor_nearest_zone $x]
      dict lappend occupied $row $zone
      if {$object ne $driver} {
        dict lappend groups [list $zone $row] [list $object $y]
      }
    }
    set crossing 0
    foreach row {south north} {
      if {[llength [lsort -unique [dict get $occupied $row]]] > 1} {
        set crossing 1
      }
    }
    if {!$crossing} {
      continue
    }
    # The driver's own zone keeps its loads
    lassign $source source_x source_y
    set driver_zone ""
    if {[corridor_of $source_y] eq ""} {
      set driver_zone [corridor_nearest_zone $source_x]
    }
    lappend candidates [list $net $source_y $driver_zone $groups]
  }
  foreach candidate $candidates {
    lassign $candidate net source_y driver_zone groups
    dict for {key members} $groups {
      lassign $key zone row
      if {$zone eq $driver_zone} {
        continue
      }
      set mean_y [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      lassign [corridor_between $source_y $mean_y] corridor at
      set x [corridor_zone_centre $zone]
      set name ${prefix}_$count
      set pins [lmap member $members {
        set iterm [lindex $member 0]
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] != 1} {
          utl::error FLW 943 "No single pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set pin
      }]
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($at) / $dbu}]] -buffer_name $name
      incr count
    }
    incr nets
  }
  utl::info FLW 942 "Corridor buffers: $count on $nets nets"
  return $count
}
