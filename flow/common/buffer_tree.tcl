# Buffer tree for a high-fanout control net, by recursive bisection

# Repair leaves scan_en alone, because the functional mode holds it by case
# analysis, yet it reaches every scan flop and clock gate. The loads are split
# in halves along the longer side of their box until a group fits one buffer,
# and the buffers are joined the same way up to the net's driver.
proc buffer_tree_build {net_name master_name max_fanout} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "No net $net_name for a buffer tree."
  }
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
    }
  }
  set ::buffer_tree_count 0
  set level 0
  while {[llength $loads] > $max_fanout} {
    set groups {}
    buffer_tree_split $loads $max_fanout groups
    set next {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name "${net_name}_tree_${level}_[incr ::buffer_tree_count]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $output
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
    }
    foreach load $next {
      [lindex $load 2] connect $net
    }
    set loads $next
    incr level
  }
  utl::info FLW 971 "$net_name: $::buffer_tree_count buffers in $level levels."
}

proc buffer_tree_split {loads max_fanout groups_name} {
  upvar $groups_name groups
  if {[llength $loads] <= $max_fanout} {
    lappend groups $loads
    return
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  buffer_tree_split [lrange $sorted 0 [expr {$half - 1}]] $max_fanout groups
  buffer_tree_split [lrange $sorted $half end] $max_fanout groups
}
