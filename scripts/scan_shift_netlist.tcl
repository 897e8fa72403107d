# Netlist of a placed or routed database for the scan shift simulation

read_db $::env(DATABASE)

# Damaged copy for the test cases
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    source $::env(DAMAGE)
}

# Verilator refuses a net named as an instance, which databases written
# before the final stage may hold (the top's trunk buffers). Such nets are
# renamed in this copy only.
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename ${name}_y
    }
}

write_verilog $::env(NETLIST)
