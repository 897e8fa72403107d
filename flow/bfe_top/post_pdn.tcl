# Bump pads and pins, once the grid is built

source $::env(TOP_FLOW_DIR)/bump_pads.tcl
source $::env(TOP_FLOW_DIR)/pins.tcl
