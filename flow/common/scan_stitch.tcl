# Scan chains by location: scan_in[i] through a band of flops to scan_out[i]

# The flops are split into SCAN_CHAINS bands of equal count from north to
# south. Each band is walked row by row in a serpentine over an even number of
# rows, so that its chain starts and ends on the west side, where the scan
# ports are. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set row_height [expr {round(5.4 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -decreasing -index 2 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 940 "Only $flop_count scan flops for $chain_count chains."
}

# Loads of a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The net itself, or the output of the port buffer that is its single load
proc net_beyond_buffer {net} {
    set loads [net_loads $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# A synchronizer's first stage drives nothing but the D pin of the next flop.
proc drives_one_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {return 0}
    set loads [net_loads $net]
    return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
        && [[[[lindex $loads 0] getInst] getMaster] isSequential]}]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set band [lrange $flops $first $last]

    # Serpentine order within the band
    set top [lindex $band 0 2]
    set bottom [lindex $band end 2]
    set rows [expr {2 * max(1, round(double($top - $bottom) / (2 * $row_height)))}]
    set pitch [expr {max(1, ($top - $bottom + 1) / double($rows))}]
    set ordered {}
    foreach flop $band {
        set row [expr {min($rows - 1, int(($top - [lindex $flop 2]) / $pitch))}]
        set along [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
        lappend ordered [list $row $along [lindex $flop 0]]
    }
    set ordered [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $ordered]] {lindex $entry 2}]

    # Never end on a synchronizer's first stage
    if {[drives_one_flop [lindex $ordered end]] && [llength $ordered] > 1} {
        set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }

    # Stitch
    set net [net_beyond_buffer [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    foreach inst $ordered {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # scan_out[i] was tied low until now
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $port_net
        [$block findBTerm "scan_out\[$chain\]"] connect $net
    }
    if {![llength [net_loads $tie_net]] && ![llength [$tie_net getBTerms]]} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
    utl::info FLW 941 "Chain $chain: [llength $ordered] flops."
}
