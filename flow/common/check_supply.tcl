# Every supply pin on its net and every net one connected grid

set block [ord::get_db_block]

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            utl::error FLW 920 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
        }
    }
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}
