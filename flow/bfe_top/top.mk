# Make targets of bfe_top, included by the project's Makefile

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/flow/bfe_top
TOP_VIEWS := $(TOP_BUILD)/views
TOP_RESULTS := $(TOP_BUILD)/results/asap7/bfe_top/base
TOP_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# Slice database, the latest that the slice flow wrote
TOP_SLICE_RESULTS ?= $(TOP_ROOT)/build/flow/bfe_slice/results/asap7/bfe_slice/base
TOP_SLICE_ODB ?= $(firstword $(wildcard $(addprefix $(TOP_SLICE_RESULTS)/,6_final.odb 4_cts.odb 3_place.odb 2_floorplan.odb)))
TOP_SLICE_SDC ?= $(TOP_ROOT)/constraints/bfe_slice_func.sdc

# Routed slice whose GDS the top's GDS takes in. Leave it empty to rehearse
# the top with the slices as empty cells.
TOP_SLICE_GDS ?= $(TOP_SLICE_RESULTS)/6_final.gds

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/bfe_top/config.mk \
  WORK_HOME=$(TOP_BUILD) \
  SLICE_VIEWS=$(TOP_VIEWS) \
  NUM_CORES=$(TOP_THREADS) \
  TOP_SLICE_GDS=$(TOP_SLICE_GDS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_SCRIPTS := $(TOP_ROOT)/flow/bfe_top
TOP_STAMPS := $(TOP_BUILD)/stamps

.PHONY: top-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-bumps top-picture top-picture-routed

# Slice views, one corner per session
# The views are rewritten only on request, so that the top never starts the
# slice flow. Run top-views again after the slice database changes.
top-views:
	@test -n "$(TOP_SLICE_ODB)" || { echo "No slice database in $(TOP_SLICE_RESULTS)"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	for corner in slow typical fast; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner VIEWS_DIR=$(TOP_VIEWS) \
	  SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SDC=$(TOP_SLICE_SDC) \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_SCRIPTS)/slice_views.tcl \
	    > $(TOP_VIEWS)/$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done

$(TOP_VIEWS)/bfe_slice.lef:
	$(MAKE) --no-print-directory top-views

# Stages
# Each stage starts over when the content of its own inputs and hooks changes,
# and the stages after it follow from the dates of the databases. Inputs are
# named from the checkout's root, so that a checkout elsewhere keeps the
# stamps. The slice views lie in the work folder, so another work folder
# (TOP_BUILD) names them otherwise, and every stage there starts over from
# synthesis, even in a copy of this one. A change in config.mk is not followed:
# clean the stages it touches by hand.
TOP_RTL_PATHS = $(foreach module,bfe_reset_sync bfe_clock_gate bfe_axil_slave bfe_cfg_bridge bfe_copy_retime bfe_counters bfe_top,$(TOP_ROOT)/rtl/$(module).sv)
TOP_SYNTH_INPUTS = $(TOP_RTL_PATHS) $(TOP_ROOT)/constraints/bfe_top_func.sdc $(TOP_ROOT)/constraints/bfe_top_flow.sdc \
  $(TOP_VIEWS)/bfe_slice.lef $(TOP_VIEWS)/bfe_slice_slow.lib $(TOP_VIEWS)/bfe_slice_fast.lib
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_SCRIPTS)/,outline.tcl floorplan.tcl margin.tcl pdn.tcl post_pdn.tcl bump_pads.tcl pins.tcl) \
  $(TOP_ROOT)/flow/common/scan_swap.tcl
TOP_PLACE_INPUTS = $(addprefix $(TOP_SCRIPTS)/,layer_rc.tcl pre_global_place.tcl scan_stitch.tcl pre_resize.tcl trunk.tcl pre_detail_place.tcl corridors.tcl)
TOP_CTS_INPUTS = $(addprefix $(TOP_SCRIPTS)/,clock_tree.tcl trunk.tcl post_cts.tcl corridors.tcl scan_reorder.tcl) \
  $(TOP_ROOT)/flow/common/scan_reorder.tcl $(wildcard $(TOP_VIEWS)/bfe_slice_slow.latency)
TOP_GRT_INPUTS = $(addprefix $(TOP_SCRIPTS)/,pre_global_route.tcl post_global_route.tcl sideways.tcl corridors.tcl)
TOP_FINAL_INPUTS = $(addprefix $(TOP_SCRIPTS)/,pre_final_report.tcl net_names.tcl final_metal.tcl) $(TOP_ROOT)/flow/common/repair_routed.tcl \
  $(wildcard $(TOP_SLICE_GDS))

$(TOP_STAMPS)/%: FORCE
	@cd $(TOP_ROOT) && scripts/stamp.sh $@ $(patsubst $(TOP_ROOT)/%,%,$(TOP_$(shell echo $* | tr a-z A-Z)_INPUTS))

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan
	$(TOP_FLOW) clean_floorplan
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) do-cts

# Global route alone, to judge congestion and timing ahead of detailed routing
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt
	$(TOP_FLOW) clean_route
	$(TOP_FLOW) do-5_1_grt

# Detailed routing stops after six rounds, and what is left goes to the
# repair of the routed database.
TOP_ROUTE_ROUNDS ?= 5
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ROUNDS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database (flow/bfe_top/eco.tcl): slew, setup and hold
# repaired on the extracted wires, in four sessions. The route takes a whole
# route's time and 24 to 29 GB however few nets changed, and its first
# attempt on run top-26e stopped on a pin without access (DRT-1231), so every
# signal net is routed again from its guides (ECO_REROUTE_ALL), alone on the
# machine. The stage writes 6_1_fill.odb, which the final
# report and GDS steps read. TOP_ECO_STAGE = 1 turns it on.
TOP_ECO_STAGE ?= 0
TOP_LOGS := $(TOP_BUILD)/logs/asap7/bfe_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/bfe_top/base
TOP_ECO = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco.tcl
TOP_ECO_INPUTS = $(addprefix $(TOP_SCRIPTS)/,eco.tcl net_names.tcl pre_global_route.tcl sideways.tcl corridors.tcl layer_rc.tcl) \
  $(TOP_ROOT)/flow/bfe_slice/edits.tcl $(TOP_ROOT)/flow/common/eco_procs.tcl
.PHONY: top-eco
top-eco: $(TOP_LOGS)/5_5_eco.log

# The second of TOP_ECO_ROUNDS rounds starts from the first one's routed
# database and its router report; each round's logs keep its number.
TOP_ECO_ROUNDS ?= 2
$(TOP_LOGS)/5_5_eco.log: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/eco
	input=5_route.odb; report=5_route_drc.rpt; \
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  settings="ECO_INPUT=$$input ECO_DRC_REPORT=$$report"; \
	  $(TOP_ECO) $$settings ECO_PART=extract RUN_LOG_NAME_STEM=5_5_eco_extract_$$round || exit 1; \
	  $(TOP_ECO) $$settings ECO_PART=edit RUN_LOG_NAME_STEM=5_5_eco_edit_$$round || exit 1; \
	  rm -f $(TOP_RESULTS)/5_5_eco_no_access.txt; \
	  for attempt in 1 2 3; do \
	    $(TOP_ECO) ECO_PART=route ECO_REROUTE_ALL=1 RUN_LOG_NAME_STEM=5_5_eco_route_$$round DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ROUNDS) && break; \
	    test $$attempt -lt 3 && grep -q FLW-0988 $(TOP_LOGS)/5_5_eco_route_$$round.log || exit 1; \
	    cp $(TOP_LOGS)/5_5_eco_route_$$round.log $(TOP_LOGS)/5_5_eco_route_$${round}_$$attempt.log; \
	  done; \
	  cp $(TOP_REPORTS)/5_5_eco_drc.rpt $(TOP_REPORTS)/5_5_eco_drc_$$round.rpt; \
	  $(TOP_ECO) ECO_PART=report RUN_LOG_NAME_STEM=5_5_eco_report_$$round || exit 1; \
	  input=6_1_fill.odb; report=5_5_eco_drc_$$round.rpt; \
	done
	touch $@

ifeq ($(TOP_ECO_STAGE),1)
# Final report and GDS of the ECO's database
$(TOP_RESULTS)/6_final.gds: $(TOP_LOGS)/5_5_eco.log $(TOP_STAMPS)/final
	$(TOP_FLOW) do-6_final.sdc do-6_report
	$(TOP_FLOW) do-gds
else
# Repair of the routed database (ROUTED_REPAIR = 1, off by default), final
# report and the GDS with the slices' own merged in
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final
	$(TOP_FLOW) clean_finish
ifeq ($(ROUTED_REPAIR),1)
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/repair_routed.tcl RUN_LOG_NAME_STEM=5_4_repair
	$(TOP_FLOW) do-6_final.sdc do-6_report
else
	$(TOP_FLOW) do-finish
endif
	$(TOP_FLOW) do-gds
endif

# Bump feed points for sign-off, from the pads of the top's power grid
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	DATABASE=$(TOP_RESULTS)/2_floorplan.odb OUTPUT=$(TOP_ROOT)/signoff/bfe_top.bumps.toml \
	  openroad -no_init -no_splash -exit $(TOP_ROOT)/scripts/bump_sources.tcl

# Picture of the routed top with the detailed router's violations
top-picture-routed:
	mkdir -p $(TOP_ROOT)/runs
	DATABASE=$(TOP_RESULTS)/5_route.odb BOXES=$(TOP_BUILD)/5_route.boxes \
	  openroad -no_init -no_splash -exit $(TOP_ROOT)/flow/bfe_top/picture_boxes.tcl
	$(PYTHON_EXE) $(TOP_ROOT)/flow/bfe_top/picture.py $(TOP_BUILD)/5_route.boxes $(TOP_ROOT)/runs/bfe_top_routed.png \
	  $(TOP_BUILD)/reports/asap7/bfe_top/base/5_route_drc.rpt

# Picture of the placed top
top-picture:
	mkdir -p $(TOP_ROOT)/runs
	DATABASE=$(TOP_RESULTS)/3_place.odb BOXES=$(TOP_BUILD)/3_place.boxes \
	  openroad -no_init -no_splash -exit $(TOP_ROOT)/flow/bfe_top/picture_boxes.tcl
	$(PYTHON_EXE) $(TOP_ROOT)/flow/bfe_top/picture.py $(TOP_BUILD)/3_place.boxes $(TOP_ROOT)/runs/bfe_top_placed.png
