# Wire parasitics of bfe_top for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. The values follow the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The long nets of the top are the head and copy buses, which run on M7 over
# the slices. Estimating them on the platform's average layer asks for
# buffers where none can stand, over the slices. East and west, a net runs
# only in the strips, the channels and the middle channel, on M2, M4 and M6,
# and there the M7 estimate left slews of 370 to 620 ps at global route on
# the event nets of run top-12b. Horizontal wires are estimated on M4,
# vertical ones on M7.
set_wire_rc -signal -h_resistance 2.03083E-02 -h_capacitance 1.89434E-01 \
  -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01

# The platform's clock wire estimate (51 ohm/um) is far above the layers that
# the trees use. The trunk runs on M6 and M7 at double width and the leaves on
# M4 and M5, and M6 lies between the two.
set_wire_rc -clock -layer M6
