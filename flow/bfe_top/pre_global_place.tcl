# Port buffers and fences of bfe_top, ahead of global placement

# The flow sources this file inside a procedure
global block neighbours_of

set block [ord::get_db_block]
set core [$block getCoreArea]

set slices [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_slice_(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 911 "Expected slices u_slice_0 to u_slice_7, found [dict keys $slices]"
}
set south_row_y [tcl::mathfunc::min {*}[lmap inst [dict values $slices] {[$inst getBBox] yMin}]]
set west_strip_x [tcl::mathfunc::min {*}[lmap inst [dict values $slices] {[$inst getBBox] xMin}]]

# Port buffers
# The flow's own buffer_ports is turned off (DONT_BUFFER_PORTS), so that the
# copy and release buffers exist here and can join the retiming fences. The
# flow sets the cells not to use only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# buffer_ports skips inputs under case analysis, as test_mode is in the flow's
# SDC. Such a port switches in shift, so it gets its buffer here.
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 910 "No net on port $port"
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name input_$port
}

# Fences
# Only flip-flops and clock gates keep their module's name after flat
# synthesis. A free cell joins a fence when every placed cell it shares a net
# with is in that fence or free, and at least one is in it. Nets of more than
# 32 pins (clock, reset, scan enable, selects) do not count, and slices and
# ports are neutral.
proc fence_members {patterns} {
  global block
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

proc create_fence {name boxes members} {
  global block
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  return $group
}

set neighbours_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ![[$other_inst getMaster] isBlock]} {
        lappend neighbours $other_inst
      }
    }
  }
  dict set neighbours_of $inst [lsort -unique $neighbours]
}

proc absorb_free_cells {} {
  global block neighbours_of
  set joined 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set moves {}
    dict for {inst neighbours} $neighbours_of {
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      set groups [lsort -unique [lmap other $neighbours {
        set group [$other getGroup]
        if {$group eq "NULL"} continue
        set group
      }]]
      if {[llength $groups] == 1} {
        lappend moves $inst [lindex $groups 0]
      }
    }
    if {![llength $moves]} {
      break
    }
    foreach {inst group} $moves {
      $group addInst $inst
    }
    incr joined [expr {[llength $moves] / 2}]
  }
  return $joined
}

# Retiming fences, one a column in the south strip under its two slices
foreach column {0 1 2 3} {
  set box [[dict get $slices $column] getBBox]
  create_fence retime_column_$column \
    [list [list [$box xMin] [$core yMin] [$box xMax] $south_row_y]] \
    [fence_members [list u_retime_$column.* u_retime_[expr {$column + 4}].*]]
}

# Configuration stages in the channels
# The bridge passes each command along a row through one stage a column, and
# each stage drives its slice's configuration pins, which sit at the foot of
# the slice's west edge. Columns 1 to 3 get a fence in the channel west of
# their slice, from the slice's foot up. Left in the west strip, their 80 or
# so nets a slice crossed the slices sideways, where no layer runs that way
# (run top-6).
set channel_x [expr {[[[dict get $slices 1] getBBox] xMin] - [[[dict get $slices 0] getBBox] xMax]}]
set stage_height [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
foreach index {1 2 3 5 6 7} {
  set box [[dict get $slices $index] getBBox]
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  set members {}
  set pattern [format {^u_cfg_bridge\.g_row\\?\[%d\\?\]\.g_column\\?\[%d\\?\]\.} $row $column]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  create_fence config_stage_$index \
    [list [list [expr {[$box xMin] - $channel_x}] [$box yMin] [$box xMin] [expr {[$box yMin] + $stage_height}]]] \
    $members
}

# Control fence in the west strip
set members {}
foreach inst [fence_members {u_counters.* u_cfg_bridge.* u_axil_slave.* u_core_reset_sync.* u_axil_reset_sync.*}] {
  if {[$inst getGroup] eq "NULL"} {
    lappend members $inst
  }
}
create_fence west_strip [list [list [$core xMin] [$core yMin] $west_strip_x [$core yMax]]] $members

set joined [absorb_free_cells]

# Fence report
# A fence that holds too few cells has lost its flip-flops to a rebuild.
foreach group [$block getGroups] {
  set area 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set fence_area 0
  foreach box [[$group getRegion] getBoundaries] {
    set fence_area [expr {$fence_area + double([$box getDX]) * [$box getDY]}]
  }
  set count [llength [$group getInsts]]
  puts [format "Fence %-16s %6d cells %8.1f um2, %4.1f%% of %8.1f um2" [$group getName] $count \
    [expr {$area / 1e6}] [expr {100 * $area / $fence_area}] [expr {$fence_area / 1e6}]]
  set least [expr {[string match config_stage_* [$group getName]] ? 40 : 1000}]
  if {$count < $least} {
    utl::error FLW 907 "Fence [$group getName] holds only $count cells"
  }
}
puts "Free cells joined to fences: $joined"
