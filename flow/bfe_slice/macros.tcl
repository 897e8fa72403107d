# Slice macro placement along the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
source $::env(SLICE_FLOW)/geometry.tcl

# BIFT, west column
# fbm_lo and the entry macro under it are mirrored so that their pins face
# the engine column east of them.
place_macro -macro_name u_bift/u_fbm_lo/u_ram -orientation MY \
    -location [list [expr {$core_x + $fbm_lo_x}] [expr {$core_y + $fbm_y}]] -exact
place_macro -macro_name u_bift/u_fbm_hi/u_ram -orientation R0 \
    -location [list [expr {$core_x + $fbm_hi_x}] [expr {$core_y + $fbm_y}]] -exact
place_macro -macro_name u_bift/u_entry/u_ram -orientation MY \
    -location [list [expr {$core_x + $entry_x}] [expr {$core_y + $entry_y}]] -exact

# Head buffer and neighbor table, east column
place_macro -macro_name u_head_buffer/u_bank_1/u_ram -orientation R0 \
    -location [list [expr {$core_x + $bank_x}] [expr {$core_y + $bank_1_y}]] -exact
place_macro -macro_name u_head_buffer/u_bank_0/u_ram -orientation R0 \
    -location [list [expr {$core_x + $bank_x}] [expr {$core_y + $bank_0_y}]] -exact
place_macro -macro_name u_nbr_table/u_table/u_ram -orientation R0 \
    -location [list [expr {$core_x + $bank_x}] [expr {$core_y + $table_y}]] -exact

# Legality
# Every macro must sit inside the core, on the site and step grids, and clear
# of the other macros. The edge rule and orientations are held by
# scripts/check_floorplan.tcl.
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 901 "Macro $name lies outside the core."
    }
    if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0 || ([$box yMin] - [$core yMin]) % round($macro_step * $dbu) != 0} {
        utl::error FLW 902 "Macro $name is off the site or step grid."
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            utl::error FLW 903 "Macros $name and $other overlap."
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst setPlacementStatus FIRM
}
if {[llength $boxes] != 12} {
    utl::error FLW 904 "Expected 6 macros, placed [expr {[llength $boxes] / 2}]."
}
