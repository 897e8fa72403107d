# M8 and M9 resistance for the final report's power grid analysis

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). The values follow the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Nets named as their driving cell take the suffix _y (net_names.tcl).
source $::env(TOP_FLOW_DIR)/net_names.tcl
rename_nets_apart

# Bump pads as bars and short even-width wire pieces widened
source $::env(TOP_FLOW_DIR)/final_metal.tcl
