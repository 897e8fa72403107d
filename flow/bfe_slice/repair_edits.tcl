# Slice edits inside the routed-database repair (flow/common/repair_routed.tcl)
source $::env(SLICE_FLOW)/edits.tcl
source /opt/signoff/sdc.tcl

# Slew on the extracted wires, before repair works on the global routes
proc repair_edits_extracted {} {
  set ::repair_slew_nets [slew_nets]
}

proc repair_edits_design {} {
  split_slow_nets $::repair_slew_nets
  buffer_bare_ports
  buffer_slow_clock_pins 55
  move_late_port_registers
}

proc repair_edits_hold {} {
  chain_hold_ends $::env(ROUTED_REPAIR_HOLD_MARGIN)
}
