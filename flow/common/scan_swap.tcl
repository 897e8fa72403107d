# Scan flip-flops: every DFFHQN becomes the SDFH of its drive and Vt

# ASAP7 has no scan_replace, and its scan flop has two more pins than the plain
# one, so each flop is rebuilt under its own name. SI stays open until the
# chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue

    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    odb::dbInst_destroy $inst

    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 930 "Swapped $swapped flip-flops for scan flip-flops."

# Only the reset synchronizers' asynchronous-clear flops may stay plain.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set master_name [$master getName]
    if {[string match SDFH* $master_name] || [string match DFFASRHQN* $master_name] || [string match ICG* $master_name]} continue
    utl::error FLW 931 "[$inst getName] ($master_name) has no scan twin."
}
