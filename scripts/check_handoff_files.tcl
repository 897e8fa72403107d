# Hand-off SDC set: one file for each level, mode and sign-off corner, and no other

set listed [lsort -unique [split [string trim $::env(FILES)]]]

set expected {}
foreach level $::env(LEVELS) {
  foreach mode $::env(MODES) {
    foreach corner $::env(CORNERS) {
      lappend expected $level/${level}_${mode}_$corner.sdc
    }
  }
}

# A file without its corner would be read at whichever corner the chip is
# timed at, and its port delays hold at one corner only.
set missing {}
foreach name $expected {
  if {$name ni $listed} {
    lappend missing $name
  }
}
set other {}
foreach name $listed {
  if {$name ni $expected} {
    lappend other $name
  }
}
if {[llength $missing]} {
  puts "Error: hand-off SDCs missing: [join $missing]"
}
if {[llength $other]} {
  puts "Error: hand-off SDCs for no level, mode and corner: [join $other]"
}
if {[llength $missing] || [llength $other]} {
  exit 1
}
puts "Hand-off holds an SDC for each level, mode and corner: [llength $expected] files"
