# Sideways crossings over the slices, read from a placed database
#
# Only M7 runs over a slice, and it runs north to south, so a net of the top
# can go east or west only in the strips and the middle channel (the
# corridors). Each net is cut into the edges of a minimum spanning tree over
# its pins. An edge whose east-west span passes over a slice needs a corridor:
# if one lies between its two ends, a Z-shaped route costs nothing extra;
# otherwise the route has to leave the edge's box and come back, which this
# report calls the detour. The report lists the edges that need a detour by
# the kind of cell that drives them, and the number of nets that pass the
# middle of each slice column in each corridor.
#
# Usage: source it and call report_sideways, or run it with DATABASE set:
#   DATABASE=3_place.odb openroad -exit flow/bfe_top/sideways.tcl

source [file join [file dirname [info script]] corridors.tcl]

# Kind of a net, from the name of the cell that drives it
proc sideways_kind {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      break
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      return "port"
    }
    return "undriven"
  }
  if {[regexp {^(u_[a-z_]+)[.]} $driver -> unit]} {
    if {[regexp {^(u_[a-z_]+[.]g_[a-z]+)} $driver -> unit_generate]} {
      return $unit_generate
    }
    return $unit
  }
  if {[regexp {^u_slice_} $driver]} {
    return "slice pin"
  }
  regsub -all {[0-9]+} $driver N kind
  regsub -all {_N} $kind {} kind
  return $kind
}

proc report_sideways {{limit 25}} {
  global corridor_geometry
  corridor_setup
  set block [ord::get_db_block]
  set dbu [dict get $corridor_geometry dbu]
  set corridors [dict get $corridor_geometry corridors]
  set columns [dict get $corridor_geometry columns]
  set width [dict get $corridor_geometry width]
  set detour_count 0
  set detour_um 0.0
  set over_um 0.0
  set kinds [dict create]
  set worst {}
  set spans {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [corridor_point $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend points [corridor_point $bterm]
    }
    set count [llength $points]
    if {$count < 2} {
      continue
    }
    # Prim's tree; a net of more than 400 pins is chained in x order instead
    set edges {}
    if {$count > 400} {
      set sorted [lsort -integer -index 0 $points]
      for {set i 1} {$i < $count} {incr i} {
        lappend edges [list [lindex $sorted [expr {$i - 1}]] [lindex $sorted $i]]
      }
    } else {
      set in_tree [list [lindex $points 0]]
      set rest [lrange $points 1 end]
      set best_distance {}
      set best_from {}
      foreach point $rest {
        lappend best_distance [expr {abs([lindex $point 0] - [lindex $points 0 0]) + abs([lindex $point 1] - [lindex $points 0 1])}]
        lappend best_from [lindex $points 0]
      }
      while {[llength $rest]} {
        set pick 0
        set pick_distance [lindex $best_distance 0]
        for {set i 1} {$i < [llength $rest]} {incr i} {
          if {[lindex $best_distance $i] < $pick_distance} {
            set pick $i
            set pick_distance [lindex $best_distance $i]
          }
        }
        set point [lindex $rest $pick]
        lappend edges [list [lindex $best_from $pick] $point]
        set rest [lreplace $rest $pick $pick]
        set best_distance [lreplace $best_distance $pick $pick]
        set best_from [lreplace $best_from $pick $pick]
        for {set i 0} {$i < [llength $rest]} {incr i} {
          set other [lindex $rest $i]
          set distance [expr {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1])}]
          if {$distance < [lindex $best_distance $i]} {
            lset best_distance $i $distance
            lset best_from $i $point
          }
        }
      }
    }
    set net_detour 0.0
    foreach edge $edges {
      lassign $edge p q
      set x1 [expr {min([lindex $p 0], [lindex $q 0])}]
      set x2 [expr {max([lindex $p 0], [lindex $q 0])}]
      set y1 [expr {min([lindex $p 1], [lindex $q 1])}]
      set y2 [expr {max([lindex $p 1], [lindex $q 1])}]
      set over [corridor_span_over $x1 $x2]
      if {$over == 0} {
        continue
      }
      # Nearest corridor, and the gap to it when none lies between the ends
      set gap_of_best 1e18
      foreach corridor $corridors {
        lassign $corridor name lo hi
        set gap [expr {$hi >= $y1 && $lo <= $y2 ? 0 : min(abs($lo - $y2), abs($y1 - $hi))}]
        if {$gap < $gap_of_best} {
          set gap_of_best $gap
          set best $name
        }
      }
      lappend spans [list $best $x1 $x2]
      if {$gap_of_best > 0} {
        set length [expr {2.0 * $gap_of_best / $dbu}]
        incr detour_count
        set detour_um [expr {$detour_um + $length}]
        set over_um [expr {$over_um + double($over) / $dbu}]
        set net_detour [expr {$net_detour + $length}]
        set kind [sideways_kind $net]
        dict incr kinds $kind
      }
    }
    if {$net_detour > 0} {
      lappend worst [list [$net getName] [sideways_kind $net] $net_detour $count]
    }
  }
  puts [format "Sideways edges needing a detour: %d, detour %.0f um, span over slices %.0f um" \
    $detour_count $detour_um $over_um]
  puts "Edges needing a detour by driving kind:"
  foreach {kind number} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts [format "  %6d  %s" $number $kind]
  }
  puts "Worst nets by detour:"
  foreach item [lrange [lsort -real -index 2 -decreasing $worst] 0 [expr {$limit - 1}]] {
    lassign $item name kind length pins
    puts [format "  %8.0f um  %4d pins  %-28s %s" $length $pins $kind $name]
  }
  puts "Nets passing the middle of each slice column, by corridor:"
  foreach corridor $corridors {
    set name [lindex $corridor 0]
    set counts {}
    foreach column $columns {
      set x [expr {$column + $width / 2}]
      set n 0
      foreach span $spans {
        if {[lindex $span 0] eq $name && [lindex $span 1] < $x && [lindex $span 2] > $x} {
          incr n
        }
      }
      lappend counts $n
    }
    puts [format "  %-7s %s" $name [join $counts "  "]]
  }
  return $detour_count
}

if {[info exists ::env(DATABASE)] && ![info exists ::sideways_sourced]} {
  read_db $::env(DATABASE)
  report_sideways
}
set ::sideways_sourced 1
