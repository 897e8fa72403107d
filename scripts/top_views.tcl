# Abstract LEF and Liberty of bfe_top for one corner, from its routed database

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set lib_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${lib_tag}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $::env(SLICE_LIB)

read_db $::env(TOP_ODB)
set ::clock_tree_built 1

# The model would count the ports' drivers into every arc
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TOP_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

read_spef $::env(TOP_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bfe_top_$corner $::env(VIEWS_DIR)/bfe_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/bfe_top.lef
}
