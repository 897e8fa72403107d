# Clock slew, scan enable tree and reset tree of bfe_top, ahead of repair

# The flow sources this file inside a procedure
global block dbu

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

# The tree hangs from the net with the most loads behind the port's buffers
set nets [list [[$block findBTerm scan_en] getNet]]
set scan_enable_net ""
set most 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] > $most} {
    set most [llength $loads]
    set scan_enable_net [$net getName]
  }
  foreach iterm $loads {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$most < 1000} {
  utl::error FLW 912 "No scan enable net with the flip-flops behind scan_en"
}

# Each slice's scan enable pin gets a buffer of its own beside the pin, so
# that no cluster mixes a slice's load with flip-flops.
foreach pin [get_pins -of_objects [get_nets $scan_enable_net] -filter "direction == input"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_box [[sta::sta_to_db_pin $pin] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  insert_buffer -net $scan_enable_net -load_pins $pin -buffer_cell BUFx16f_ASAP7_75t_R \
    -location [list [expr {double([$box xMin]) / $dbu - 3}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name scan_enable_[$inst getName]
}
set first_level [buffer_clusters $scan_enable_net 1]
set second_level [buffer_clusters $scan_enable_net 2]
puts "Scan enable tree: $first_level buffers at the flip-flops, $second_level above them"

# Reset tree
# rst_n reaches the reset input of every slice, across the die from the west
# edge. Repair put its repeaters on the straight path over the slices, from
# where legalization moved them away, and the two eastern slices of the south
# row missed their bound. The tree is built here instead, along the middle
# channel with a branch up and down each column's channel, and held from
# repair. At a step of 160 um each hop along the middle channel took 178 ps
# on run top-25's global routes (108 ps on placement estimates), and the two
# eastern slices' rst_n missed its 909 ps bound by 115.4 and 47.5 ps; the
# step is halved.
source $::env(TOP_FLOW_DIR)/trunk.tcl
global node_x middle_y slices

set reset_cell BUFx12f_ASAP7_75t_L
set reset_step 80.0
set reset_port [$block findBTerm rst_n]
set reset_net [$reset_port getNet]
set reset_buffer [[lindex [lmap iterm [$reset_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}] 0] getInst]
if {![string match BUF* [[$reset_buffer getMaster] getName]]} {
  utl::error FLW 913 "rst_n has no port buffer"
}
set reset_net [[$reset_buffer findITerm Y] getNet]
lassign [$reset_port getFirstPinLocation] status port_x port_y

set node [buffer_path reset_column_0 $reset_cell $reset_net [list \
  [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]] [list [lindex $node_x 0] $middle_y]] $reset_step]
foreach column {0 1 2 3} {
  set x [lindex $node_x $column]
  if {$column > 0} {
    set node [buffer_path reset_column_$column $reset_cell [output_of $node] [list \
      [list [lindex $node_x [expr {$column - 1}]] $middle_y] [list $x $middle_y]] $reset_step]
  }
  foreach index [list $column [expr {$column + 4}]] {
    set pin_y [lindex [slice_pin $index rst_n] 1]
    set leaf [buffer_path reset_slice_$index $reset_cell [output_of $node] [list \
      [list $x $middle_y] [list $x $pin_y]] $reset_step]
    set iterm [[dict get $slices $index] findITerm rst_n]
    $iterm disconnect
    $iterm connect [output_of $leaf]
  }
}
set reset_nets {}
foreach inst [$block getInsts] {
  if {[string match reset_column_* [$inst getName]] || [string match reset_slice_* [$inst getName]]} {
    lappend reset_nets [get_nets [[output_of $inst] getName]]
  }
}
set_dont_touch $reset_nets
puts "Reset tree: [llength $reset_nets] buffers"

# Head port buffers at their ports
# Global placement left the input buffers of the south row's head ports beside
# the slices' pins in the middle channel, so each port drove 220 um over the
# north row: in run top-14, head_data[3043] took 235 ps to reach its buffer
# (62 fF at a slew of 161 ps) and 578 head inputs of the slices missed setup
# by up to 203 ps. Every head input's buffer is moved into the north strip
# beside its port, where the architecture keeps the head port buffers, and
# drives the long wire itself; repair sizes the north row's, the south row's
# are BUFx8 (below), and detailed placement legalizes them.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
set south_heads 0
set long_buffers {}
set long_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match head_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 914 "Head port [$bterm getName] has no single port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  # The south row's head inputs cross the north row, 230 um of M7 that the
  # extraction of run top-16 put at up to 74 fF, twice the estimate, since the
  # buses run side by side. There a BUFx2 gave 611 ps of slew and 341 ps to
  # the slice's pin (head_data[3557] into u_slice_6, -169.8 ps at SS), and
  # repair on the global routes' estimates left it. Those buffers are BUFx8.
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [regexp {^u_slice_[4-7]$} [[$load getInst] getName]]} {
      $buffer swapMaster $long_buffer_master
      lappend long_buffers [$buffer getName]
      incr south_heads
      break
    }
  }
  lassign [$bterm getFirstPinLocation] status port_x port_y
  $buffer setLocation [expr {$port_x - [[$buffer getMaster] getWidth] / 2}] [expr {[$core yMax] - 2 * $row_height}]
  $buffer setPlacementStatus PLACED
  incr moved
}
if {$moved < 4000} {
  utl::error FLW 915 "Only $moved head port buffers found"
}
if {$south_heads < 2000} {
  utl::error FLW 921 "Only $south_heads head port buffers of the south row found"
}
puts "Head port buffers moved beside their ports: $moved, of which $south_heads BUFx8 for the south row"

# Copy and release buffers at the north row's pins
# The north row's copy and release buses run 220 um down to the retiming
# stages in the south strip, driven by the slices' output buffers. In run
# top-14 part of them were routed down a column channel on M3, and 1,000
# copy registers and their gates read slews up to 1.02 ns at sign-off
# (u_retime_1.slice_copy_handle[12]: 222 um on M3). Each such pin gets a
# buffer of the top's just below it in the middle channel, which drives the
# long wire in its place. The extraction of run top-16 read up to 682 ps of
# slew behind the BUFx4 that these were (u_retime_0.copy_skid[514]), where
# the estimates had asked for no more, so they are BUFx8.
set buffered 0
foreach index {0 1 2 3} {
  set inst [dict get $slices $index]
  set foot [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || ![regexp {^(copy|release)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set buffer_name bus_pin_${index}_$buffered
    set buffer [odb::dbInst_create $block $long_buffer_master $buffer_name]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {$foot - 3 * $row_height}]
    lappend long_buffers $buffer_name
    $buffer setPlacementStatus PLACED
    set long_net [odb::dbNet_create $block $buffer_name]
    $long_net setSigType SIGNAL
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        $load disconnect
        $load connect $long_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $long_net
    incr buffered
  }
}
if {$buffered < 2000} {
  utl::error FLW 916 "Only $buffered copy and release pins of the north row buffered"
}
global_connect
puts "Copy and release buffers below the north row's pins: $buffered"

# Repair sizes drivers by the estimates, which would take these buffers back
# down, so they keep their size.
set_dont_touch [get_cells $long_buffers]
puts "Long-wire buffers held at BUFx8: [llength $long_buffers]"
