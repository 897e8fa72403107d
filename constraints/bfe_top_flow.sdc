# bfe_top in the flow: the functional constraints with scan enable free (ps, fF)

# The flow reads a copy of this file from its results, so the functional SDC
# is found by the path that the flow configuration exports.
source $::env(TOP_FUNC_SDC_FILE)

# Scan enable free
# With scan_en free the shift paths into SI are timed on clk too, so the flow
# repairs their hold. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
