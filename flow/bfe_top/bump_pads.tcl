# Bump pads of bfe_top on M9, once the grid is built

# The flow sources this file inside a procedure
global block dbu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M9]

# Bumps sit at a 50 um pitch over the whole die, centred on it, with VDD and
# VSS alternating in both directions, so every strap meets pads of both nets.
# Each pad is a 16 um square of its own net over the straps. The other net's
# straps stop 1 um short of it, the wide-metal spacing of M9, and lose their
# vias there.
set pitch 50.0
set pad 16.0
set spacing 1.0

set die [$block getDieArea]
set columns [expr {int(floor([$die dx] / $dbu / $pitch))}]
set rows [expr {int(floor([$die dy] / $dbu / $pitch))}]
set x0 [expr {double([$die xMin]) / $dbu + ([$die dx] / $dbu - ($columns - 1) * $pitch) / 2}]
set y0 [expr {double([$die yMin]) / $dbu + ([$die dy] / $dbu - ($rows - 1) * $pitch) / 2}]

proc overlaps {box x_min y_min x_max y_max} {
  return [expr {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min}]
}

set cut 0
set pads 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set own [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set other [expr {$own eq "VDD" ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set half [expr {round(($pad / 2) * $dbu)}]
    set clear [expr {round(($pad / 2 + $spacing) * $dbu)}]
    set center_x [expr {round($x * $dbu)}]
    set center_y [expr {round($y * $dbu)}]
    set clear_box [list [expr {$center_x - $clear}] [expr {$center_y - $clear}] \
      [expr {$center_x + $clear}] [expr {$center_y + $clear}]]

    # Other net cleared around the pad
    foreach swire [[$block findNet $other] getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps $box {*}$clear_box]} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getTopLayer] getName] eq "M9"} {
            odb::dbSBox_destroy $box
          }
          continue
        }
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set shape [$box getWireShapeType]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_x0 box_y0 box_x1 box_y1
        odb::dbSBox_destroy $box
        if {$box_y0 < [lindex $clear_box 1]} {
          odb::dbSBox_create $swire $layer $box_x0 $box_y0 $box_x1 [lindex $clear_box 1] $shape
        }
        if {$box_y1 > [lindex $clear_box 3]} {
          odb::dbSBox_create $swire $layer $box_x0 [lindex $clear_box 3] $box_x1 $box_y1 $shape
        }
        incr cut
      }
    }

    # Pad
    set swire [lindex [[$block findNet $own] getSWires] 0]
    odb::dbSBox_create $swire $layer [expr {$center_x - $half}] [expr {$center_y - $half}] \
      [expr {$center_x + $half}] [expr {$center_y + $half}] STRIPE
    incr pads
  }
}
utl::info FLW 990 "Bump pads: $pads on M9 in $columns x $rows, $cut straps cut around them"
