# An empty slice netlist, so every u_slice_i stays a black box
# Expect: flat: 8 instances are not linked
set empty [file join $root build sta cases empty_slice.v]
file mkdir [file dirname $empty]
close [open $empty w]
set ::env(SLICE_NETLIST) $empty
