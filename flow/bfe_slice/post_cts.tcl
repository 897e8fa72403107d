# After the clock tree: scan order, SRAM clocks, then timing repair

global sram_clock_pins
set block [ord::get_db_block]

source $::env(COMMON_FLOW)/scan_reorder.tcl

# Nets of the ungated tree
# Walk from the clock port through the tree's buffers. Nets behind a clock
# gate are left out, since the SRAMs run on the free clock. The tree's dummy
# loads are buffers without an output net.
set free_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend free_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend queue $output
    }
  }
}
set sinks {}
foreach net $free_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks [list {*}[$iterm getAvgXY] $net]
    }
  }
}
if {![llength $sinks]} {
  utl::error FLW 951 "No flop found on the ungated clock tree."
}

# Net that drives the buffer on a clock net, or the net itself at the root
proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# SRAM clocks
# An SRAM clock pin loads 25 fF, three times a leaf's flops, so each SRAM gets
# a buffer of its own. It hangs two levels above the leaf of the nearest flop,
# which clocks the SRAM about one buffer ahead of its flops. That covers most
# of the 50 ps hold of its inputs and gives its read data the time.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clock_pins {
  set inst [lindex $entry 0]
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach sink $sinks {
    lassign $sink ok x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set source [clock_parent [clock_parent $best]]
  set name "clkbuf_sram_[string map {/ _} [$inst getName]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  # The buffer goes on the pin's side of the macro. Beside a mirrored BIFT
  # macro it landed at the row's end against the macro, with a tree buffer
  # on the same rail, and run slice-8's static IR drop peaked there (2.83 mV
  # on VSS), so it sits 6 um into the row instead.
  set macro_box [$inst getBBox]
  if {2 * $pin_x > [$macro_box xMin] + [$macro_box xMax]} {
    set buffer_x [expr {$pin_x + round(6 * $dbu)}]
  } else {
    set buffer_x [expr {$pin_x - round(4 * $dbu)}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 952 "[$inst getName]/clk on $name from [$source getName]."
}

# Scan enable tree
source $::env(COMMON_FLOW)/buffer_tree.tcl
set scan_net [[$block findBTerm scan_en] getNet]
if {[llength [$scan_net getITerms]] == 1} {
  set port_buffer [[lindex [$scan_net getITerms] 0] getInst]
  set scan_net [[$port_buffer findITerm Y] getNet]
}
buffer_tree_build [$scan_net getName] BUFx4_ASAP7_75t_R 24
global_connect

source $::env(COMMON_FLOW)/post_cts.tcl
