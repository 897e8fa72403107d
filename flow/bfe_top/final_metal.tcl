# Metal fixes on the routed bfe_top before its final database is written

# The flow sources this file inside a procedure
global block dbu shapes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Bump pads as bars
# The kit's deck bounds the width of M9 (M9.W.5, 2 um), so a solid 16 um pad
# breaks it. Each pad that the grid stage drew (bump_pads.tcl) becomes five
# bars of 1.6 um across the M9 straps, 2.667 um apart, so that the bars cover
# the pad's middle and the rows a third of its width above and below it,
# where sign-off feeds the pad (scripts/bump_sources.tcl). The bars cross the
# pad's own straps, which join them; the other net's straps stay 1 um clear of
# the pad's outline as before.
set m9 [$tech findLayer M9]
if {[$m9 getDirection] ne "VERTICAL"} {
  utl::error FLW 970 "Bump bars assume vertical M9 straps."
}
set bar [expr {round(1.6 * $dbu)}]
set bar_pitch [expr {16.0 / 6}]
set pads 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      if {[$box getDX] >= 10 * $dbu && [$box getDY] >= 10 * $dbu} {
        lappend found [list $swire $box]
      } else {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach pair $found {
    lassign $pair swire box
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set centre [expr {($y0 + $y1) / 2.0}]
    odb::dbSBox_destroy $box
    foreach step {-2 -1 0 1 2} {
      set middle [expr {round($centre + $step * $bar_pitch * $dbu)}]
      set bottom [expr {$middle - $bar / 2}]
      set top [expr {$bottom + $bar}]
      set joined 0
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $top && $sy1 > $bottom} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        utl::error FLW 971 "A bump bar of $net_name at ([microns $x0], [microns $bottom]) um crosses none of its straps."
      }
      odb::dbSBox_create $swire $m9 $x0 $bottom $x1 $top STRIPE
    }
    incr pads
  }
}
if {$pads == 0} {
  utl::error FLW 972 "No bump pad found on M9."
}
utl::info FLW 973 "Bump pads: $pads drawn as five bars each."

# Short wires of even width
# The deck's M4.W.3 to M7.W.3 forbid a wire piece whose width is an even
# multiple of the layer's minimum where it is shorter than 20 minimum widths
# (the rule's 481 and 641 nm): the router leaves such stubs where it jogs a
# double-width clock wire by one track. Each such piece is widened by one
# minimum width, to an odd multiple, on the side where no other net's metal on
# that layer, no macro and no supply shape comes within two minimum widths.
set layers {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  dict set layers $name [list $layer [$layer getWidth] [expr {[$layer getDirection] eq "VERTICAL"}]]
}

# Every net's rectangles on these layers, wires and the metal of vias
proc via_boxes {via x y wanted} {
  set found {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $wanted} {
      lappend found [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $found
}
set names [dict keys $layers]
set shapes [dict create]
set stubs {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set net_name [$net getName]
  $decoder begin $wire
  set last {}
  set width 0
  set layer_name ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 - 1 - 2 - 3 {
        # PATH, JUNCTION, SHORT, VWIRE: a new path on the current layer
        set layer_name [[$decoder getLayer] getName]
        set width [[$decoder getLayer] getWidth]
        set last {}
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$layer_name in $names && [llength $last]} {
          lassign $last lx ly lext
          set half [expr {$width / 2}]
          if {$lx == $x} {
            set box [list [expr {$x - $half}] [expr {min($ly, $y) - ($ly < $y ? $lext : $ext)}] \
              [expr {$x + $half}] [expr {max($ly, $y) + ($ly < $y ? $ext : $lext)}]]
          } else {
            set box [list [expr {min($lx, $x) - ($lx < $x ? $lext : $ext)}] [expr {$y - $half}] \
              [expr {max($lx, $x) + ($lx < $x ? $ext : $lext)}] [expr {$y + $half}]]
          }
          dict lappend shapes $layer_name [list $net_name {*}$box]
          lassign [dict get $layers $layer_name] layer minimum vertical
          # Width across the layer's direction and length along it
          lassign $box bx0 by0 bx1 by1
          set across [expr {$vertical ? $bx1 - $bx0 : $by1 - $by0}]
          set along [expr {$vertical ? $by1 - $by0 : $bx1 - $bx0}]
          if {$across % $minimum == 0 && ($across / $minimum) % 2 == 0
              && $along < 20 * $minimum + 1} {
            lappend stubs [list $net $layer_name {*}$box]
          }
        }
        set last [list $x $y $ext]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[llength $last]} {
          lassign $last x y
          foreach found [via_boxes $via $x $y $names] {
            dict lappend shapes [lindex $found 0] [list $net_name {*}[lrange $found 1 end]]
          }
        }
      }
    }
  }
}
# Supply shapes and macros, as shapes of no signal net
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach found [via_boxes $via $x $y $names] {
          dict lappend shapes [lindex $found 0] [list "" {*}[lrange $found 1 end]]
        }
      } elseif {[[$box getTechLayer] getName] in $names} {
        dict lappend shapes [[$box getTechLayer] getName] [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach name $names {
      dict lappend shapes $name [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc clear_of {layer_name net_name box gap} {
  lassign $box x0 y0 x1 y1
  foreach shape [dict get $::shapes $layer_name] {
    lassign $shape owner sx0 sy0 sx1 sy1
    if {$owner eq $net_name} {
      continue
    }
    if {$sx0 < $x1 + $gap && $sx1 > $x0 - $gap && $sy0 < $y1 + $gap && $sy1 > $y0 - $gap} {
      return 0
    }
  }
  return 1
}

set widened 0
set ::unwidened {}
foreach stub $stubs {
  lassign $stub net layer_name x0 y0 x1 y1
  set net_name [$net getName]
  # A piece that meets more of its own net's metal on the layer is left as it
  # is, since the deck reads the merged shape
  set touching 0
  foreach shape [dict get $shapes $layer_name] {
    lassign $shape owner sx0 sy0 sx1 sy1
    if {$owner eq $net_name && [list $sx0 $sy0 $sx1 $sy1] ne [list $x0 $y0 $x1 $y1]
        && $sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0
        && !($sx0 >= $x0 && $sx1 <= $x1 && $sy0 >= $y0 && $sy1 <= $y1)} {
      set touching 1
      break
    }
  }
  if {$touching} {
    continue
  }
  lassign [dict get $layers $layer_name] layer minimum vertical
  if {$vertical} {
    set sides [list [list [expr {$x0 - $minimum}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $minimum}] $y1]]
  } else {
    set sides [list [list $x0 [expr {$y0 - $minimum}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $minimum}]]]
  }
  # A side with two minimum widths clear is taken first, then one with one.
  # A piece with neither is left as it is and named, so that the deck's
  # W.3 rule shows it (run top-21: clock_trunk_4_y's M7 piece at 146.416,
  # 246.704 um).
  set patch {}
  foreach gap [list [expr {2 * $minimum}] $minimum] {
    foreach side $sides {
      if {[clear_of $layer_name $net_name $side $gap]} {
        set patch $side
        break
      }
    }
    if {$patch ne ""} {
      break
    }
  }
  if {$patch eq ""} {
    lappend ::unwidened "$net_name $layer_name ([microns $x0], [microns $y0])"
    utl::warn FLW 974 "$net_name: the $layer_name piece at ([microns $x0], [microns $y0]) um has no room to widen and is left at an even width."
    continue
  }
  # The patch goes on the net's own wire, as a rectangle from a point inside it
  lassign $patch px0 py0 px1 py1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $cx $cy
  $encoder addRect [expr {$px0 - $cx}] [expr {$py0 - $cy}] [expr {$px1 - $cx}] [expr {$py1 - $cy}]
  $encoder end
  incr widened
  utl::info FLW 975 "$net_name: $layer_name piece at ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1]) um widened to ([microns [expr {min($x0, $px0)}]], [microns [expr {min($y0, $py0)}]]) to ([microns [expr {max($x1, $px1)}]], [microns [expr {max($y1, $py1)}]]) um."
}
utl::info FLW 976 "[llength $stubs] short pieces of even width, $widened widened, [llength $::unwidened] left: [join $::unwidened {; }]"
