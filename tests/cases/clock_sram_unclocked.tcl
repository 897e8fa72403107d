# One SRAM's clock pin cut from its net
# Expect: sinks have no rising clock arrival
proc damage {} {
    set sram [lindex [get_cells -hierarchical -filter "ref_name =~ fakeram*"] 0]
    set pin [get_pins [get_full_name $sram]/clk]
    disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
}
