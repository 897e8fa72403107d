# bfe_top in the flow: the functional constraints with scan enable free (ps, fF)

# The flow reads a copy of this file from its results, so the functional SDC
# is found by the path that the flow configuration exports. The crossings
# between clk and axil_clk take its inter-clock uncertainty, pin offset
# included.
source $::env(TOP_FUNC_SDC_FILE)

# Scan enable free
# With scan_en free the shift paths into SI are timed on clk too, so the flow
# repairs their hold. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# AXI inputs against the shift mode's reference (flow only)
# In shift the scan clock enters on clk and axil_clk, and the shift SDC counts
# every input from the register nearest the mean arrival of all the top's
# registers, which is a clk register. The functional SDC counts the AXI inputs
# from an axil_clk register, whose clock path the capture register shares, so
# that the early derate on the reference's path is given back there and not in
# shift. Run top-16 met the functional hold of s_axil_wdata and missed its
# shift hold by 22.0 ps at SS (into u_axil_slave.command_wdata), since the
# flow saw only the functional check. Here the AXI inputs also get a minimum
# delay from the clk reference, a check of the shift mode's kind, so that the
# flow's hold repair covers both. No maximum delay is added. The functional
# hold uncertainty from clk to axil_clk holds the clock pin offset, which
# shift, with one clock, does not have. So the minimum delay is that offset
# rather than 0, which leaves the shift mode's 8 ps.
set_input_delay {*}$core_outside -min $clock_pin_offset -add_delay $axil_inputs
