# Outlines of the die, slices and standard cells of a placed bfe_top, one box a line

read_db $::env(DATABASE)
set block [ord::get_db_block]
set output [open $::env(BOXES) w]
set die [$block getDieArea]
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind slice
  } elseif {[$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  } elseif {[string match u_retime_* [$inst getName]]} {
    set kind retime
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $output "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $output
