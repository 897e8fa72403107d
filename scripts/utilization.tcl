# Utilization of one level: over the core and over the area that macros leave free

read_db $::env(DATABASE)
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}

proc stop {message} {
    puts "Error: util: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    stop "[$block getName] has no core area"
}

# Standard cells with taps, without fill, and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {!$cells} {
    stop "[$block getName] has no standard cells"
}

# Keep-out of each macro: its own halo if it has one, else HALO (um). Their
# union is measured on the grid of all box edges, since halos of neighbours
# can overlap.
set default_halo [expr {round(([info exists ::env(HALO)] ? $::env(HALO) : 2.0) * $dbu)}]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    } else {
        set margins [lrepeat 4 $default_halo]
    }
    lassign $margins west south east north
    lappend boxes [list \
        [expr {max([$box xMin] - $west, [$core xMin])}] [expr {max([$box yMin] - $south, [$core yMin])}] \
        [expr {min([$box xMax] + $east, [$core xMax])}] [expr {min([$box yMax] + $north, [$core yMax])}]]
}
set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set keep_out 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys $j+1]
        foreach box $boxes {
            lassign $box west south east north
            if {$x0 >= $west && $x1 <= $east && $y0 >= $south && $y1 <= $north} {
                set keep_out [expr {$keep_out + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
                break
            }
        }
    }
}
set free_area [expr {$core_area - $keep_out}]
if {$free_area <= 0} {
    stop "macros and their halos cover the whole core"
}

set core_share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_share [expr {100.0 * $cell_area / $free_area}]
puts [format "%s: core %.1f um2, macros %d with %.1f um2, keep-out %.1f um2, free %.1f um2" \
          [$block getName] $core_area [llength $macros] $macro_area $keep_out $free_area]
puts [format "%s: %d cells with %.1f um2 (taps in, fill out)" [$block getName] $cells $cell_area]
puts [format "%s: cells and macros over the core %.1f%%, cells over the free area %.1f%%" \
          [$block getName] $core_share $free_share]

if {[info exists ::env(TARGET_CORE_PCT)]} {
    puts [format "%s: over the core %.1f%% against the %.0f%% that the outline was set for" \
              [$block getName] $core_share $::env(TARGET_CORE_PCT)]
}

# The final slice may fill at most 70% of its free area by default. On ASAP7
# a block that ended at 68% routed clean and one at 74% did not.
set limit [expr {[info exists ::env(MAX_FREE_PCT)] ? $::env(MAX_FREE_PCT) : 70.0}]
if {$free_share > $limit} {
    stop [format "cells over the free area %.1f%% exceed %.1f%%" $free_share $limit]
}
