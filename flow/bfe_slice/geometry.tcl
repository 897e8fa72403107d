# Slice floorplan geometry (um), shared by the outline, macro and pin hooks

# Grids
# Macro origins sit on 2.16 um steps in y, the common multiple of the row
# height (0.27) and the M4 track pitch (0.048), so their M4 pins land on track.
set site_width 0.054
set macro_step 2.16
set margin_x 1.08
set margin_y 2.16

# Macro sizes
set fbm_width 16.72
set fbm_height 84.0
set entry_width 8.36
set entry_height 42.0
set bank_width 33.25
set bank_height 46.8

# Keep-outs
# A macro is flush with the core edge or at least 14 um from it, so that no
# short row loses its taps.
set halo 2.0
set edge_rule 14.0

# Bands and columns
# The engine column holds the residue loop between the two BIFT macros. The
# channel west of the head buffer holds its registers, the working registers
# and the extract shifter.
set south_band 17.28
set north_band_min 16.2
set engine_min 20.0
set channel_min 20.0

# Supply straps
# M5 straps run up the core, M6 straps across it. The M6 pairs are the
# slice's supply pins, and the clock pin sits midway between two of them.
set m5_width 0.12
set m5_pitch 2.16
set m5_offset 1.5
set m6_width 0.288
set m6_pitch 4.32
set m6_offset 1.504
set strap_spacing 0.096

set min_core_width [expr {$fbm_width + $halo + $engine_min + $halo + $fbm_width + $halo + $channel_min + $halo + $bank_width}]
set min_core_height [expr {$south_band + 3 * $bank_height + 2 * $macro_step + $north_band_min}]

proc snap_to_site {x} {
    return [expr {floor($x / 0.054 + 1e-6) * 0.054}]
}

proc snap_to_step {y} {
    return [expr {floor($y / 2.16 + 1e-6) * 2.16}]
}

# Macro positions in the core, once core_width and core_height are known
if {[info exists core_width]} {
    set extra_width [expr {$core_width - $min_core_width}]

    # East column, neighbor table at the bottom facing the rewrite, banks above
    set bank_x [snap_to_site [expr {$core_width - $bank_width}]]
    set table_y [snap_to_step $south_band]
    set bank_0_y [snap_to_step [expr {$table_y + $bank_height + $macro_step - 0.001}]]
    set bank_1_y [snap_to_step [expr {$bank_0_y + $bank_height + $macro_step - 0.001}]]
    set east_top [expr {$bank_1_y + $bank_height}]

    # West column, both F-BM macros level with the top bank and the engine
    # column between them taking a third of any spare width
    set fbm_y [snap_to_step [expr {$east_top - $fbm_height}]]
    set fbm_lo_x 0.0
    set engine_width [expr {$engine_min + $extra_width / 3.0}]
    set fbm_hi_x [snap_to_site [expr {$fbm_width + $halo + $engine_width + $halo}]]
    # The BIFT entry macro stands under fbm_lo at the west edge. In the middle
    # column it split the rewrite stage, whose wires could cross it only on M6.
    set entry_x 0.0
    set entry_y [snap_to_step [expr {$fbm_y - $macro_step - $entry_height}]]
}
