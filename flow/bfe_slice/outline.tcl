# Slice outline: 54% utilization at 1.5:1, or what the macros need

source $::env(SLICE_FLOW)/geometry.tcl

set utilization 0.54
set aspect 1.5
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Flip-flops are counted at the size of their scan twins, which they become
# right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps stand every 25 um along each row, so they take their width in 25 um.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {double([$tap_master getWidth]) / $dbu / 25.0}]

set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
set area_width [expr {sqrt($core_area / $aspect)}]
set core_width [expr {ceil(max($area_width, $min_core_width) / $site_width) * $site_width}]
set core_height [expr {ceil(max($area_width * $aspect, $min_core_height) / $macro_step) * $macro_step}]

puts [format "Slice cells %.1f um2, macros %.1f um2, taps %.2f%%" $cell_area $macro_area [expr {100 * $tap_share}]]
puts [format "Slice core %.3f x %.3f um (area %.3f x %.3f, macros %.3f x %.3f)" \
    $core_width $core_height $area_width [expr {$area_width * $aspect}] $min_core_width $min_core_height]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
