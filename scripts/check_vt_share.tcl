# SLVT share of the standard cells, against the specification's 25%

read_db $::env(DATABASE)
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}

set limit 25.0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        continue
    }

    # Taps, fill and decap have no threshold to count
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

if {$cells == 0} {
    puts "Error: vt: no standard cells in $::env(DATABASE)"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
    puts [format "Error: vt: SLVT share %.1f%% is over %.0f%%" $share $limit]
    exit 1
}
