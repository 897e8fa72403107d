# Abstract LEF and Liberty of bfe_slice for one corner, from the slice's latest database

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Libraries of the corner
set lib_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${lib_tag}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

read_db $::env(SLICE_ODB)

# A built clock tree shows as buffers on the clock port's net. The SDC then
# counts port budgets from the tree, and the views carry its latency.
set tree_built 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 1
  }
}
set ::clock_tree_built $tree_built

# A driving cell in the SDC would be counted into every arc of the model, and
# at the top each input is driven by a real cell, so the slice's SDC is read
# without set_driving_cell. Case analysis is dropped so that the model holds
# the shift arcs too.
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {args} {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SLICE_SDC)
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Parasitics from the routed slice where the flow wrote them, else estimated
source $platform/setRC.tcl
set spef [file rootname $::env(SLICE_ODB)].spef
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {$placed} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, unplaced"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Mean clock latency of the slice's registers, which the top's register taps
# are balanced to
set latency [open $views/bfe_slice_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

# Views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bfe_slice_$corner $views/bfe_slice_$corner.lib

# The model gives the slice's pins no slew limit, so no repair or check at the
# top saw a slow wire that ends at a slice: on run top-24's extracted wires a
# south-row head input reached its slice pin with 954 ps of slew. Each pin is
# held to the cell libraries' default of 320 ps, the limit of the slice's own
# input cells.
set stream [open $views/bfe_slice_$corner.lib]
set model [read $stream]
close $stream
if {![regsub {\n(\s*)time_unit[^\n]*\n} $model "&\\1default_max_transition : 320;\n" model]} {
  utl::error FLW 979 "No time_unit in the slice's $corner model"
}
set stream [open $views/bfe_slice_$corner.lib w]
puts -nonewline $stream $model
close $stream
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bfe_slice.lef
}
puts "slice views written for $corner from $::env(SLICE_ODB) (parasitics $parasitics, clock tree [expr {$tree_built ? "built" : "ideal"}])"
