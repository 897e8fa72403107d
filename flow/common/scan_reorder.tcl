# Scan chains reordered by clock leaf once the tree is built

# A shift path from a flop on one leaf to a flop on another sees the skew
# between them with no logic to cover it. Each chain keeps its flops, takes
# them leaf by leaf in the order of their mean place in the old chain, and
# keeps the old order within a leaf, so that the band's serpentine survives.
set block [ord::get_db_block]

# Scan data net that feeds the chain, past a port buffer
proc scan_chain_start {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc scan_next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set start [scan_chain_start $block $chain]
  set flops {}
  set net $start
  while {[set flop [scan_next_flop $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set tail_net $net
  if {[llength $flops] < 2} {
    utl::error FLW 960 "Chain $chain has [llength $flops] flops."
  }

  # Leaf groups in order of their mean position
  set leaves [dict create]
  set index 0
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $index $flop]
    incr index
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend groups [list [expr {double($sum) / [llength $members]}] $members]
  }
  set ordered {}
  foreach group [lsort -real -index 0 $groups] {
    foreach member [lindex $group 1] {
      lappend ordered [lindex $member 1]
    }
  }

  # The old chain's last flop may be a synchronizer's first stage only
  # because it was kept off the end, so the same flop ends the new chain.
  set last [lindex $flops end]
  set ordered [concat [lsearch -all -inline -not -exact $ordered $last] [list $last]]

  # Restitch: each flop's QN net keeps its own loads
  set outputs [dict create]
  foreach flop $flops {
    dict set outputs [$flop getName] [[$flop findITerm QN] getNet]
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set net $start
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [dict get $outputs [$flop getName]]
  }
  if {$net ne $tail_net} {
    utl::error FLW 961 "Chain $chain does not end on its old last flop."
  }
  utl::info FLW 962 "Chain $chain: [llength $flops] flops on [dict size $leaves] clock leaves."
}
