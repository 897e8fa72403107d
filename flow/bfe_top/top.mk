# Make targets of bfe_top, included by the project's Makefile

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/flow/bfe_top
TOP_VIEWS := $(TOP_BUILD)/views
TOP_RESULTS := $(TOP_BUILD)/results/asap7/bfe_top/base
TOP_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# Slice database, placed if the slice flow got that far
TOP_SLICE_RESULTS ?= $(TOP_ROOT)/build/flow/bfe_slice/results/asap7/bfe_slice/base
TOP_SLICE_ODB ?= $(firstword $(wildcard $(TOP_SLICE_RESULTS)/3_place.odb $(TOP_SLICE_RESULTS)/2_floorplan.odb))
TOP_SLICE_SDC ?= $(TOP_ROOT)/constraints/bfe_slice_func.sdc

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/bfe_top/config.mk \
  WORK_HOME=$(TOP_BUILD) \
  SLICE_VIEWS=$(TOP_VIEWS) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-final top-bumps top-picture

# Slice views, one corner per session
# The views are rewritten only on request, so that the top never starts the
# slice flow. Run top-views again after the slice database changes.
top-views:
	@test -n "$(TOP_SLICE_ODB)" || { echo "No slice database in $(TOP_SLICE_RESULTS)"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	for corner in slow typical fast; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner VIEWS_DIR=$(TOP_VIEWS) \
	  SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SDC=$(TOP_SLICE_SDC) \
	  openroad -no_init -no_splash -threads 4 -exit $(TOP_ROOT)/flow/bfe_top/slice_views.tcl \
	    > $(TOP_VIEWS)/$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done

$(TOP_VIEWS)/bfe_slice.lef:
	$(MAKE) --no-print-directory top-views

top-synth: $(TOP_VIEWS)/bfe_slice.lef
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

# Bump feed points for sign-off, from the top's power grid
top-bumps:
	DATABASE=$(TOP_RESULTS)/2_floorplan.odb OUTPUT=$(TOP_ROOT)/signoff/bfe_top.bumps.toml \
	  openroad -no_init -no_splash -exit $(TOP_ROOT)/scripts/bump_sources.tcl

# Picture of the placed top
top-picture:
	mkdir -p $(TOP_ROOT)/runs
	DATABASE=$(TOP_RESULTS)/3_place.odb BOXES=$(TOP_BUILD)/3_place.boxes \
	  openroad -no_init -no_splash -exit $(TOP_ROOT)/flow/bfe_top/picture_boxes.tcl
	$(PYTHON_EXE) $(TOP_ROOT)/flow/bfe_top/picture.py $(TOP_BUILD)/3_place.boxes $(TOP_ROOT)/runs/bfe_top_placed.png
