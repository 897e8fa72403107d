# Slice pins by interface: heads north, copies and release south, the rest west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
source $::env(SLICE_FLOW)/geometry.tcl

# Bus bits in index order, after the single-bit ports of the interface
proc port_names {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> index
                lappend bits [list [expr {[info exists index] ? $index : -1}] $name]
                unset -nocomplain index
            }
        }
        if {![llength $bits]} {
            utl::error FLW 910 "No port matches $pattern."
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# Pins spread evenly from start to end along one edge, alternating between
# two layers, on each layer's own tracks and at its minimum width
proc spread_pins {names edge start end layers} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $names]
    set step [expr {($end - $start) / double(max($count - 1, 1))}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get {M3 {0.009 0.036 0.018} M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}} $layer] offset pitch width
        set along [expr {$offset + round(($start + $index * $step - $offset) / $pitch) * $pitch}]
        switch $edge {
            north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
            south {set location [list $along 0.0]}
            west {set location [list 0.0 $along]}
        }
        set size [expr {$edge eq "west" ? [list 0.240 $width] : [list $width 0.240]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Heads, north edge, whole width on M5 and M3
set head_ports [port_names {head_valid head_ready head_last head_handle* head_data*}]
spread_pins $head_ports north 1.0 [expr {$die_width - 1.0}] {M5 M3}

# Copies and release, south edge, whole width
set copy_ports [port_names {copy_valid copy_ready copy_last copy_port* copy_handle* copy_data* release_valid release_ready release_handle*}]
spread_pins $copy_ports south 1.0 [expr {$die_width - 1.0}] {M5 M3}

# Clock at mid-height on M6
# fbm_lo covers the middle of the west edge up to M4, so clk crosses it on M6,
# halfway between two supply straps.
set pair_height [expr {2 * $m6_width + $strap_spacing}]
set gap_middle [expr {$m6_offset + $pair_height + ($m6_pitch - $pair_height) / 2.0}]
set clock_y [expr {$core_y + $gap_middle + round(($core_height / 2.0 - $gap_middle) / $m6_pitch) * $m6_pitch}]
spread_pins clk west $clock_y $clock_y M6

# Config and events, west edge below the BIFT entry macro
set entry_bottom [expr {$margin_y + $entry_y - $halo}]
set config_ports [port_names {cfg_valid cfg_ready cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata* stat_head stat_copy stat_drop stat_drop_reason* stat_noroute*}]
spread_pins $config_ports west [expr {$margin_y + 2.0}] [expr {$entry_bottom - 2.0}] M4

# Test and reset, west edge above fbm_lo
set fbm_top [expr {$margin_y + $fbm_y + $fbm_height + $halo}]
set test_ports [port_names {rst_n scan_en test_mode scan_in* scan_out*}]
spread_pins $test_ports west [expr {$fbm_top + 2.0}] [expr {$die_height - $margin_y - 2.0}] M4

# Every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        utl::error FLW 911 "Port [$bterm getName] has no pin."
    }
}
