# ECO on the routed slice, from the repair route's database

# ECO_PART picks the session: extract, edit, route or report. No session that
# writes a database extracts before it, because the extraction drops the
# detailed router's patches from the wires in memory. The detailed route
# needs the most memory, so it runs alone and can wait for it.
source $::env(SCRIPTS_DIR)/load.tcl
set part $::env(ECO_PART)
set routed $::env(RESULTS_DIR)/5_5_routed.odb
set spef $::env(RESULTS_DIR)/5_5_eco.spef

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
proc read_timing {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
  set ::clock_tree_built 1
  read_sdc $::env(SLICE_SDC_FILE)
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
  foreach corner $::env(CORNERS) {
    puts "Slew and capacitance at $corner"
    report_check_types -scenes $corner -max_slew -max_capacitance -violators -digits 1
  }
}

if {$part eq "extract"} {
  read_db $routed
  extract_routed $spef
  exit
}

if {$part eq "route"} {
  read_db $::env(RESULTS_DIR)/5_5_eco.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # The router can stop with DRT-1231 on a pin of a net that the ECO did not
  # touch, whose old wire leaves the pin no access point. The error names the
  # pin only in the log, so the router's messages are kept; the pins named go
  # to a list and the session stops with FLW-0988. Removing only the listed
  # pins' wires in the next attempt found a new pin each time (run slice-8e:
  # copy_data[375]/SE, rewrite_tail[28]/SE, token_bitstring[8]/D in three
  # attempts of 12 to 38 minutes), so after a stop every signal net loses its
  # wires and is routed again from its guides, as the routed-database repair
  # does.
  set access_list $::env(RESULTS_DIR)/5_5_eco_no_access.txt
  if {[file exists $access_list]} {
    set stream [open $access_list]
    set pins [split [string trim [read $stream]] \n]
    close $stream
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
  file copy -force $::env(RESULTS_DIR)/5_5_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {$part eq "report"} {
  read_db $::env(RESULTS_DIR)/6_1_fill.odb
  extract_routed $::env(RESULTS_DIR)/5_5_eco_end.spef
  read_timing $::env(RESULTS_DIR)/5_5_eco_end.spef
  report_stage "end, extracted"
  exit
}

# Design and extracted wires
read_db $routed
source $::env(PLATFORM_DIR)/setRC.tcl
read_timing $spef
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
report_stage "start"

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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Buffer between a net and some of its loads (instance pins or ports), at x y
# in database units
proc buffer_loads {net loads master_name name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType [$net getSigType]
  foreach load $loads {
    if {[string match *dbBTerm* $load]} {
      $load connect $output
    } else {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Load pins of a net with their places
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
    }
  }
  return $loads
}

# Nets at the router's last violations
# Their wires are removed later, so that the router takes them up again.
set drc_nets [dict create]
foreach report {5_4_repair_drc.rpt 5_route_drc.rpt} {
  set path $::env(REPORTS_DIR)/$report
  if {![file exists $path]} {
    continue
  }
  set stream [open $path]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set drc_nets $name $net
    }
  }
  close $stream
  break
}
utl::info FLW 980 "[dict size $drc_nets] nets at the router's violations."

# Room for new and resized cells
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Slew pins at each corner, by net, with the net's pin count and driver
set slew_nets [dict create]
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_check_types -scenes $corner -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict set slew_nets [$net getName] [list [llength [$net getITerms]] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
  }
}
utl::info FLW 981 "[dict size $slew_nets] nets over the slew limit."

# Slew repair
repair_design -slew_margin 10 -cap_margin 10

# Repair leaves alone the nets that the functional mode holds constant (the
# scan enable tree), and nets whose extracted wire is slow where its own
# estimate is not. Each such net is split in two halves along its longer
# side, each half behind a buffer at its centre. A net of one load gets a
# buffer halfway.
proc mean {values} {
  expr {round(double([tcl::mathop::+ {*}$values]) / [llength $values])}
}
set split 0
dict for {name state} $slew_nets {
  lassign $state pins driver_name driver_master
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] != $pins} {
    continue
  }
  set driver [$net getFirstOutput]
  if {[[$driver getInst] getName] ne $driver_name || [[[$driver getInst] getMaster] getName] ne $driver_master} {
    continue
  }
  set loads [lsort -integer -index 0 [net_loads $net]]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  if {[lindex $xs end] - [lindex $xs 0] < [lindex $ys end] - [lindex $ys 0]} {
    set loads [lsort -integer -index 1 $loads]
  }
  if {[llength $loads] == 1} {
    lassign [$driver getAvgXY] ok driver_x driver_y
    lassign [lindex $loads 0] load_x load_y load
    buffer_loads $net [list $load] BUFx6f_ASAP7_75t_R eco_split_[incr split] \
      [mean [list $driver_x $load_x]] [mean [list $driver_y $load_y]]
    continue
  }
  set half [expr {[llength $loads] / 2}]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    buffer_loads $net [lmap load $group {lindex $load 2}] BUFx6f_ASAP7_75t_R eco_split_[incr split] \
      [mean [lmap load $group {lindex $load 0}]] [mean [lmap load $group {lindex $load 1}]]
  }
}
utl::info FLW 982 "$split buffers on slow nets that repair left."

# Port buffers
# Scan stitching ends chains on flops whose output also feeds logic, and the
# port then meets that logic directly. Such an output gets a buffer of its own
# next to the port.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {max([$box xMin], [[$block getCoreArea] xMin])}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name eco_port_[string map {[ _ ] {}} [$bterm getName]]
  buffer_loads $net [list $bterm] BUFx4_ASAP7_75t_R $name $x $y
  utl::info FLW 983 "[$bterm getName] gets $name."
}

# Clock sinks over the clock slew limit
# Sign-off holds each register's clock pin to 60 ps at TT; the flow loads the
# slow and fast corners, and slow reads higher. A clock pin whose slew passes
# 55 ps at either corner gets a buffer of its own beside it, which drives it
# alone. Slice-8's routes left two pins over at TT (u_head_buffer/
# staged_row[416] at 106.7 ps, on a net that also feeds leaf buffers).
# Slews in ps.
set clock_slew_limit 55
set clock_buffers 0
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  buffer_loads [$iterm getNet] [list $iterm] BUFx4f_ASAP7_75t_L eco_clock_[incr clock_buffers] $x $y
  utl::info FLW 992 "[get_full_name $pin] ([format %.1f $slew] ps) gets clock buffer eco_clock_$clock_buffers."
}

# Late port registers
# A register on a port path must be clocked within 5% of the period of the
# registers' mean arrival at every corner. One that is late, with a margin
# for the new routes, moves to the nearest leaf under the same clock root
# (the clock port or a clock gate, through buffers only) that is early by at
# least 20 ps more. On the global routes' parasitics a sibling leaf only 10 ps
# early clocked the moved pins 3 ps later than their old leaf did, because of
# their added load and wire.
set limit [expr {0.05 * [[lindex [get_clocks clk] 0] period]}]
set margin 3e-12
set latencies [dict get [::clock_arrival::latencies] clk]
set means [dict create]
foreach corner $::env(CORNERS) {
  set values [lmap {pin corners} $latencies {dict get $corners $corner}]
  dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc late_by {corners} {
  set worst -1
  dict for {corner seconds} $corners {
    set worst [expr {max($worst, $seconds - [dict get $::means $corner] - $::limit)}]
  }
  return $worst
}
proc on_port_path {register} {
  set data [get_pins -of_objects $register -filter "name == D"]
  set clock [get_pins -of_objects $register -filter "name == CLK"]
  expr {[llength [find_timing_paths -from [all_inputs -no_clocks] -to $data -path_delay max]]
    || [llength [find_timing_paths -from $clock -to [all_outputs] -path_delay max]]}
}
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}
# Leaves of flops only, since each SRAM has a clock buffer of its own
set leaf_latency [dict create]
dict for {pin corners} $latencies {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set leaf_latency [$net getName] $corners
}
set moved 0
dict for {pin corners} $latencies {
  if {[late_by $corners] <= -$margin} {
    continue
  }
  set register [get_cells -of_objects $pin]
  if {[get_pins -quiet -of_objects $register -filter "name == D"] eq ""
      || [get_pins -quiet -of_objects $register -filter "name == CLK"] eq "" || ![on_port_path $register]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [$iterm getNet]
  set root [clock_root $leaf]
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance inf
  dict for {name leaf_corners} $leaf_latency {
    set candidate [$block findNet $name]
    if {$candidate eq $leaf || [$candidate getFirstOutput] eq "NULL" || [late_by $leaf_corners] > -20e-12} {
      continue
    }
    lassign [[$candidate getFirstOutput] getAvgXY] ok leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance && [clock_root $candidate] eq $root} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 984 "[get_full_name $pin] is late and has no earlier leaf."
    continue
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
  utl::info FLW 985 "[get_full_name $pin] moves from [$leaf getName] to [$best getName]."
}

# Useful skew on SRAM reads
# A register that misses setup from an SRAM output gets its clock later by
# buffers on its clock pin, one at a time, while the paths it launches keep
# the margin after one more. Hold at its input is repaired below.
# Slacks in ps
set skew_margin 15
proc launch_slack {clock_pin} {
  set ends [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return 1000
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}
proc capture_slack {data_pin} {
  set ends [find_timing_paths -to $data_pin -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return 1000
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}
set skewed [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 10000 -slack_max 0] {
  set start [sta::get_property $end startpoint]
  if {[$start is_top_level_port]} {
    continue
  }
  if {![[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
    continue
  }
  set register [[$end pin] instance]
  set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
  if {$clock_pin ne ""} {
    dict set skewed [get_full_name $register] [list $clock_pin [$end pin]]
  }
}
set stages 0
dict for {name pins} $skewed {
  lassign $pins clock_pin data_pin
  set iterm [sta::sta_to_db_pin $clock_pin]
  set chain 0
  set step 25
  while {$chain < 3 && [capture_slack $data_pin] < $skew_margin && [launch_slack $clock_pin] - $step > $skew_margin} {
    set slack [capture_slack $data_pin]
    lassign [$iterm getAvgXY] ok x y
    buffer_loads [$iterm getNet] [list $iterm] BUFx2_ASAP7_75t_R eco_skew_[incr stages] $x $y
    set step [expr {[capture_slack $data_pin] - $slack}]
    incr chain
  }
  utl::info FLW 986 "$name: $chain clock buffers, setup [format %.1f [capture_slack $data_pin]] ps, launch [format %.1f [launch_slack $clock_pin]] ps."
}

# Timing repair
# The setup margin allows for the new routes, which read slower than their
# estimates: slice-7's edits read +6.6 ps on the global routes and -69.7 ps
# once routed.
repair_timing -setup -setup_margin 20 -skip_pin_swap
repair_timing -hold -hold_margin 5

# Hold endpoints that the repair left
# repair_timing -hold can stop with endpoints under its margin (RSZ-0064), as
# slice-8's repair did at the window registers' scan inputs. Each such data
# pin gets BUFx2 buffers in front of it, one at a time, up to four, while its
# setup slack keeps 20 ps over the hold margin. Slacks in ps.
set hold_margin 5
proc min_slack {data_pin} {
  set ends [find_timing_paths -to $data_pin -path_delay min -group_path_count 1]
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}
set hold_ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 10000 -slack_max $hold_margin] {
  if {[$end slack] * 1e12 < $hold_margin && ![[$end pin] is_top_level_port]} {
    lappend hold_ends [$end pin]
  }
}
set hold_chains 0
foreach data_pin $hold_ends {
  set iterm [sta::sta_to_db_pin $data_pin]
  set chain 0
  while {$chain < 4 && [min_slack $data_pin] < $hold_margin && [capture_slack $data_pin] > $hold_margin + 20} {
    lassign [$iterm getAvgXY] ok x y
    buffer_loads [$iterm getNet] [list $iterm] BUFx2_ASAP7_75t_R eco_hold_[incr hold_chains] $x $y
    incr chain
  }
  utl::info FLW 990 "[get_full_name $data_pin]: $chain hold buffers, hold [format %.1f [min_slack $data_pin]] ps, setup [format %.1f [capture_slack $data_pin]] ps."
}
utl::info FLW 991 "[llength $hold_ends] hold endpoints left by the repair, $hold_chains buffers."
report_stage "after the edits, new nets unextracted"

# Legalization
# Cells that the edits left alone are locked, so that only new and resized
# cells move and the others keep their wires. A swap to another threshold
# flavour of the same cell keeps its layout, so it is locked as well.
proc flavour {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
set locked {}
foreach inst [$block getInsts] {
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
check_placement -verbose

# Nets to route again
# Every net of a new, moved or resized cell, and the old and new net of a pin
# that changed nets
set touched $drc_nets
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/5_5_eco.odb
