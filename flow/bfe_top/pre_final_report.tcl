# M8 and M9 resistance for the final report's power grid analysis

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). The values follow the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
