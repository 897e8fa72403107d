# Layout edits of the slice on a routed database, shared by the ECO stage and
# the routed-database repair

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

proc mean {values} {
  expr {round(double([tcl::mathop::+ {*}$values]) / [llength $values])}
}

proc capture_slack {data_pin} {
  set ends [find_timing_paths -to $data_pin -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return 1000
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc launch_slack {clock_pin} {
  set ends [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return 1000
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc min_slack {data_pin} {
  set ends [find_timing_paths -to $data_pin -path_delay min -group_path_count 1]
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Nets over the slew limit at each corner, with their pin count and driver
proc slew_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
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
      dict set nets [$net getName] [list [llength [$net getITerms]] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
    }
  }
  utl::info FLW 981 "[dict size $nets] nets over the slew limit."
  return $nets
}

# Slow nets that repair left
# Repair leaves alone the nets that the functional mode holds constant (the
# scan enable tree), and nets whose extracted wire is slow where its own
# estimate is not. Each such net, found by slew_nets before the repair and
# still with the same driver and pins, is split in two halves along its
# longer side, each half behind a buffer at its centre. A net of one load gets
# a buffer halfway.
proc split_slow_nets {slew_nets} {
  set block [ord::get_db_block]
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
}

# Port buffers
# Scan stitching ends chains on flops whose output also feeds logic, and the
# port then meets that logic directly. Such an output gets a buffer of its own
# next to the port.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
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
}

# Clock sinks over the clock slew limit
# Sign-off holds each register's clock pin to 60 ps at TT; the flow loads the
# slow and fast corners, and slow reads higher. A clock pin whose slew passes
# the limit at either corner gets a buffer of its own beside it, which drives
# it alone. Slice-8's routes left two pins over at TT (u_head_buffer/
# staged_row[416] at 106.7 ps, on a net that also feeds leaf buffers).
# Slews in ps.
proc buffer_slow_clock_pins {limit} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    buffer_loads [$iterm getNet] [list $iterm] BUFx4f_ASAP7_75t_L eco_clock_[incr count] $x $y
    utl::info FLW 992 "[get_full_name $pin] ([format %.1f $slew] ps) gets clock buffer eco_clock_$count."
  }
}

# Late port registers
# A register on a port path must be clocked within 5% of the period of the
# registers' mean arrival at every corner. One that is late, with a margin
# for the new routes, moves to the nearest leaf under the same clock root
# (the clock port or a clock gate, through buffers only) that is early by at
# least 20 ps more. On the global routes' parasitics a sibling leaf only 10 ps
# early clocked the moved pins 3 ps later than their old leaf did, because of
# their added load and wire. Needs the clock arrivals of /opt/signoff/sdc.tcl.
namespace eval late_ports {
  variable limit
  variable means

  proc late_by {corners} {
    variable limit
    variable means
    set worst -1
    dict for {corner seconds} $corners {
      set worst [expr {max($worst, $seconds - [dict get $means $corner] - $limit)}]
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
}

proc move_late_port_registers {} {
  set block [ord::get_db_block]
  set late_ports::limit [expr {0.05 * [[lindex [get_clocks clk] 0] period]}]
  set margin 3e-12
  set latencies [dict get [::clock_arrival::latencies] clk]
  set late_ports::means [dict create]
  foreach corner $::env(CORNERS) {
    set values [lmap {pin corners} $latencies {dict get $corners $corner}]
    dict set late_ports::means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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
    if {[late_ports::late_by $corners] <= -$margin} {
      continue
    }
    set register [get_cells -of_objects $pin]
    if {[get_pins -quiet -of_objects $register -filter "name == D"] eq ""
        || [get_pins -quiet -of_objects $register -filter "name == CLK"] eq ""
        || ![late_ports::on_port_path $register]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set root [late_ports::clock_root $leaf]
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance inf
    dict for {name leaf_corners} $leaf_latency {
      set candidate [$block findNet $name]
      if {$candidate eq $leaf || [$candidate getFirstOutput] eq "NULL" || [late_ports::late_by $leaf_corners] > -20e-12} {
        continue
      }
      lassign [[$candidate getFirstOutput] getAvgXY] ok leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance && [late_ports::clock_root $candidate] eq $root} {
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
}

# Useful skew on SRAM reads
# A register that misses setup from an SRAM output gets its clock later by
# buffers on its clock pin, one at a time, while the paths it launches keep
# the margin after one more. Hold at its input is repaired afterwards.
# Slacks in ps
proc skew_sram_reads {margin} {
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
    while {$chain < 3 && [capture_slack $data_pin] < $margin && [launch_slack $clock_pin] - $step > $margin} {
      set slack [capture_slack $data_pin]
      lassign [$iterm getAvgXY] ok x y
      buffer_loads [$iterm getNet] [list $iterm] BUFx2_ASAP7_75t_R eco_skew_[incr stages] $x $y
      set step [expr {[capture_slack $data_pin] - $slack}]
      incr chain
    }
    utl::info FLW 986 "$name: $chain clock buffers, setup [format %.1f [capture_slack $data_pin]] ps, launch [format %.1f [launch_slack $clock_pin]] ps."
  }
}

# Data pins of the worst thousand hold endpoints under the margin, ports
# aside. Slacks in ps.
proc hold_endpoints {margin} {
  set hold_ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin] {
    if {[$end slack] * 1e12 < $margin && ![[$end pin] is_top_level_port]} {
      lappend hold_ends [$end pin]
    }
  }
  return $hold_ends
}

# Hold endpoints that the repair left
# repair_timing -hold can stop with endpoints under its margin (RSZ-0064), as
# slice-8's repair did at the window registers' scan inputs. Each such data
# pin, of the worst thousand, gets BUFx2 buffers in front of it, one at a
# time, up to six, while its setup slack keeps 20 ps over the hold margin.
# Slacks in ps.
proc chain_hold_ends {margin} {
  set hold_ends [hold_endpoints $margin]
  set count 0
  foreach data_pin $hold_ends {
    set iterm [sta::sta_to_db_pin $data_pin]
    set chain 0
    while {$chain < 6 && [min_slack $data_pin] < $margin && [capture_slack $data_pin] > $margin + 20} {
      lassign [$iterm getAvgXY] ok x y
      buffer_loads [$iterm getNet] [list $iterm] BUFx2_ASAP7_75t_R eco_hold_[incr count] $x $y
      incr chain
    }
    utl::info FLW 990 "[get_full_name $data_pin]: $chain hold buffers, hold [format %.1f [min_slack $data_pin]] ps, setup [format %.1f [capture_slack $data_pin]] ps."
  }
  utl::info FLW 991 "[llength $hold_ends] hold endpoints left by the repair, $count buffers."
}

# Hold endpoints whose own setup has no room
# At the top the release counts of the retiming stages miss hold at FF from
# copy_ready while their setup at SS from release_ready keeps only 10 to 30
# ps (run top-26's ECO), so a chain at their data pin would break setup. The
# two paths part before the data pin, so each such endpoint gets BUFx2
# buffers, one at a time and up to six, at the latest input pin of its hold
# path whose own setup keeps room: the pin on the path nearest the endpoint
# at which the worst setup path through it has more than the setup margin and
# the buffer's delay to spare. Slacks in ps.
proc through_slack {pin} {
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return 1000
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc hold_branch_buffers {margin setup_margin} {
  set hold_ends [hold_endpoints $margin]
  set count 0
  foreach data_pin $hold_ends {
    set added 0
    while {$added < 6 && [min_slack $data_pin] < $margin} {
      set end [lindex [find_timing_paths -to $data_pin -path_delay min -group_path_count 1] 0]
      set chosen ""
      foreach pin [lreverse [[$end path] pins]] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        if {[through_slack $pin] > $setup_margin + 20} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq ""} {
        break
      }
      set iterm [sta::sta_to_db_pin $chosen]
      lassign [$iterm getAvgXY] ok x y
      buffer_loads [$iterm getNet] [list $iterm] BUFx2_ASAP7_75t_R eco_hold_branch_[incr count] $x $y
      incr added
    }
    utl::info FLW 993 "[get_full_name $data_pin]: $added branch hold buffers, hold [format %.1f [min_slack $data_pin]] ps, setup [format %.1f [capture_slack $data_pin]] ps."
  }
  utl::info FLW 994 "[llength $hold_ends] hold endpoints without room at their data pins, $count branch buffers."
}
