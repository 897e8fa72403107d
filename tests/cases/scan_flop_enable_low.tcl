# First flop of chain 1 takes its scan enable from head_valid, which is low in shift
# Expect: chain 1: FAIL
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[1\]"] getNet]
set flop ""
for {set depth 0} {$flop eq "" && $depth < 8} {incr depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            set flop $inst
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm Y] getNet]
        }
    }
}
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm head_valid] getNet]
