# Port buffers and fences of bfe_top, ahead of global placement

# The flow sources this file inside a procedure
global block neighbours_of core row_height keep_free
set keep_free [dict create]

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

# A group named in the dictionary alias counts as the group it maps to.
# Cells in the dictionary keep_free stay out of every fence.
proc absorb_free_cells {{alias {}}} {
  global block neighbours_of keep_free
  set joined 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set moves {}
    dict for {inst neighbours} $neighbours_of {
      if {[$inst getGroup] ne "NULL" || [dict exists $keep_free $inst]} {
        continue
      }
      set groups [lsort -unique [lmap other $neighbours {
        set group [$other getGroup]
        if {$group eq "NULL"} continue
        if {[dict exists $alias $group]} {
          set group [dict get $alias $group]
        }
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

# Counter bands and control fence in the west strip
# With one fence over the whole strip, global placement packed the counters
# of all eight slices, with their incrementers, drop selection and read
# terms, into the strip's middle 180 um at a third of the area, while the
# strip's ends held 1%. Run top-8h's detailed route left 25,125 of its 26,456
# violations in 40 by 40 um of that pack, and cell padding (runs top-10 and
# top-11) did not spread it along the strip. Each slice's counters, event
# register and drop clock gates now get a band of the strip of their own, in
# slice order from the foot of each part: slices 4 to 7, whose events enter
# from the south corridor and slice 4's west edge, in the south part, and
# slices 0 to 3, whose events enter from the middle channel and slice 0's
# west edge, in the north part.
# The bridge, the AXI slave, the reset synchronizers, the read registers and
# selects, and the read terms that join two slices stand in the middle, beside
# the AXI ports (y 121 to 319 um).
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc on_row {y} {
  global row_height core
  expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}
}
set control_y0 [on_row [expr {round(180.0 * $dbu)}]]
set control_y1 [on_row [expr {round(290.0 * $dbu)}]]
set band_order [dict create \
  south [list 4 5 6 7 [$core yMin] $control_y0] \
  north [list 0 1 2 3 $control_y1 [$core yMax]]]
# The event hops of slices in columns 1 to 3 (g_event, and arrived, their
# last stage) carry a slice's events one column a cycle. In a band they left
# the whole way from the slice to the strip in one cycle (-590.5 ps at global
# route in run top-12b), so they join no band; each joins a configuration
# stage fence below.
set band_members [dict create]
set keep_free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_counters\.g_count\\?\[(\d)\\?\]\.} $name -> slice]} {
    dict lappend band_members $slice $inst
  } elseif {[regexp {^u_counters\.events\\?\[(\d+)\\?\]} $name -> bit]} {
    dict lappend band_members [expr {$bit / 15}] $inst
  } elseif {[regexp {^u_counters\.(?:g_event|arrived)} $name]} {
    dict set keep_free $inst 1
  }
}
# Event hops by column
# Left free, the placer did not string them: in run top-16 the last hop of
# slice 3 (arrived[45] to arrived[59]) stood in the channel beside slice 3, so
# the hop into events crossed three columns in one cycle (-177.0 ps at SS,
# u_counters.arrived[49] into events[49], the worst setup path at sign-off).
# Hop t of a slice in column k now joins the configuration stage fence of its
# row in column k - t, at the foot of the slices, so that each hop crosses one
# column. Synthesis names a slice's last hop arrived[15 s + bit] in columns 2
# and 3, and every other hop g_event[s].g_far.hop[15 t + bit].
set hop_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_counters\.g_event\\?\[(\d)\\?\]\.g_far\.hop\\?\[(\d+)\\?\]} $name -> slice index]} {
    set step [expr {$index / 15}]
  } elseif {[regexp {^u_counters\.arrived\\?\[(\d+)\\?\]} $name -> bit]} {
    set slice [expr {$bit / 15}]
    set step [expr {$slice % 4 - 1}]
  } else {
    continue
  }
  set column [expr {$slice % 4 - $step}]
  if {$slice % 4 == 0 || $column < 1} {
    utl::error FLW 917 "Event hop $name of slice $slice lies in no channel"
  }
  set stage [$block findGroup config_stage_[expr {4 * ($slice / 4) + $column}]]
  if {$stage eq "NULL"} {
    utl::error FLW 918 "No configuration stage fence for event hop $name"
  }
  $stage addInst $inst
  incr hop_count
}
if {$hop_count != 180} {
  utl::error FLW 919 "Expected 180 event hop flip-flops, found $hop_count"
}
puts "Event hops: $hop_count flip-flops in the configuration stage fences"
if {[lsort -integer [dict keys $band_members]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 912 "Counter registers found for slices [lsort -integer [dict keys $band_members]] only"
}
set bands {}
dict for {half layout} $band_order {
  lassign $layout s0 s1 s2 s3 y0 y1
  set step [expr {($y1 - $y0) / 4}]
  set index 0
  foreach slice [list $s0 $s1 $s2 $s3] {
    set lo [expr {$index == 0 ? $y0 : [on_row [expr {$y0 + $index * $step}]]}]
    set hi [expr {$index == 3 ? $y1 : [on_row [expr {$y0 + ($index + 1) * $step}]]}]
    set group [create_fence counter_band_$slice \
      [list [list [$core xMin] $lo $west_strip_x $hi]] [dict get $band_members $slice]]
    lappend bands $group
    incr index
  }
}

set members {}
foreach inst [fence_members {u_counters.* u_cfg_bridge.* u_axil_slave.* u_core_reset_sync.* u_axil_reset_sync.*}] {
  if {[$inst getGroup] eq "NULL" && ![dict exists $keep_free $inst]} {
    lappend members $inst
  }
}
set control [create_fence west_strip [list [list [$core xMin] $control_y0 $west_strip_x $control_y1]] $members]
set band_alias [dict create]
foreach group $bands {
  dict set band_alias $group $control
}

# Cells of one band join it; cells between bands, or between a band and the
# middle, join the middle.
set joined [absorb_free_cells]
incr joined [absorb_free_cells $band_alias]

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
  set least [expr {[string match config_stage_* [$group getName]] ? 40 : [string match counter_band_* [$group getName]] ? 500 : 1000}]
  if {$count < $least} {
    utl::error FLW 907 "Fence [$group getName] holds only $count cells"
  }
}
puts "Free cells joined to fences: $joined"
