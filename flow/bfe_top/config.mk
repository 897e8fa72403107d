# bfe_top on ASAP7 with the eight slices as hardened blocks

export TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = bfe_top
export DESIGN_NICKNAME = bfe_top
export PLATFORM = asap7

# Slice views, written by slice_views.tcl
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/flow/bfe_top/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/bfe_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/bfe_slice_slow.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/bfe_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/bfe_slice_fast.lib
export ASAP7_USE_VT = RVT LVT

# Synthesis
# The slice enters as a black box by its Liberty view, so none of its own RTL
# is read. Its SRAM wrappers would otherwise need the SRAMs' views here.
TOP_MODULES = bfe_reset_sync bfe_clock_gate bfe_axil_slave bfe_cfg_bridge bfe_copy_retime bfe_counters bfe_top
TOP_RTL_FILES ?= $(foreach module,$(TOP_MODULES),rtl/$(module).sv)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(TOP_RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = bfe_slice
export SDC_FILE = $(PROJECT_DIR)/constraints/bfe_top_flow.sdc
export TOP_FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/bfe_top_func.sdc

# SDC_FILE is gone by the clock tree step, so the hooks read this one.
export TOP_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

# The stock adder map builds the counters' 48-bit increments as ripple chains
# of half adders, 1.7 ns at SS. Without it Yosys and ABC map them for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
# West strip: 60 um. At 20 um its 18,700 cells (counters, bridge, AXI slave)
# overflowed the strip's vertical tracks by 109,000 after ten rounds of global
# routing in run top-7. At 40 um (run top-8b) the tracks across the middle of
# the strip's cells still carried 28 to 34 wires a cell against 27, and the
# router spilled the rest onto M7 over the west column, which it can reach
# only sideways over the slices: 23,438 vertical overflow in the strip and
# 16,614 horizontal over slice 4 after ten rounds.
export TOP_WEST_STRIP = 60
export TOP_NORTH_STRIP = 8
# South strip: the fences of pre_global_place.tcl give each column its two
# retiming stages with their muxes, inverters and port buffers, 7,118 cells and
# 1,197 um2. At 45% over the slice width of 139.32 um that is 19.1 um of rows,
# plus the die's edge row that takes no cells, so 19.44 um (72 rows). outline.tcl
# rounds it up to 25.92 um, the routing grid of the slice origins.
export TOP_SOUTH_STRIP = 19.44
export TOP_EAST_MARGIN = 5
export TOP_CHANNEL = 12
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Parasitic estimates
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Placement
# Timing-driven global placement is off. Its repair stopped with RSZ-2008 on
# the reset net, which crosses every slice column where no buffer can stand.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_global_place.tcl
export DONT_BUFFER_PORTS = 1

# Routability mode is off. Its congestion estimate found 83% of the tiles
# overflowed, because only M7 crosses the slices, and six rounds of inflation
# did not converge.
export GPL_ROUTABILITY_DRIVEN = 0
# Cell padding
# Run top-8h's detailed route left 25,125 of its 26,456 violations in 40 by
# 40 um of the west strip beside slice 4 (x 20 to 60 um, y 180 to 220 um).
# The strip's 18,700 cells stood in its middle 160 um at 45 to 48% of the
# area, and 4,668 small gates of the counters' drop and read logic
# (OA33x2, AND4x1, OA22x2) in that box alone, while the strip's ends held 1%.
# Two sites each side in global placement spread the small gates more than
# the flip-flops; runs top-10 to top-12b also padded one site each side in
# legalization. In
# run top-10 the box then held 4,112 cells on 30% of its area (5,853 on 44%
# before), the densest 20 um band of the strip 36%, and global routing left
# 225 overflow; setup at global route read -444.4 ps with a TNS of -182.0 ns
# (-701.6 ps and -122.2 ns in run top-8h), since the spread lengthens the
# counters' nets. Four and two sites (run top-11) took the box only to 28%
# and cost more: -523.0 ps, TNS -233.7 ns. The first detailed round of run
# top-10b left 35,242 violations against run top-8h's 53,328: padding alone
# does not spread the logic along the strip, whose ends stay empty.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
# Legalization pads no cell. With one site, a fence's member and a free cell
# met across the fence's edge one site apart in run top-13, and the flow's
# placement check stopped on the padding (DPL-0033); the counter bands now
# spread the strip's gates.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/pre_resize.tcl

# Scan chains, stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_detail_place.tcl

# The stage reports search paths from all registers. With scan_en reaching the
# clock gates' test enables, that search was still running three minutes after
# repair.
export SKIP_REPORT_METRICS = 1

# Clock tree
# clock_tree.tcl builds the trunk and the H-tree to the slices' clock pins and
# leaves only the nets under its taps to the tree builder. The taps are then
# delayed to the slices' register latency in post_cts.tcl, ahead of repair.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# Setup repair after the tree works on the worst tenth of the failing
# endpoints. A full pass over the scan links took most of an hour in run 5.
export TNS_END_PERCENT = 10

# Routing
# Signals use M2 to M7, and M8 and M9 carry only the grid. Antennas are
# repaired after global routing.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
# A route with overflow left is still written, so that its congestion can be
# read from the database and detailed routing can show what remains.
# Run top-8c came down to about 800 overflow after 15 rounds and held there
# to the 30th, most of it in the cells that hold the slices' edge pins.
# Layers are assigned with the wires' resistance in view. In run top-12b the
# north-row slices' copy nets ran 225 um down a column channel on M3
# (31.3 ohm/um in the extraction rules) rather than over the slices on M7
# (12.5 ohm/um), and their slews at sign-off reached 1.0 ns. On run top-14's
# tree, -resistance_aware took setup at global route from -524.4 to -377.5 ps
# (TNS -306.0 to -159.0 ns) and hold from -58.5 to -24.0 ps, for 491
# overflow against 487.
# Repair on the global routes' parasitics (pre_global_route.tcl)
export TOP_GRT_REPAIR ?= 1
# Share of M3, M5 and M7 capacity that global routing leaves in the 2.28 um
# strip at each slice's west edge, where its M4 pins are reached
# (pre_global_route.tcl); 1.0 leaves the strips as they are.
export TOP_PIN_STRIP_KEEP ?= 0.4
# With 1, global routing takes no M5 or M7 in the routing cells that hold the
# slices' west-edge pins, so that it reaches them on M4 (pre_global_route.tcl).
export TOP_PIN_CELL_BLOCK ?= 1
# How far that block runs into the slice, in um. At 0.9 the global routes of
# nine west-edge pins of u_slice_1 and u_slice_5 still came down M7 in the
# routing cell just past the blocked ones (probe 19a), as the 76 shorts of run
# top-17 did; at 3.0 none did, with overflow 230 against 231 (probe 19b).
export TOP_PIN_CELL_REACH ?= 3.0
# With 1, global routing takes no M5 or M7 in the routing cells across the
# slices' east edges (pre_global_route.tcl), where runs top-24 and top-26
# routed via stacks through column 0's obstruction.
export TOP_EAST_EDGE_BLOCK ?= 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose -resistance_aware

# Repair of the routed database (flow/common/repair_routed.tcl) reroutes
# over the slices as global routing does.
export ROUTE_OVER_MASTERS = bfe_slice

# Finishing
# The slices' GDS is merged into the top's. With TOP_SLICE_GDS empty the
# slices stay empty cells, which serves only to rehearse the flow.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
ifneq ($(strip $(TOP_SLICE_GDS)),)
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
else
export GDS_ALLOW_EMPTY = bfe_slice
endif
