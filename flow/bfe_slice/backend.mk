# bfe_slice after placement: clock tree, routing and finishing

# Clock tree
# A tree of BUFx12 with wires estimated on M5 keeps the insertion near the
# 200 ps that the slice is budgeted. The SRAM clock pins join the register
# tree after it is built.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(SLICE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_FLOW)/post_cts.tcl

# Reports
export SKIP_REPORT_METRICS = 1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/pre_global_route.tcl
