# Outlines of the die, the macros and the placed cells of a database, one box a line, each cell
# tagged with the first level of its instance name (its unit)

read_db $::env(DATABASE)
set block [ord::get_db_block]
set output [open $::env(BOXES) w]
set die [$block getDieArea]
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } else {
    set kind [lindex [split [$inst getName] /] 0]
    if {![string match u_* $kind]} {
      set kind other
    }
  }
  set box [$inst getBBox]
  puts $output "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $output
