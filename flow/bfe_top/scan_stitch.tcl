# Scan chains of bfe_top, stitched by location after global placement

# The flow sources this file inside a procedure
global block lane west_strip_x die_y1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane [expr {round(5.4 * $dbu)}]

set slices [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_slice_(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set west_strip_x [tcl::mathfunc::min {*}[lmap inst [dict values $slices] {[$inst getBBox] xMin}]]
set die_y1 [[$block getDieArea] yMax]

# Slice order
# The RTL links the slices 0 to 7, which jumps from the north row's east end
# to the south row's west end. Each chain here enters the slice nearest the
# end of its band of top flops instead, and walks the slices in channel-sized
# steps to one on the west side, near the scan ports. Every link is then one
# column pitch or one row pitch long.
set slice_orders {
  0 {0 1 2 3 7 6 5 4}
  1 {1 2 3 7 6 5 4 0}
  2 {2 3 7 6 5 1 0 4}
  3 {3 7 6 2 1 5 4 0}
  4 {4 5 6 7 3 2 1 0}
  5 {5 6 7 3 2 1 0 4}
  6 {6 7 3 2 1 5 4 0}
  7 {7 3 2 6 5 1 0 4}
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock port that reaches a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  global block
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name] || [string match CKBUF* $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# A synchronizer's first stage drives nothing but the D pin of another flop
proc drives_one_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [net_loads $net]
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
    && [[[[lindex $loads 0] getInst] getMaster] isSequential]}]
}

# Path position of a flop
# One path walks the west strip from north to south in lanes across its width,
# then the rest of the die from west to east in lanes along its height. Each
# lane turns back at its end.
proc path_key {inst} {
  global lane west_strip_x die_y1
  lassign [$inst getLocation] x y
  if {$x < $west_strip_x} {
    set number [expr {($die_y1 - $y) / $lane}]
    set along [expr {$number % 2 ? -$x : $x}]
    return [list 0 $number $along]
  }
  set number [expr {$x / $lane}]
  set along [expr {$number % 2 ? $y : -$y}]
  return [list 1 $number $along]
}

proc path_order {flops} {
  set keyed [lmap inst $flops {list {*}[path_key $inst] $inst}]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# Flops by clock domain
set core_flops {}
set axil_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  switch $source {
    clk {lappend core_flops $inst}
    axil_clk {lappend axil_flops $inst}
    default {utl::error FLW 960 "Scan flop [$inst getName] is clocked from '$source'"}
  }
}
if {![llength $core_flops] || ![llength $axil_flops]} {
  utl::error FLW 961 "Scan flops: [llength $core_flops] on clk, [llength $axil_flops] on axil_clk"
}

# Port buffers
# scan_in[8] and scan_out[8] have no buffer yet, because the RTL leaves the
# first unread and ties the second low.
proc port_buffer {bterm name} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  move_to_port $inst $bterm
  return $inst
}

# Global placement put each scan port's buffer between the port and the RTL's
# slice link, which the stitch moves away, so the buffer returns to its port.
proc move_to_port {inst bterm} {
  $inst setLocation {*}[lrange [$bterm getFirstPinLocation] 1 2]
  $inst setPlacementStatus PLACED
}

# Input net of a chain, beyond the port buffer
proc chain_input {chain} {
  global block
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      move_to_port $inst $bterm
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffer [port_buffer $bterm input_scan_in_$chain]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm Y] connect $output
  return $output
}

# Point the scan_out port's driver, or the port itself, at a net
proc drive_output {chain net} {
  global block
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    move_to_port [$driver getInst] $bterm
    set input [[$driver getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old_net $port_net
    $bterm disconnect
    $bterm connect [odb::dbNet_create $block scan_out_${chain}_port]
    set buffer [port_buffer $bterm output_scan_out_$chain]
    [$buffer findITerm Y] connect [$bterm getNet]
    [$buffer findITerm A] connect $net
  }
  # scan_out[8] was tied low until now
  if {$old_net ne "NULL" && $old_net ne $net && ![llength [net_loads $old_net]] && ![llength [$old_net getBTerms]]} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old_net
  }
}

# Stitch a list of flops behind a net and return the last output
proc stitch {net flops} {
  if {[drives_one_flop [lindex $flops end]] && [llength $flops] > 1} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $inst]
  }
  return $net
}

# Head flops
# The scan ports stand on the west edge, and the bands of the later chains lie
# far east: in run top-15, scan_in[7] reached the first flop of its band about
# 450 um away through two corridor buffers, on the input's share of the cycle
# (-325.2 ps at sign-off, SS, functional mode). Each core chain therefore
# starts at the core flop nearest its own scan_in port, and the long hop to its
# band is a register-to-register link with the whole cycle.
proc nearest_flop {flops bterm} {
  lassign [lrange [$bterm getFirstPinLocation] 1 2] port_x port_y
  set best_index -1
  set best 1e15
  set index 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $best && ![drives_one_flop $inst]} {
      set best $distance
      set best_index $index
    }
    incr index
  }
  if {$best_index < 0} {
    utl::error FLW 965 "No head flop for [$bterm getName]"
  }
  return $best_index
}

set chain_count 8
set head_flops [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [nearest_flop $core_flops [$block findBTerm "scan_in\[$chain\]"]]
  dict set head_flops $chain [lindex $core_flops $index]
  set core_flops [lreplace $core_flops $index $index]
}

# Core chains
# The other clk-domain flops are cut into eight bands of equal count along the
# path. Chain i runs through its head flop and band i, then chain i of every
# slice in snake order.
set core_flops [path_order $core_flops]
set flop_count [llength $core_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $core_flops $first $last]
  set head [dict get $head_flops $chain]

  # Nearest slice to the band's end
  lassign [[lindex $band end] getLocation] end_x end_y
  set nearest 0
  set best 1e12
  dict for {index inst} $slices {
    set box [[$inst findITerm "scan_in\[$chain\]"] getBBox]
    set distance [expr {abs([$box xMin] - $end_x) + abs([$box yMin] - $end_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set slice_order [dict get $slice_orders $nearest]

  # Slice links from the RTL, read before any is moved
  set slice_out [dict create]
  foreach index $slice_order {
    set inst [dict get $slices $index]
    dict set slice_out $index [[$inst findITerm "scan_out\[$chain\]"] getNet]
    [$inst findITerm "scan_in\[$chain\]"] disconnect
  }
  set last_slice [lindex $slice_order end]
  set chain_end [dict get $slice_out $last_slice]

  set net [stitch [chain_input $chain] [linsert $band 0 $head]]
  foreach index $slice_order {
    [[dict get $slices $index] findITerm "scan_in\[$chain\]"] connect $net
    set net [dict get $slice_out $index]
  }
  if {[llength [net_loads $chain_end]]} {
    utl::error FLW 962 "Chain $chain: [$chain_end getName] still feeds [[[lindex [net_loads $chain_end] 0] getInst] getName]"
  }
  drive_output $chain $chain_end
  lassign [$head getLocation] head_x head_y
  utl::info FLW 963 "Chain $chain: head flop [$head getName] at ([expr {$head_x / $dbu}], [expr {$head_y / $dbu}]) um, [llength $band] more top flops, then slices $slice_order."
}

# AXI chain
set axil_flops [path_order $axil_flops]
drive_output 8 [stitch [chain_input 8] $axil_flops]
utl::info FLW 964 "Chain 8: [llength $axil_flops] axil_clk flops."
