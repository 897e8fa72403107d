# Netlist of a placed or routed database for the scan shift simulation

read_db $::env(DATABASE)

# Damaged copy for the test cases
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    source $::env(DAMAGE)
}

write_verilog $::env(NETLIST)
