# Scan chains reordered by clock leaf once the tree is built

# A shift path from a flop on one leaf to a flop on another sees the skew
# between them with no logic to cover it. Each chain keeps its flops, takes
# them leaf by leaf in the order of their mean place in the old chain, and
# keeps the old order within a leaf, so that the band's serpentine survives.
# SCAN_CHAINS names the chains (scan_in[0] onwards). With
# SCAN_REORDER_KEEP_FIRST = 1 each chain's first flop stays first too.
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

# The next flop of a chain and the net that holds its SI. A link that repair
# has buffered is followed through its buffers; without buffers the net is the
# one given.
proc scan_next_flop {net} {
  set queue [list $net]
  set seen 0
  while {[llength $queue] && $seen < 64} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr seen
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list [$iterm getInst] $net]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return ""
}

proc scan_reorder_chain {chain start keep_first} {
  # The chain's flops, and for each the net that holds its SI: the end of the
  # link from the flop before it
  set flops {}
  set link_ends {}
  set net $start
  while {[set next [scan_next_flop $net]] ne ""} {
    lassign $next flop link_end
    lappend flops $flop
    lappend link_ends $link_end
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
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set ordered [concat [lsearch -all -inline -not -exact $ordered $last] [list $last]]
  if {$keep_first} {
    set ordered [concat [list $first] [lsearch -all -inline -not -exact $ordered $first]]
  }

  # Restitch: each flop keeps its outgoing link, buffers and all, and the
  # flop after it in the new order takes that link's end
  set outputs [dict create]
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    dict set outputs [[lindex $flops $index] getName] [lindex $link_ends [expr {$index + 1}]]
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set net [lindex $link_ends 0]
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    if {$flop ne $last} {
      set net [dict get $outputs [$flop getName]]
    }
  }
  if {[[$last findITerm QN] getNet] ne $tail_net} {
    utl::error FLW 961 "Chain $chain does not end on its old last flop."
  }
  utl::info FLW 962 "Chain $chain: [llength $flops] flops on [dict size $leaves] clock leaves."
}

set keep_first [expr {[info exists ::env(SCAN_REORDER_KEEP_FIRST)] && $::env(SCAN_REORDER_KEEP_FIRST)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  scan_reorder_chain $chain [scan_chain_start $block $chain] $keep_first
}
