# Clock slew and scan enable tree of bfe_top, ahead of repair

# The flow sources this file inside a procedure
global dbu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ideal clock slew
# Without it, every flip-flop that repair resizes changes the slew on the whole
# clock net, and its 2,000 sinks are timed again.
set_clock_transition 30 [all_clocks]

# Scan enable tree
# The scan enable reaches every scan flip-flop of the top, 14,000 pins on one
# net. Held constant in functional mode, it is never repaired, but each flop
# that repair resizes makes the delay calculator reduce the whole net again,
# which kept repair_design busy for over 30 minutes. The loads are split by
# location into clusters of at most 32 pins, each behind its own buffer, in
# two levels.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve the loads along the longer side until each part holds 32 pins or fewer
proc split_loads {loads} {
  if {[llength $loads] <= 32} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1]] [split_loads [lrange $sorted $half end]]]
}

proc buffer_clusters {net_name level} {
  global dbu
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lappend loads [list $pin {*}[pin_location $pin]]
  }
  set index 0
  foreach cluster [split_loads $loads] {
    set x [expr {double([::tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]]) / [llength $cluster] / $dbu}]
    set y [expr {double([::tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]]) / [llength $cluster] / $dbu}]
    insert_buffer -net $net_name -load_pins [lmap load $cluster {lindex $load 0}] \
      -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
      -buffer_name scan_enable_tree_${level}_$index
    incr index
  }
  return $index
}

set port_net [[[$block findBTerm scan_en] getNet] getName]
set scan_enable_buffer [get_cells -of_objects [get_pins -of_objects [get_nets $port_net] -filter "direction == input"]]
if {[llength $scan_enable_buffer] != 1} {
  utl::error FLW 912 "Expected one buffer on scan_en, found [llength $scan_enable_buffer]"
}
set scan_enable_net [get_full_name [get_nets -of_objects [get_pins -of_objects $scan_enable_buffer -filter "direction == output"]]]
set first_level [buffer_clusters $scan_enable_net 1]
set second_level [buffer_clusters $scan_enable_net 2]
puts "Scan enable tree: $first_level buffers at the flip-flops, $second_level above them"
