# Pins of bfe_top, placed after the power grid so that no pin lies under a strap

# The flow sources this file inside a procedure
global block tech dbu slices bus_widths used_tracks blocked die_x0 die_y0 die_x1 die_y1

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

set slices [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_slice_(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}

# Supply shapes near each edge
# A pin track is blocked where a supply wire of its layer comes within 2 um of
# the edge, widened by two tracks on each side: at one track, run top-14's pins
# stood 48 nm from M5 and M7 straps, under the spacing that a strap's width
# asks (339 spacing violations). The spans are kept under one key
# for the edge and layer together: with the two as nested keys, dict lappend
# kept only one span a layer, and run top-12b's pins on M5 and M7 lay under
# the straps (563 shorts and spacings at the north and south edges).
set blocked [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      set margin [expr {2 * [[$box getTechLayer] getPitch]}]
      set reach [expr {2 * $dbu}]
      if {[$box yMax] > $die_y1 - $reach} {
        dict lappend blocked "north $layer_name" [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
      if {[$box yMin] < $die_y0 + $reach} {
        dict lappend blocked "south $layer_name" [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
      if {[$box xMin] < $die_x0 + $reach} {
        dict lappend blocked "west $layer_name" [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
}

proc under_supply {edge layer_name position} {
  global blocked
  if {![dict exists $blocked "$edge $layer_name"]} {
    return 0
  }
  foreach span [dict get $blocked "$edge $layer_name"] {
    if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Nearest free track of a layer along an edge
set used_tracks [dict create]

proc free_track {edge layer_name position} {
  global used_tracks tech block
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] offset track_count pitch
  } else {
    lassign [$grid getGridPatternX 0] offset track_count pitch
  }
  set track [expr {int(round(double($position - $offset) / $pitch))}]
  for {set step 0} {$step < $track_count} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set candidate_position [expr {$offset + $candidate * $pitch}]
      if {$candidate < 0 || $candidate >= $track_count
          || [dict exists $used_tracks $edge $layer_name $candidate]
          || [under_supply $edge $layer_name $candidate_position]} {
        continue
      }
      dict set used_tracks $edge $layer_name $candidate 1
      return $candidate_position
    }
  }
  utl::error FLW 904 "No free $layer_name track near $position on the $edge edge"
}

proc place_edge_pin {port layer_name edge position} {
  global tech dbu die_x0 die_y0 die_y1
  set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
  set length [expr {4 * $width}]
  set along [expr {double($position) / $dbu}]
  # The pin runs into the die along its layer: upright on the north and south
  # edges, east and west on the west edge. Drawn upright on the west edge's M4,
  # run top-12b's pins met their wires in 402 non-rectangular shapes.
  switch $edge {
    north {set location [list $along [expr {double($die_y1) / $dbu - $length / 2}]]; set size [list $width $length]}
    south {set location [list $along [expr {double($die_y0) / $dbu + $length / 2}]]; set size [list $width $length]}
    west {set location [list [expr {double($die_x0) / $dbu + $length / 2}] $along]; set size [list $length $width]}
  }
  place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
}

# Heads, copies and releases over their slice pins
# A top port bit maps to slice bit / (width / 8) and to that slice's pin of the
# remaining bit. Each pin takes the free track nearest the slice pin, on M5 where
# it faces its own slice and on M7 where its bus crosses the other row.
# copy_valid and copy_ready stand at the middle of their copy bus instead. Over
# the slice's own pins, at the bus's west end, copy_ready ran 127 um east to
# the retiming stage's control logic beside the release pins (66 ps on its port
# net), and the enable made from it ran back 117 um to the 17 copy gates (95
# ps), the worst endpoints of run top-24's tree. The release pins stand beside
# them, since the release logic counts the copy beats that leave: with the
# release pins over the slice's, at the bus's east end, copy_ready into
# release_valid missed by 78.4 ps on run top-25's global routes.
set bus_widths [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> bus]} {
    dict incr bus_widths $bus
  }
}

proc slice_pin_x {inst pin_name} {
  set mterm [[$inst getMaster] findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    utl::error FLW 903 "bfe_slice has no pin $pin_name"
  }
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [expr {[lindex [$inst getOrigin] 0] + ([$box xMin] + [$box xMax]) / 2}]
}

proc place_bus_at_slices {pattern edge} {
  global block slices bus_widths
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match $pattern $port]} {
      continue
    }
    if {![regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
      utl::error FLW 905 "Port $port is not a bus bit"
    }
    set lane_width [expr {[dict get $bus_widths $bus] / 8}]
    set index [expr {$bit / $lane_width}]
    set slice_pin [expr {$lane_width == 1 ? $bus : "$bus\[[expr {$bit % $lane_width}]\]"}]
    set own_row [expr {($edge eq "north") == ($index < 4)}]
    set layer_name [expr {$own_row ? "M5" : "M7"}]
    set inst [dict get $slices $index]
    if {$bus in {copy_valid copy_ready release_valid release_ready release_handle}} {
      set along [expr {([slice_pin_x $inst {copy_data[0]}] + [slice_pin_x $inst {copy_data[511]}]) / 2}]
    } else {
      set along [slice_pin_x $inst $slice_pin]
    }
    set x [free_track $edge $layer_name $along]
    place_edge_pin $port $layer_name $edge $x
    incr count
  }
  return $count
}

set north_pins [place_bus_at_slices head_* north]
set south_pins [expr {[place_bus_at_slices copy_* south] + [place_bus_at_slices release_* south]}]

# West edge
# The clock enters at the southwest corner on M6, in the south strip. The other
# west pins are spread evenly over the middle half of the edge on M4, AXI first.
set south_row_y [tcl::mathfunc::min {*}[lmap inst [dict values $slices] {[$inst getBBox] yMin}]]
set clock_y [free_track west M6 [expr {($die_y0 + $south_row_y) / 2}]]
place_edge_pin clk M6 west $clock_y

set west_ports {}
foreach pattern {axil_clk axil_rst_n s_axil_* rst_n scan_en test_mode scan_in* scan_out*} {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [lsearch -exact $west_ports [$bterm getName]] < 0} {
      lappend west_ports [$bterm getName]
    }
  }
}
set west_low [expr {$die_y0 + ($die_y1 - $die_y0) / 4}]
set west_step [expr {($die_y1 - $die_y0) / 2 / [llength $west_ports]}]
set position 0
foreach port $west_ports {
  set y [free_track west M4 [expr {$west_low + $position * $west_step}]]
  place_edge_pin $port M4 west $y
  incr position
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 906 "Pins without a side: [lrange $unplaced 0 9]"
}
puts "Pins placed: $north_pins north, $south_pins south, [expr {[llength $west_ports] + 1}] west"
