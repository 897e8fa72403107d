# ECO on the routed slice, from the repair route's database

# ECO_PART picks the session: extract, edit, route or report. No session that
# writes a database extracts before it, because the extraction drops the
# detailed router's patches from the wires in memory. The detailed route
# needs the most memory, so it runs alone and can wait for it.
source $::env(SCRIPTS_DIR)/load.tcl
set part $::env(ECO_PART)
set routed $::env(RESULTS_DIR)/5_5_routed.odb
set spef $::env(RESULTS_DIR)/5_5_eco.spef

source $::env(SLICE_FLOW)/../common/eco_procs.tcl

if {$part eq "extract"} {
  read_db $routed
  extract_routed $spef
  exit
}

if {$part eq "route"} {
  eco_route $::env(RESULTS_DIR)/5_5_eco.odb $::env(RESULTS_DIR)/5_5_routed.sdc
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SLICE_FLOW)/edits.tcl

# The routed-database repair makes the same edits with the same names
# (eco_split_1, eco_clock_1 and so on), so on its database the ECO's new cells
# and nets take the first free name after them: with a name already taken,
# dbNet_create returned NULL and the stage stopped in split_slow_nets on run
# slice-9.
rename buffer_loads buffer_loads_named
proc buffer_loads {net loads master_name name x y} {
  set block [ord::get_db_block]
  set free $name
  for {set step 2} {[$block findInst $free] ne "NULL" || [$block findNet ${free}_net] ne "NULL"} {incr step} {
    set free ${name}_$step
  }
  return [buffer_loads_named $net $loads $master_name $free $x $y]
}

if {$part eq "report"} {
  eco_report $::env(SLICE_SDC_FILE)
  exit
}

# Design and extracted wires
eco_load $routed $::env(PLATFORM_DIR)/setRC.tcl $spef $::env(SLICE_SDC_FILE)
set block [ord::get_db_block]

set before [cell_states]

# Nets at the router's last violations
# Their wires are removed later, so that the router takes them up again.
set drc_nets [dict create]
foreach report {5_4_repair_drc.rpt 5_route_drc.rpt} {
  set path $::env(REPORTS_DIR)/$report
  if {[file exists $path]} {
    set drc_nets [drc_report_nets $path]
    break
  }
}
utl::info FLW 980 "[dict size $drc_nets] nets at the router's violations."

# Room for new and resized cells
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Slew repair, then the edits of edits.tcl
set slew_nets [slew_nets]
repair_design -slew_margin 10 -cap_margin 10
split_slow_nets $slew_nets
buffer_bare_ports
buffer_slow_clock_pins 55
move_late_port_registers
skew_sram_reads 15

# Timing repair
# The setup margin allows for the new routes, which read slower than their
# estimates: slice-7's edits read +6.6 ps on the global routes and -69.7 ps
# once routed.
repair_timing -setup -setup_margin 20 -skip_pin_swap
repair_timing -hold -hold_margin 5
chain_hold_ends 5
report_stage "after the edits, new nets unextracted"

# Legalization of new and resized cells, and the nets that changed without
# their wires
legalize_changed $before
check_placement -verbose
strip_changed_nets $before $drc_nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/5_5_eco.odb
