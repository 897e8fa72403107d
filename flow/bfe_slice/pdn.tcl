# Slice power grid: M1 and M2 rails, M5 and M6 straps, M6 straps as supply pins

source $::env(SLICE_FLOW)/geometry.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M2 rails double the M1 rails, as the kit's own grids do, and give the
# vias up to M5 a landing on every row.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $strap_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $strap_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# The fakeram supply pins are M4 bars across the whole macro, so the M5 straps
# that cross them take them down directly.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} \
    -orient {R0 MY} -halo "$halo $halo $halo $halo" -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
