# Procedures of the ECO stages on a routed database, at the slice
# (flow/bfe_slice/eco.tcl) and the top (flow/bfe_top/eco.tcl)

# Cut resistances in ohms, as the platform's setRC.tcl gives them. The
# extraction reads them from the technology, which has none.
proc extract_routed {file} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $file
}

proc strip_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The project's SDC carries the derates and the case analysis that the flow's
# written SDC has lost. It counts port budgets from the mean clock arrival,
# so the wires are read before it, and again after its loads.
proc read_timing {file sdc} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

proc report_stage {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -fields {slew cap} -digits 1
  foreach corner $::env(CORNERS) {
    puts "Slew and capacitance at $corner"
    report_check_types -scenes $corner -max_slew -max_capacitance -violators -digits 1
  }
}

# Edit session: the routed database with its extracted wires, wire estimates
# for what changes and the level's SDC. A level's own script in prepare runs
# on the database before the wires are read.
proc eco_load {database estimates spef sdc {prepare {}}} {
  read_db $database
  uplevel #0 $prepare
  source $estimates
  read_timing $spef $sdc
  set_dont_use $::env(DONT_USE_CELLS)
  report_stage "start"
}

# Report session: the written database extracted again and timed
proc eco_report {sdc} {
  read_db $::env(RESULTS_DIR)/6_1_fill.odb
  extract_routed $::env(RESULTS_DIR)/5_5_eco_end.spef
  read_timing $::env(RESULTS_DIR)/5_5_eco_end.spef $sdc
  report_stage "end, extracted"
}

# Route session: the ECO's database routed, filled and written as 6_1_fill.odb
# with the SDC named
#
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, whose old wire leaves the pin no access point. The error names the
# pin only in the log, so the router's messages are kept; the pins named go
# to a list and the session stops with FLW-0988. Removing only the listed
# pins' wires in the next attempt found a new pin each time (run slice-8e:
# copy_data[375]/SE, rewrite_tail[28]/SE, token_bitstring[8]/D in three
# attempts of 12 to 38 minutes), so after a stop every signal net loses its
# wires and is routed again from its guides, as the routed-database repair
# does.
proc eco_route {database sdc} {
  read_db $database
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  # ECO_REROUTE_ALL = 1 removes every signal net's wires from the first
  # attempt on: at the top, whose route takes a whole route's time and memory
  # however few nets changed, the first attempt of run top-26e stopped on a
  # pin without access after 36 minutes.
  set access_list $::env(RESULTS_DIR)/5_5_eco_no_access.txt
  set reroute_all [expr {[env_var_exists_and_non_empty ECO_REROUTE_ALL] && $::env(ECO_REROUTE_ALL)}]
  if {[file exists $access_list] || $reroute_all} {
    set pins {}
    if {[file exists $access_list]} {
      set stream [open $access_list]
      set pins [split [string trim [read $stream]] \n]
      close $stream
    }
    set stripped 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        strip_wire $net
        incr stripped
      }
    }
    utl::info FLW 989 "[llength $pins] pins without access in earlier attempts; the wires of all $stripped routed signal nets are removed."
  }
  set ::route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend ::route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  proc route_once {} {
    detailed_route {*}$::route_args
  }
  if {[catch {tee -variable ::messages route_once} message]} {
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::messages]
    if {![string match *DRT-1231* $message] || ![llength $found]} {
      error $message
    }
    set stream [open $access_list a]
    foreach {all name} $found {
      puts $stream $name
    }
    close $stream
    utl::error FLW 988 "Detailed route stopped on [expr {[llength $found] / 2}] pins without access; route again."
  }

  # Fill and supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

# Cells, their places and the nets on their pins
proc cell_state {inst} {
  set box [$inst getBBox]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] [$box xMin] [$box yMin] $nets
}

proc cell_states {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  return $before
}

# Nets named in a detailed router's violation report
proc drc_report_nets {path} {
  set block [ord::get_db_block]
  set nets [dict create]
  set stream [open $path]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  close $stream
  return $nets
}

# Legalization
# Cells that the edits left alone are locked, so that only new and resized
# cells move and the others keep their wires. A swap to another threshold
# flavour of the same cell keeps its layout, so it is locked as well.
proc flavour {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[flavour [lindex [dict get $before $name] 0]] eq [flavour [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets to route again
# Every net of a new, moved or resized cell, and the old and new net of a pin
# that changed nets, lose their wires, with the nets given
proc strip_changed_nets {before touched} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [cell_state $inst] master x y nets
    set changed {}
    if {![dict exists $before $name]} {
      set changed [dict values $nets]
    } else {
      lassign [dict get $before $name] old_master old_x old_y old_nets
      if {$x != $old_x || $y != $old_y || [flavour $master] ne [flavour $old_master]} {
        set changed [concat [dict values $nets] [dict values $old_nets]]
      } else {
        dict for {pin net_name} $nets {
          if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net_name} {
            lappend changed $net_name
            if {[dict exists $old_nets $pin]} {
              lappend changed [dict get $old_nets $pin]
            }
          }
        }
      }
    }
    foreach net_name $changed {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name $net
      }
    }
  }
  dict for {name net} $touched {
    strip_wire $net
  }
  utl::info FLW 987 "[dict size $touched] nets to route again."
}
