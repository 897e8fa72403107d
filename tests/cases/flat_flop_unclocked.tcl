# One flip-flop's clock pin cut from its net in slice 5
# Expect: register clock pins have no clock
proc damage {} {
    foreach pin [all_registers -clock_pins] {
        if {[string match u_slice_5/* [get_full_name $pin]]} {
            disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
            break
        }
    }
}
