# Clock trunk of bfe_top and the taps for its own registers, ahead of the tree builder

source $::env(TOP_FLOW_DIR)/trunk.tcl
global block dbu slices column_x south_row_y north_row_y middle_y node_x west_strip_x trunk_nets

# Fences off
# The fences kept each unit in its strip through placement. The tree's cells
# and every later repair buffer belong to no group, and the legalizer would
# push them out of the fences into the channels, so the fences end here.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

set trunk_cell BUFx12f_ASAP7_75t_L
set node_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L

# The registers behind clock gates sit about 250 ps below their tap, so the
# branches to the taps take longer steps and fewer buffers than the trunk.
set branch_step 240.0

# Sinks of the clock ports
proc port_sinks {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_location {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

# Two taps at a point, one for the flip-flops and one for the clock gates, so
# that the gated registers can be balanced against the others after the tree
# is built
proc place_taps {name cell x y input_net sinks} {
  set taps {}
  foreach kind {direct gated} {
    set members [lmap iterm $sinks {
      if {[is_gate $iterm] != ($kind eq "gated")} continue
      set iterm
    }]
    if {![llength $members]} {
      continue
    }
    set tap [place_buffer clock_tap_${name}_$kind $cell $x $y $input_net]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect [output_of $tap]
    }
    lappend taps $tap
  }
  return $taps
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set slice_sinks {}
set register_sinks {}
foreach iterm [port_sinks clk] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_sinks $iterm
  } else {
    lappend register_sinks $iterm
  }
}
if {[llength $slice_sinks] != 8} {
  utl::error FLW 972 "clk reaches [llength $slice_sinks] slice pins, not 8"
}

# Trunk
# The clock enters at the southwest corner, runs up the west strip to the
# middle channel and east along it to the centre of the H-tree.
lassign [$clock_port getFirstPinLocation] status port_x port_y
set port_x [expr {double($port_x) / $dbu}]
set port_y [expr {double($port_y) / $dbu}]
set west_node_x [lindex $node_x 0]
set centre_x [expr {([lindex $node_x 0] + [lindex $node_x 3]) / 2}]
set centre [buffer_path clock_trunk $trunk_cell $clock_net [list \
  [list $port_x $port_y] [list $west_node_x $port_y] [list $west_node_x $middle_y] [list $centre_x $middle_y]]]
$centre swapMaster [[ord::get_db] findMaster $node_cell]

# H-tree along the middle channel
# From the centre, one buffer a half and one a column, whose buffer drives the
# wires up and down the column's channel to the two slices' clock pins. Every
# slice pin sees the same wire and the same buffers.
set column_inputs [dict create]
foreach half {0 1} {
  set pair [expr {$half ? {2 3} : {0 1}}]
  set half_x [expr {([lindex $node_x [lindex $pair 0]] + [lindex $node_x [lindex $pair 1]]) / 2}]
  set branch [buffer_path clock_half_$half $trunk_cell [output_of $centre] [list \
    [list $centre_x $middle_y] [list $half_x $middle_y]]]
  foreach column $pair {
    set x [lindex $node_x $column]
    set node [buffer_path clock_column_$column $node_cell [output_of $branch] [list \
      [list $half_x $middle_y] [list $x $middle_y]]]
    dict set column_inputs $column [[$node findITerm A] getNet]
    foreach index [list $column [expr {$column + 4}]] {
      set iterm [[dict get $slices $index] findITerm clk]
      $iterm disconnect
      $iterm connect [output_of $node]
    }
  }
}

# Register groups
# The top's registers sit in the west strip, in the south strip under each
# column, in the channels beside the slices' configuration pins and in the
# middle channel. Each group lies in one zone or one corridor
# (corridors.tcl), so that the tree under its tap never crosses a slice
# sideways. A group takes a tap fed from its column's node, which shares the
# trunk with the slices it talks to; the branch runs down or up the column's
# channel and then along the group's corridor. Registers in a zone with no
# node (the east margin) join the nearest group.
source $::env(TOP_FLOW_DIR)/corridors.tcl
corridor_setup
set groups [dict create]
set pitch [expr {[lindex $column_x 1] - [lindex $column_x 0]}]
set loose {}
foreach iterm $register_sinks {
  lassign [iterm_location $iterm] x y
  set corridor [corridor_of [to_dbu $y]]
  set column [expr {max(0, min(3, int(floor(($x - [lindex $node_x 0]) / $pitch))))}]
  if {$x < $west_strip_x} {
    dict lappend groups [expr {$y >= $middle_y ? "west_north" : "west_south"}] $iterm
  } elseif {$corridor ne ""} {
    dict lappend groups ${corridor}_$column $iterm
  } else {
    set zone [corridor_nearest_zone [to_dbu $x]]
    if {$zone >= 1 && $zone <= 3} {
      dict lappend groups zone_${zone}_[expr {$y >= $middle_y ? "north" : "south"}] $iterm
    } else {
      lappend loose $iterm
    }
  }
}
set group_centres [dict map {name members} $groups {centroid $members}]
foreach iterm $loose {
  lassign [iterm_location $iterm] x y
  set nearest ""
  set best 1e9
  dict for {name centre} $group_centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $best} {
      set best $distance
      set nearest $name
    }
  }
  dict lappend groups $nearest $iterm
}

set taps {}
dict for {name members} $groups {
  lassign [centroid $members] tap_x tap_y
  if {[string match west_* $name]} {
    set column 0
  } elseif {[regexp {^zone_(\d)_} $name -> column]} {
    # A channel's group hangs straight below or above its node
    set tap_x [lindex $node_x $column]
  } else {
    set column [string index $name end]
  }
  set x [lindex $node_x $column]
  set branch [buffer_path clock_branch_$name $branch_cell [dict get $column_inputs $column] [list \
    [list $x $middle_y] [list $x $middle_y] [list $x $tap_y] [list $tap_x $tap_y]] $branch_step]
  lappend taps {*}[place_taps $name $tap_cell $tap_x $tap_y [output_of $branch] $members]
  utl::info FLW 973 [format "Clock group %s: %d sinks, tap at (%.1f, %.1f)" $name [llength $members] $tap_x $tap_y]
}

# axil_clk
# Its registers are all in the west strip. The tree builder makes the tree
# under two taps, and the root is padded after it to the clk registers' latency.
set axil_port [$block findBTerm axil_clk]
set axil_sinks [port_sinks axil_clk]
lassign [centroid $axil_sinks] axil_x axil_y
set axil_root [place_buffer clock_axil_root $branch_cell $axil_x $axil_y [$axil_port getNet]]
lappend taps {*}[place_taps axil $tap_cell $axil_x $axil_y [output_of $axil_root] $axil_sinks]

# Trunk wiring
# Every net above the taps is clock, held from repair, and routed with double
# width and spacing.
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] && ![string match clock_tap_* [$inst getName]]} {
    set net [output_of $inst]
    $net setSigType CLOCK
    lappend trunk_nets [$net getName]
  }
}
create_ndr -name clock_trunk -width {M4 *2 M5 *2 M6 *2 M7 *2} -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
foreach net_name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net_name
}
set_dont_touch [get_nets $trunk_nets]

global_connect

# Tree builder
# Only the nets under the taps and the clock gates get a tree, so the trunk
# stays as built here.
#
# Under a clock gate of a few registers close together, the tree builder put
# two levels of BUFx24 (run top-23: about 180 ps from the gate's clock to its
# registers), so the gate was clocked that far ahead of them, and its enable,
# which copy_ready and release_ready reach from their ports, lost as much of
# the cycle. Such a net gets one buffer at its registers' centroid instead,
# and no tree.
set ::leaf_cell BUFx12f_ASAP7_75t_L
set ::leaf_limit 64
set ::leaf_span 60.0
set ::leaf_count 0

proc hand_built_leaf {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    if {[is_gate $iterm] || ![[[$iterm getInst] getMaster] isSequential]} {
      return 0
    }
    lappend sinks $iterm
  }
  if {![llength $sinks] || [llength $sinks] > $::leaf_limit} {
    return 0
  }
  set xs [lmap iterm $sinks {lindex [iterm_location $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [iterm_location $iterm] 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $::leaf_span} {
    return 0
  }
  lassign [centroid $sinks] x y
  set buffer [place_buffer gated_leaf_[incr ::leaf_count] $::leaf_cell $x $y $net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [output_of $buffer]
  }
  [output_of $buffer] setSigType CLOCK
  return 1
}

set leaf_nets {}
set hand_built 0
foreach tap $taps {
  set net [output_of $tap]
  $net setSigType CLOCK
  lappend leaf_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[is_gate $iterm] && [$iterm isInputSignal]} {
      if {[hand_built_leaf [$iterm getInst]]} {
        incr hand_built
      } else {
        lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
      }
    }
  }
}
utl::info FLW 979 "$hand_built clock gates drive one leaf buffer each, without a tree"
# The tree builder splits the list at spaces and takes each word as a name.
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets [join [lsort -unique $leaf_nets] " "]]
utl::info FLW 974 "Clock trunk: [llength $trunk_nets] nets, [llength $taps] taps, [llength [lsort -unique $leaf_nets]] nets for the tree builder"
