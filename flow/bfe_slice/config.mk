# bfe_slice, hardened partition (ORFS, asap7)

export DESIGN_NAME  = bfe_slice
export PLATFORM     = asap7
export SLICE_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_HOME := $(abspath $(SLICE_FLOW)/../..)
export COMMON_FLOW  = $(PROJECT_HOME)/flow/common

# Sources and constraints
SLICE_RTL_FILES           ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_HOME)/designs/bfe_slice.json'))['files']))")
export VERILOG_FILES      ?= $(addprefix $(PROJECT_HOME)/,$(SLICE_RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_HOME)/constraints/bfe_slice_func.sdc
export SHIFT_SDC_FILE     = $(PROJECT_HOME)/constraints/bfe_slice_shift.sdc

# SDC_FILE is gone by the clock tree step, so the hooks read this one.
export SLICE_SDC_FILE = $(SDC_FILE)

# Macros
# The SRAMs have a typical view only, which serves both corners.
SRAM_NAMES = fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Synthesis
# LVT comes first, so flip-flops and clock buffers are LVT. ABC then picks
# RVT or SLVT per gate. SLVT must stay at or below 25% of the cells.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# Timing corners
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT   = 100

# Floorplan
# The outline follows from the synthesized netlist (flow/bfe_slice/outline.tcl).
export PLACE_SITE         = asap7sc7p5t
export PRE_FLOORPLAN_TCL  = $(SLICE_FLOW)/outline.tcl
export FOOTPRINT_TCL      = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# Macro placement
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Power grid
export PDN_TCL      = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/check_supply.tcl

# Placement
# Cells sit at about 40% of the free core. An add-on of 0.20 packed the units
# so tightly that detailed routing left 39,000 violations on M2 and M3, with
# the northwest of the core empty, so the add-on is 0.10.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL  = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS            = 8


# Clock tree, routing and finishing
include $(SLICE_FLOW)/backend.mk
