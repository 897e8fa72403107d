# Tap delays against the slices' registers, port budgets on the built tree, then repair

global block dbu pad_cell pad_delay

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_cell BUFx2_ASAP7_75t_L
set pad_delay 13.0

# Scan chains by clock leaf, ahead of every repair (TOP_SCAN_REORDER = 0
# leaves the chains in their placement order)
if {![info exists ::env(TOP_SCAN_REORDER)] || $::env(TOP_SCAN_REORDER)} {
  source $::env(TOP_FLOW_DIR)/scan_reorder.tcl
}

# The port budgets are read once the taps are final, because OpenSTA can't
# replace an input delay that has a reference pin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late clock arrival at a pin at the slow corner, in ps
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Register clock pins below a clock output pin, through the tree's buffers and
# clock gates
proc registers_below {output} {
  set registers {}
  set outputs [list $output]
  while {[llength $outputs]} {
    set output [lindex $outputs 0]
    set outputs [lrange $outputs 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set master [[[sta::sta_to_db_pin $load] getInst] getMaster]
      if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]]} {
        lappend outputs [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      } elseif {[$master isSequential]} {
        lappend registers $load
      }
    }
  }
  return $registers
}

proc tap_registers {tap} {
  return [registers_below [get_pins [$tap getName]/Y]]
}

# Clock gates under a tap, through the tree's buffers, each as its instance
# and its output pin
proc tap_gates {tap} {
  set gates {}
  set outputs [list [get_pins [$tap getName]/Y]]
  while {[llength $outputs]} {
    set output [lindex $outputs 0]
    set outputs [lrange $outputs 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set inst [[sta::sta_to_db_pin $load] getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates [list $inst [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
      } elseif {[string match BUF* $master]} {
        lappend outputs [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
    }
  }
  return $gates
}

proc gate_registers {gate} {
  return [registers_below [lindex $gate 1]]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Arrival of a padding point: the latest mean of its register groups. A tap
# of flip-flops has one group; a tap of clock gates has one a gate, so that
# the gate with the deepest tree below it reaches the target and every other
# gate is padded on its own after it.
proc point_arrival {groups} {
  set means [lmap pins $groups {
    if {![llength $pins]} continue
    mean_arrival $pins
  }]
  return [tcl::mathfunc::max {*}$means]
}

# A delay buffer ahead of a tap's or a clock gate's clock input. The trunk
# nets are held from repair, so the buffer is put in by hand.
proc insert_pad {inst pin name} {
  global block pad_cell
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] $name]
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set input [$inst findITerm $pin]
  set feed_net [$input getNet]
  set held [$feed_net isDoNotTouch]
  $feed_net setDoNotTouch 0
  [$pad findITerm A] connect $feed_net
  $input disconnect
  $feed_net setDoNotTouch $held
  [$pad findITerm Y] connect $net
  $input connect $net
}

# Delay buffers ahead of padding points until their registers reach a target,
# in ps. Each point is an instance, its clock input pin and its register
# groups. Every round pads all points at once, because each estimate of the
# parasitics takes half a minute: one buffer first to measure its delay, then
# as many as the rest needs, then a correction. A point within half a
# buffer's usual delay of the target takes none, since a buffer can't be
# taken out again.
proc pad_points {points target} {
  set pads [dict create]
  set step [dict create]
  dict for {inst point} $points {
    dict set pads $inst 0
    dict set step $inst 0.0
  }
  for {set round 0} {$round < 4} {incr round} {
    set added [dict create]
    set before [dict create]
    dict for {inst point} $points {
      lassign $point pin groups
      set now [point_arrival $groups]
      dict set before $inst $now
      set missing [expr {$target - $now}]
      set delay [dict get $step $inst]
      if {$missing < max($::pad_delay / 2, $delay / 2)} {
        continue
      }
      set count [expr {$delay > 0 ? max(1, int(round($missing / $delay))) : 1}]
      for {set index 0} {$index < $count} {incr index} {
        insert_pad $inst $pin [$inst getName]_pad_[dict get $pads $inst]
        dict incr pads $inst
      }
      dict set added $inst $count
    }
    if {![dict size $added]} {
      break
    }
    estimate_parasitics -placement
    dict for {inst count} $added {
      set gained [expr {[point_arrival [lindex [dict get $points $inst] 1]] - [dict get $before $inst]}]
      dict set step $inst [expr {max(1.0, $gained / $count)}]
    }
  }
  set registers {}
  dict for {inst point} $points {
    set groups [lindex $point 1]
    set pins [concat {*}$groups]
    utl::info FLW 981 [format "%s: %d registers at %.1f ps (latest group %.1f ps) after %d pad buffers" \
      [$inst getName] [llength $pins] [mean_arrival $pins] [point_arrival $groups] [dict get $pads $inst]]
    lappend registers {*}$pins
  }
  return $registers
}

# Taps, each with its flip-flops or with its clock gates' registers as groups
proc pad_taps {taps target} {
  set points [dict create]
  foreach tap $taps {
    set gates [tap_gates $tap]
    set groups [lmap gate $gates {
      set registers [gate_registers $gate]
      if {![llength $registers]} continue
      set registers
    }]
    if {![llength $groups]} {
      set groups [list [tap_registers $tap]]
    }
    dict set points $tap [list A $groups]
  }
  return [pad_points $points $target]
}

# Clock gates under taps, each padded on its own once its tap is
proc pad_gates {taps target} {
  set points [dict create]
  foreach tap $taps {
    foreach gate [tap_gates $tap] {
      set registers [gate_registers $gate]
      if {[llength $registers]} {
        dict set points [lindex $gate 0] [list CLK [list $registers]]
      }
    }
  }
  if {![dict size $points]} {
    return {}
  }
  return [pad_points $points $target]
}

# Targets
# Registers that talk to a slice are clocked at the slice pin's arrival plus
# the slice's own insertion, which the views give for each corner.
set slice_pins [get_pins u_slice_*/clk]
set slice_arrival [mean_arrival $slice_pins]
set latency_file [file join $::env(SLICE_VIEWS) bfe_slice_slow.latency]
set slice_insertion [expr {[file exists $latency_file] ? [string trim [read [open $latency_file]]] : 0.0}]
set target [expr {$slice_arrival + $slice_insertion}]
utl::info FLW 980 [format "Slice pins at %.1f ps, slice insertion %.1f ps, register target %.1f ps" \
  $slice_arrival $slice_insertion $target]

# clk taps first, then axil_clk to the clk registers' mean
set clock_taps {}
set axil_taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_axil_* [$inst getName]]} {
    lappend axil_taps $inst
  } elseif {[string match clock_tap_* [$inst getName]] && ![string match *_pad_* [$inst getName]]} {
    lappend clock_taps $inst
  }
}
# A tap that already arrives after the target sets the target for all, so
# that the top's own registers stay balanced among themselves.
set latest [tcl::mathfunc::max {*}[lmap tap $clock_taps {mean_arrival [tap_registers $tap]}]]
if {$latest > $target} {
  utl::warn FLW 983 [format "Registers under a tap arrive at %.1f ps, %.1f ps after the target" $latest [expr {$latest - $target}]]
  set target $latest
}
set clock_registers [pad_taps $clock_taps $target]
pad_gates $clock_taps $target
set clock_mean [mean_arrival $clock_registers]
utl::info FLW 982 [format "clk registers at %.1f ps on average" $clock_mean]
pad_taps $axil_taps $clock_mean
pad_gates $axil_taps $clock_mean

global_connect

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Slew and capacitance first. The worst slews at global route (1.9 to
# 3.2 ns, runs top-8h and top-10) are on test_mode's net, which runs from
# its port on the west edge to both slices of column 0, three gates and six
# corridor buffers up to 517 um away, behind one BUFx4. The SDC holds
# test_mode at 0, and repair leaves a constant net alone, so the case is
# lifted for this repair and put back after it.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Setup next. In run top-7 repair took WNS from -418 to -111 ps in 850 moves
# and then made no progress in 1,500 more, so it stops at 1,000.
repair_timing_helper -setup -max_iterations 1000

# Hold, at the fast corner with the flow's margin. The routed-database repair
# (flow/common/repair_routed.tcl) is off, so this is the last hold repair.
# The repair puts about 14,400 buffers here (run top-16, 8,303 endpoints),
# most on scan inputs; with 8,875 endpoints run top-18 stopped at the
# repair's default bound of 20% of the instances (RSZ-0060, 15,917 buffers),
# so the bound is 30%. The input ports' nets are held from it: the repair
# stops on a buffer that it cannot put on such a net (RSZ-3009, insert_buffer
# failed on drvr_pin 'head_data[2541]', no loads), and a buffer after the
# port's input buffer serves as well.
set input_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isDoNotTouch]} {
    lappend input_nets $net
    $net setDoNotTouch 1
  }
}
utl::info FLW 937 "[llength $input_nets] input port nets held from the hold repair."
repair_timing_helper -hold -max_buffer_percent 30
foreach net $input_nets {
  $net setDoNotTouch 0
}

# Corridor buffers for the nets that repair has strung across the slices
source $::env(TOP_FLOW_DIR)/corridors.tcl
corridor_buffers corridor_cts

# The corridor buffers split nets that repair had already buffered, and in
# run top-12b their inputs read 370 to 620 ps of slew at global route. Slew
# and capacitance are repaired once more on the split nets.
estimate_parasitics -placement
repair_design_helper

# That repair's wire buffers stand on the straight line between a driver and
# its loads, so a net cut at a slice's two sides crossed it sideways again:
# in run top-14, net12959 between two wire buffers west and east of u_slice_5
# was routed across the slice on M6 (about 260 router violations). The
# corridor buffers are put in once more for the nets that repair split.
corridor_buffers corridor_late

detailed_placement
check_placement -verbose
estimate_parasitics -placement
