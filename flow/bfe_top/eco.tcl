# ECO on the routed top, from the detailed route's database (5_route.odb)
#
# The global routes' repair times the vertical wires in the channels as the
# global router laid them, but the detailed router can take them down M3
# beside a slice's edge (run top-24: the south row's head inputs, one BUFx8
# port buffer into 239 um of M3, 954 ps of slew at the slice pin and -170.7 ps
# at SS on the extracted wires, against -73.9 ps at global route). This stage
# times the extracted wires, repairs slew, setup and hold on them, routes the
# nets that changed and writes 6_1_fill.odb, which the flow's final report and
# GDS steps read.
#
# ECO_PART picks the session: extract, edit, route or report. No session that
# writes a database extracts before it, because the extraction drops the
# detailed router's patches from the wires in memory. The detailed route
# needs the most memory, so it runs alone.
source $::env(SCRIPTS_DIR)/load.tcl
set part $::env(ECO_PART)
# A second round starts from the first one's result (ECO_INPUT = 6_1_fill.odb,
# with the router's report of that round in ECO_DRC_REPORT).
set routed $::env(RESULTS_DIR)/[expr {[env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_route.odb"}]
set drc_report $::env(REPORTS_DIR)/[expr {[env_var_exists_and_non_empty ECO_DRC_REPORT] ? $::env(ECO_DRC_REPORT) : "5_route_drc.rpt"}]
set spef $::env(RESULTS_DIR)/5_5_eco.spef

source $::env(TOP_FLOW_DIR)/../common/eco_procs.tcl
source $::env(TOP_FLOW_DIR)/net_names.tcl

# The extraction and the edits see the nets renamed apart from their cells
# (net_names.tcl), as the final report does.
if {$part eq "extract"} {
  read_db $routed
  rename_nets_apart
  extract_routed $spef
  exit
}

if {$part eq "route"} {
  eco_route $::env(RESULTS_DIR)/5_5_eco.odb $::env(RESULTS_DIR)/5_route.sdc
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The slice's edits are written for any level: buffers on chosen loads, the
# split of slow nets and hold buffers.
source $::env(TOP_FLOW_DIR)/../bfe_slice/edits.tcl

if {$part eq "report"} {
  eco_report $::env(TOP_FUNC_SDC_FILE)
  exit
}

# Design and extracted wires
eco_load $routed $::env(TOP_FLOW_DIR)/layer_rc.tcl $spef $::env(TOP_FUNC_SDC_FILE) rename_nets_apart
set block [ord::get_db_block]

# The slices' Liberty views give their pins no slew limit, so neither the
# slew repair nor its report sees a slow wire that ends at a slice: on run
# top-24's extracted wires the south row's worst head input reached its slice
# pin with 954 ps of slew and was left alone. The cell libraries' default of
# 320 ps holds at every pin here.
set_max_transition 320 [current_design]
report_stage "start, slice pins held to 320 ps of slew"

set before [cell_states]

# Nets at the router's last violations
# Their wires are removed later, so that the router takes them up again.
set drc_nets [dict create]
if {[file exists $drc_report]} {
  set drc_nets [drc_report_nets $drc_report]
}
utl::info FLW 980 "[dict size $drc_nets] nets at the router's violations."

# Global routing as in the flow's stage: its layer and pin-strip adjustments,
# the slices typed CORE so that M7 crosses them, the clock rules held back,
# and legalization with the slices as blocks (pre_global_route.tcl). The
# wrappers there want the detailed placer's and router's own commands.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(TOP_FLOW_DIR)/pre_global_route.tcl
$slice_master setType CORE
global_route -start_incremental

# Slew repair, then the split of nets that it left slow on the extracted
# wires. The slice's buffers on clock pins over 55 ps are left out: at the top
# the counters' registers read 55 to 62 ps at SS behind their gates' leaf
# buffers, and a dry run on run top-24 gave 936 of them a buffer of their own,
# about 20 ps of latency each, where sign-off holds clock pins to 60 ps at TT.
set slew_nets [slew_nets]
repair_design -slew_margin 10 -cap_margin 10
split_slow_nets $slew_nets

# Timing repair
# The setup margin allows for the new routes, which read slower than their
# estimates (slice-7's edits: +6.6 ps on the global routes, -69.7 ps routed).
# Hold endpoints that the repair leaves get buffer chains at their data pins
# while their setup keeps its margin, and those without room there get
# buffers on their hold path where it parts from their setup path: the
# release counts' hold at FF from copy_ready (-69.8 ps on run top-26's
# extracted wires, with 10 to 30 ps of setup at SS) needs the second.
# The nets of the input ports are held: on run top-26 the hold repair stopped
# the session on one (RSZ-3009, insert_buffer failed on head_data[2485], with
# no loads), and a buffer after a port's input buffer serves as well.
set input_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend input_nets [$bterm getNet]
    [$bterm getNet] setDoNotTouch 1
  }
}
utl::info FLW 978 "[llength $input_nets] input port nets held from the timing repair."
repair_timing -setup -setup_margin 20 -skip_pin_swap -repair_tns 10
repair_timing -hold -hold_margin 10
chain_hold_ends 10
hold_branch_buffers 10 20
foreach net $input_nets {
  $net setDoNotTouch 0
}
report_stage "after the edits, new nets unextracted"

# Legalization of new and resized cells, and the nets that changed without
# their wires
legalize_changed $before
strip_changed_nets $before $drc_nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Clock rules back and the slices typed BLOCK again, as post_global_route.tcl
# does after the flow's global routes
foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}
utl::info FLW 964 "[expr {[llength $held_rules] / 2}] non-default rules restored."
$slice_master setType BLOCK
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_5_eco.odb
