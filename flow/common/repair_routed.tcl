# Timing repair of a routed database, then an incremental route
#
# Global routing runs without its own repair at both levels, so setup, hold
# and slew that routing leaves open are repaired here. The result is written
# as 6_1_fill.odb, which the flow's final report and GDS steps read.

# ROUTED_REPAIR_PART splits the stage in two sessions: "repair" ends with
# the repaired database and its guides in 5_4_repair.odb, and "route" takes
# it from there, so that the detailed route can wait for memory. Left empty,
# one session does both.
source $::env(SCRIPTS_DIR)/load.tcl
set part [expr {[env_var_exists_and_non_empty ROUTED_REPAIR_PART] ? $::env(ROUTED_REPAIR_PART) : "all"}]
if {$part ni {all repair route}} {
  utl::error FLW 973 "ROUTED_REPAIR_PART must be repair, route or empty, not $part"
}
if {$part eq "route"} {
  load_design 5_4_repair.odb 5_route.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# A level's own edits, from the file in ROUTED_REPAIR_EDITS, which may define
# repair_edits_extracted (on the extracted wires at the start),
# repair_edits_design (after the slew repair) and repair_edits_hold (after the
# hold repair)
if {[env_var_exists_and_non_empty ROUTED_REPAIR_EDITS]} {
  source $::env(ROUTED_REPAIR_EDITS)
}
proc run_edits {name} {
  if {[info procs $name] ne ""} {
    $name
  }
}

proc report_stage {label} {
  puts "Repair $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# Routed wires, for both corners
proc read_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
if {$part ne "route"} {
  read_extracted 5_4_repair_start
  report_stage "start, extracted"
  run_edits repair_edits_extracted

  # Repair works on the global routes, which it keeps up to date as it
  # changes nets.
  estimate_parasitics -global_routing
  report_stage "start, global routes"

  # Cells and their pins before repair
  set before [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }

  # Repair
  # Fillers leave the rows first, so that new and resized cells find room.
  remove_fillers
  # Blocks named in ROUTE_OVER_MASTERS are typed CORE while the global routes
  # change, as in the top's global routing stage (pre_global_route.tcl there).
  set route_over {}
  if {[env_var_exists_and_non_empty ROUTE_OVER_MASTERS]} {
    foreach name $::env(ROUTE_OVER_MASTERS) {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        utl::error FLW 971 "No master $name to route over"
      }
      $master setType CORE
      lappend route_over $master
    }
  }
  # Margins in ps. Where the global routes' parasitics read milder than the
  # extracted wires, a level raises them (ROUTED_REPAIR_SETUP_MARGIN,
  # ROUTED_REPAIR_HOLD_MARGIN).
  set setup_margin [expr {[env_var_exists_and_non_empty ROUTED_REPAIR_SETUP_MARGIN] ? $::env(ROUTED_REPAIR_SETUP_MARGIN) : 5}]
  set hold_margin [expr {[env_var_exists_and_non_empty ROUTED_REPAIR_HOLD_MARGIN] ? $::env(ROUTED_REPAIR_HOLD_MARGIN) : 10}]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  run_edits repair_edits_design
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin
  run_edits repair_edits_hold
  report_stage "after the edits, new nets unrouted"

  # Cells that repair left alone are locked while the new and resized ones are
  # legalized, so that their wires stay.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets of new, resized or moved cells lose their wires and are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set state [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 970 "[dict size $touched] nets to route again."
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
  foreach master $route_over {
    $master setType BLOCK
  }

  # Every net keeps its guides in the database, and detailed routing takes up
  # every net that has guides, over its old wires (run slice-5: 2.3 million
  # violations after 17 minutes). Stripping only the touched nets' wires, or
  # those of the pins it then reported, stopped on pins of untouched nets
  # without access points (DRT-1231). With ROUTED_REPAIR_REROUTE = all, every
  # signal net loses its wires and is routed again from its guides.
  if {[env_var_equals ROUTED_REPAIR_REROUTE all]} {
    set stripped 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
      }
    }
    utl::info FLW 972 "Wires of all $stripped routed signal nets removed; they are routed again from their guides."
  } else {
    # The extraction at the start has dropped the detailed router's patches
    # from the wires in memory, so nets kept as routed come out without them.
    utl::warn FLW 974 "Untouched nets keep wires without the router's patches; set ROUTED_REPAIR_REROUTE = all."
  }
}

if {$part eq "repair"} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
  exit
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Fill and supplies
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# The database is written ahead of the extraction, which drops the detailed
# router's patches from the wires. Run slice-6 wrote it after the extraction:
# sign-off's routing check found 19,404 M2 wires under the minimum area, and
# its drc 13,429 V1 enclosures on M2 too short.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after repair, on wires extracted again
read_extracted 5_4_repair_end
report_stage "end, extracted"
