# Milkwort-BFE build: flow stages by level and the project's own checks

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

# Slice flow
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin. Scan flops stay usable, so that repair can size
# them once the plain flops have been swapped.
SLICE_BUILD ?= $(CURDIR)/build/flow/bfe_slice
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/bfe_slice/base
SLICE_LOGS = $(SLICE_BUILD)/logs/asap7/bfe_slice/base
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
SLICE_FLOW = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/bfe_slice/config.mk \
  WORK_HOME=$(SLICE_BUILD) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

SLICE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bfe_slice.json'))['files']))")
SLICE_SDC = constraints/bfe_slice_func.sdc constraints/bfe_slice_shift.sdc
SLICE_CONFIG = flow/bfe_slice/config.mk
SLICE_FLOORPLAN_HOOKS = flow/bfe_slice/geometry.tcl flow/bfe_slice/outline.tcl flow/bfe_slice/pins.tcl \
  flow/bfe_slice/macros.tcl flow/bfe_slice/pdn.tcl flow/common/scan_swap.tcl flow/common/check_supply.tcl
SLICE_PLACE_HOOKS = flow/common/scan_stitch.tcl

.DELETE_ON_ERROR:

.PHONY: slice-repair slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final \
  check-slice-constraints check-slice-floorplan slice-early ci-flow

# Each stage starts over when the content of its inputs or its own hooks
# changes, not their dates, because a new checkout dates every file anew. The
# stages after it follow from the dates of the databases.
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb

SLICE_STAMPS = $(SLICE_BUILD)/stamps

$(SLICE_STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ $(SLICE_RTL) $(SLICE_SDC) $(SLICE_CONFIG)

$(SLICE_STAMPS)/floorplan: FORCE
	@scripts/stamp.sh $@ $(SLICE_FLOORPLAN_HOOKS)

$(SLICE_STAMPS)/place: FORCE
	@scripts/stamp.sh $@ $(SLICE_PLACE_HOOKS)

FORCE:

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth
	$(SLICE_FLOW) clean_synth
	$(SLICE_FLOW) synth
	$(MAKE) --no-print-directory check-slice-constraints SLICE_STAGE=1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan
	$(SLICE_FLOW) clean_floorplan
	$(SLICE_FLOW) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place
	$(SLICE_FLOW) clean_place
	$(SLICE_FLOW) do-place
	$(MAKE) --no-print-directory check-slice-constraints SLICE_STAGE=3_place
	$(MAKE) --no-print-directory check-slice-floorplan

# Clock tree, routing and finishing
SLICE_BACKEND_HOOKS = flow/bfe_slice/backend.mk flow/bfe_slice/pre_cts.tcl flow/bfe_slice/post_cts.tcl \
  flow/common/scan_reorder.tcl flow/common/buffer_tree.tcl flow/common/post_cts.tcl
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds

$(SLICE_STAMPS)/backend: FORCE
	@scripts/stamp.sh $@ $(SLICE_BACKEND_HOOKS)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/backend
	$(SLICE_FLOW) clean_cts
	$(SLICE_FLOW) do-cts

$(SLICE_STAMPS)/route: FORCE
	@scripts/stamp.sh $@ flow/bfe_slice/pre_global_route.tcl

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route
	$(SLICE_FLOW) clean_route
	$(SLICE_FLOW) do-5_1_grt

# Detailed routing stops after five rounds. Run slice-4 took 103 minutes for
# the first four on 12 threads (31,646 violations down to 213), and the
# routed database is written only at the end. What is left goes to the repair
# of the routed database.
SLICE_ROUTE_ROUNDS ?= 4
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_FLOW) DETAILED_ROUTE_END_ITERATION=$(SLICE_ROUTE_ROUNDS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair of the routed database, then the flow's final report and GDS, which
# read its 6_1_fill.odb. Every signal net of the slice is routed again from
# the repaired guides. On slice-5 the global routes' parasitics read setup
# 131 ps and hold 14 ps milder than the extracted wires, hence the margins.
# Run slice-6 took setup from -291.6 to -66.0 ps and hold from -54.5 ps to
# met, and left 11 router violations. SLICE_ROUTED_REPAIR=0 skips the
# repair. The top's own repair (ROUTED_REPAIR, flow/bfe_top/top.mk) stays off.
SLICE_ROUTED_REPAIR ?= 1
SLICE_REPAIR_SETTINGS = DETAILED_ROUTE_END_ITERATION=6 ROUTED_REPAIR_REROUTE=all ROUTED_REPAIR_SETUP_MARGIN=50 ROUTED_REPAIR_HOLD_MARGIN=20 \
  ROUTED_REPAIR_EDITS=$(CURDIR)/flow/bfe_slice/repair_edits.tcl
$(SLICE_STAMPS)/repair: FORCE
	@scripts/stamp.sh $@ flow/common/repair_routed.tcl flow/bfe_slice/repair_edits.tcl flow/bfe_slice/edits.tcl

# The repair comes in two sessions: the first writes the repaired database
# with its guides (5_4_repair.odb, make slice-repair), the second routes it.
# The route takes 28 GB on the slice, so it can wait for memory.
slice-repair: $(SLICE_RESULTS)/5_4_repair.odb
$(SLICE_RESULTS)/5_4_repair.odb: $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/repair
	$(SLICE_FLOW) $(SLICE_REPAIR_SETTINGS) ROUTED_REPAIR_PART=repair run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/repair_routed.tcl RUN_LOG_NAME_STEM=5_4_repair

SLICE_FINAL_INPUTS = $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/repair
ifeq ($(SLICE_ROUTED_REPAIR),1)
SLICE_FINAL_INPUTS += $(SLICE_RESULTS)/5_4_repair.odb
endif
$(SLICE_RESULTS)/6_1_fill.odb: $(SLICE_FINAL_INPUTS)
	$(SLICE_FLOW) clean_finish
ifeq ($(SLICE_ROUTED_REPAIR),1)
	$(SLICE_FLOW) $(SLICE_REPAIR_SETTINGS) ROUTED_REPAIR_PART=route run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/repair_routed.tcl RUN_LOG_NAME_STEM=5_4_repair_route
else
	$(SLICE_FLOW) do-6_1_fill do-6_1_fill.sdc
endif
	cp $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_ROUTED)
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_RESULTS)/5_5_routed.sdc

# ECO on the routed database, which rewrites 6_1_fill.odb. It always starts
# from the route's own result, kept as 5_5_routed.odb. A folder routed before
# the ECO existed holds that result only as 6_1_fill.odb, which is taken over.
# Its detailed route goes over the whole slice however few nets changed. It
# passed 25 GB in the first fifth of its first pass on 6 threads and held 9 GB
# before that pass on 2, so it runs in a session of its own. A route that
# stops on a pin without access (DRT-1231) is run again with every signal
# net's wires removed, and stops after six rounds, as the repair's does.
SLICE_ROUTED = $(SLICE_RESULTS)/5_5_routed.odb
SLICE_ECO = $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/bfe_slice/eco.tcl
slice-eco: $(SLICE_LOGS)/5_5_eco.log

$(SLICE_STAMPS)/eco: FORCE
	@scripts/stamp.sh $@ flow/bfe_slice/eco.tcl flow/bfe_slice/edits.tcl flow/common/eco_procs.tcl

$(SLICE_LOGS)/5_5_eco.log: $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_STAMPS)/eco
	test -f $(SLICE_ROUTED) || { cp $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_ROUTED) && \
	  cp $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_RESULTS)/5_5_routed.sdc; }
	$(SLICE_ECO) ECO_PART=extract RUN_LOG_NAME_STEM=5_5_eco_extract
	$(SLICE_ECO) ECO_PART=edit RUN_LOG_NAME_STEM=5_5_eco_edit
	rm -f $(SLICE_RESULTS)/5_5_eco_no_access.txt
	for attempt in 1 2 3 4 5 6; do \
	  $(SLICE_ECO) ECO_PART=route RUN_LOG_NAME_STEM=5_5_eco_route DETAILED_ROUTE_END_ITERATION=6 && break; \
	  test $$attempt -lt 6 && grep -q FLW-0988 $(SLICE_LOGS)/5_5_eco_route.log || exit 1; \
	  cp $(SLICE_LOGS)/5_5_eco_route.log $(SLICE_LOGS)/5_5_eco_route_$$attempt.log; \
	done
	$(SLICE_ECO) ECO_PART=report RUN_LOG_NAME_STEM=5_5_eco
	touch $@

# The ECO stage is on by default (SLICE_ECO_STAGE=0 turns it off): on run
# slice-9's routed database (run slice-9e, runs/bfe_slice_route.rst) it took
# extracted setup from -167.1 to -110.2 ps and hold from -17.3 to -0.9 ps, and
# its route of every net left 87 violations against 212. Once it has run, the
# folder's 6_1_fill.odb is the ECO's; 5_5_routed.odb keeps the route's own.
SLICE_ECO_STAGE ?= 1
ifeq ($(SLICE_ECO_STAGE),1)
SLICE_REPORT_INPUT = $(SLICE_LOGS)/5_5_eco.log
else
SLICE_REPORT_INPUT = $(SLICE_RESULTS)/6_1_fill.odb
endif
$(SLICE_RESULTS)/6_final.gds: $(SLICE_REPORT_INPUT)
	$(SLICE_FLOW) do-6_final.sdc do-6_report
	$(SLICE_FLOW) do-gds

# Constraints in both modes: every object named exists and no endpoint is unconstrained
SLICE_STAGE ?= 3_place
check-slice-constraints:
	for mode in func shift; do \
	  DATABASE=$(SLICE_RESULTS)/$(SLICE_STAGE).odb SDC=constraints/bfe_slice_$$mode.sdc \
	  FREE_PORTS="$$([ $$mode = shift ] && echo scan_en)" \
	  LIBERTY="$$($(SLICE_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  $(OPENROAD) scripts/check_constraints.tcl || exit 1; \
	done

# Database that the layout checks read
SLICE_CHECKED ?= $(SLICE_RESULTS)/3_place.odb

# Global placement alone, to judge a change early
slice-gp: $(SLICE_RESULTS)/3_3_place_gp.odb

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place
	$(SLICE_FLOW) clean_place
	$(SLICE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory check-slice-constraints SLICE_STAGE=3_3_place_gp

# Floorplan and scan rules
check-slice-floorplan: $(SLICE_CHECKED)
	DATABASE=$(SLICE_CHECKED) CONFIG=$(SLICE_CONFIG) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# SLVT share of the cells
check-slice-vt: $(SLICE_CHECKED)
	DATABASE=$(SLICE_CHECKED) $(OPENROAD) scripts/check_vt_share.tcl

# Each own check must reject each damaged copy in tests/cases.
check-cases: $(SLICE_CHECKED)
	for case in tests/cases/floorplan_*.tcl tests/cases/vt_*.tcl; do \
	  case $$case in */vt_*) script=scripts/check_vt_share.tcl ;; *) script=scripts/check_floorplan.tcl ;; esac; \
	  log=$(SLICE_BUILD)/$$(basename $$case .tcl).log; \
	  DATABASE=$(SLICE_CHECKED) CONFIG=$(SLICE_CONFIG) DAMAGE=$$case \
	    $(OPENROAD) $$script > $$log 2>&1 \
	    && { echo "$$case: not detected"; exit 1; }; \
	  grep -qF "$$(sed -n 's/^# Expect: //p' $$case)" $$log \
	    || { echo "$$case: failed for another reason"; tail -5 $$log; exit 1; }; \
	  echo "$$case: detected"; \
	done

# Sign-off's early checks on the placed slice
slice-early: $(SLICE_CHECKED) power-libs
	signoff run signoff/bfe_slice.toml --early $(SLICE_CHECKED) --out build/signoff/bfe_slice.early

# The CI flow: the slice through global and detailed placement, then its
# checks. Global placement alone leaves cells inside the macro halos, which
# only legalization clears, so the keep-out rule is judged after it.
ci-flow:
	$(MAKE) --no-print-directory slice-place
	$(MAKE) --no-print-directory check-slice-vt check-cases slice-early

# SRAM Liberty for sign-off, without internal power (signoff/bfe_*.toml)
POWER_LIBS = build/power_libs
power-libs: $(POWER_LIBS)/fakeram_256x128.lib

$(POWER_LIBS)/fakeram_256x128.lib: scripts/macro_power_libs.py
	python3 scripts/macro_power_libs.py --platform $(FLOW_HOME)/platforms/asap7 --out $(POWER_LIBS)

# Function at both levels: lock, design, bench, coverage and mutants
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
ci-function-slice: power-libs
	signoff run signoff/bfe_slice.toml --only $(SIGNOFF_FUNCTION) -j 3 --out build/signoff/ci_bfe_slice

ci-function-top: power-libs
	signoff run signoff/bfe_top.toml --only $(SIGNOFF_FUNCTION) -j 4 --out build/signoff/ci_bfe_top

# The top in CI: views of the slice's floorplan (its outline, pins and
# netlist, which synthesis and placement read), the top's synthesis held to
# its constraints, and the top through detailed placement, so that a
# placement hook that leaves a cell with no legal place fails here and not
# hours into the full flow
CI_TOP_BUILD = $(CURDIR)/build/flow/bfe_top_ci
CI_TOP = TOP_BUILD=$(CI_TOP_BUILD) TOP_SLICE_ODB=$(SLICE_RESULTS)/2_floorplan.odb TOP_SLICE_GDS= TOP_THREADS=4
ci-early-top: $(SLICE_RESULTS)/2_floorplan.odb power-libs
	$(MAKE) --no-print-directory top-views $(CI_TOP)
	$(MAKE) --no-print-directory top-synth $(CI_TOP)
	signoff run signoff/bfe_top.toml --early $(CI_TOP_BUILD)/results/asap7/bfe_top/base/1_2_yosys.v \
	  --out build/signoff/bfe_top.early
	$(MAKE) --no-print-directory top-place $(CI_TOP)

# The test command
# The slice's floorplan comes first, because both layout branches read it.
.PHONY: slice-gp check-slice-vt check-cases ci ci-layout ci-function-slice ci-function-top ci-early-top power-libs FORCE
ci:
	$(MAKE) --no-print-directory -j 3 ci-function-slice ci-function-top ci-layout

ci-layout:
	$(MAKE) --no-print-directory slice-floorplan NUM_CORES=6
	$(MAKE) --no-print-directory -j 2 ci-flow ci-early-top NUM_CORES=6

include flow/bfe_top/top.mk
include scripts/sta.mk

# Sign-off of both levels
# Every level is rebuilt to GDS where its inputs changed, then the command and
# the project's own checks run on the routed design. Each step runs even when
# an earlier one failed, so that one run shows every miss, and the target
# fails at the end if any did. A level that does not build leaves the steps
# that read it unrun, so that no database of an earlier run is signed off, and
# a slice that does not build leaves the top unbuilt, since the top's views
# come from it. The reset simulation reads the RTL alone and always runs.
SLICE_FINAL = $(SLICE_RESULTS)/6_final.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.odb
SIGNOFF_RTL_STEPS = reset-sim
SIGNOFF_SLICE_STEPS = signoff-slice scan-shift-slice clock-insertion-slice
SIGNOFF_TOP_STEPS = signoff-top scan-shift-top flat-timing clock-insertion utilization vt-share ir-maps wells

.PHONY: signoff signoff-build signoff-build-slice signoff-build-top signoff-slice signoff-top handoff
signoff:
	@failed=""; steps="$(SIGNOFF_RTL_STEPS) $(SIGNOFF_SLICE_STEPS) $(SIGNOFF_TOP_STEPS)"; \
	if ! $(MAKE) --no-print-directory signoff-build-slice; then \
	  failed=" signoff-build-slice"; steps="$(SIGNOFF_RTL_STEPS)"; \
	  echo "Not run, since the slice did not build: signoff-build-top $(SIGNOFF_SLICE_STEPS) $(SIGNOFF_TOP_STEPS)"; \
	elif ! $(MAKE) --no-print-directory signoff-build-top; then \
	  failed=" signoff-build-top"; steps="$(SIGNOFF_RTL_STEPS) $(SIGNOFF_SLICE_STEPS)"; \
	  echo "Not run, since the top did not build: $(SIGNOFF_TOP_STEPS)"; \
	fi; \
	for step in $$steps; do \
	  $(MAKE) --no-print-directory $$step SCAN_SLICE_DATABASE=$(SLICE_FINAL) SCAN_TOP_DATABASE=$(TOP_FINAL) \
	    || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "Sign-off steps that failed:$$failed"; exit 1; fi; \
	echo "Every sign-off step passed."

signoff-build: signoff-build-slice
	$(MAKE) --no-print-directory signoff-build-top

signoff-build-slice:
	$(MAKE) --no-print-directory slice-final

signoff-build-top:
	$(MAKE) --no-print-directory top-views
	$(MAKE) --no-print-directory top-final

signoff-slice: power-libs
	signoff run signoff/bfe_slice.toml -j 4 --out build/signoff/bfe_slice

signoff-top: power-libs
	signoff run signoff/bfe_top.toml -j 4 --out build/signoff/bfe_top
include scripts/sim.mk

# Hand-off views of both levels: GDS, LEF, Liberty, netlist and SPEF, and an
# SDC for each mode and sign-off corner
HANDOFF ?= build/handoff
HANDOFF_LEVELS = bfe_slice bfe_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff
HANDOFF_THREADS ?= 1
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Liberty of each corner
# The cell libraries are the files that the flow reads. The SRAM views are
# typical only and serve every corner. At the top the slice is its Liberty
# view of the same corner.
HANDOFF_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_TAG_ss = SS
HANDOFF_TAG_tt = TT
HANDOFF_TAG_ff = FF
HANDOFF_VIEW_ss = slow
HANDOFF_VIEW_tt = typical
HANDOFF_VIEW_ff = fast
handoff_cell_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(HANDOFF_LIBERTY)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
HANDOFF_SRAM_LIBS = $(foreach sram,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(HANDOFF_LIBERTY)/$(sram).lib)
handoff_libs_bfe_slice = $(call handoff_cell_libs,$(HANDOFF_TAG_$(1))) $(HANDOFF_SRAM_LIBS)
handoff_libs_bfe_top = $(call handoff_cell_libs,$(HANDOFF_TAG_$(1))) $(2)/bfe_slice_$(HANDOFF_VIEW_$(1)).lib

# One SDC a session, named LEVEL_MODE_CORNER.sdc, two sessions at a time
HANDOFF_DATABASE_bfe_slice = $(SLICE_RESULTS)/6_final
HANDOFF_DATABASE_bfe_top = $(TOP_RESULTS)/6_final
HANDOFF_SDC_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(level)-$(mode)-$(corner))))
handoff_level = $(word 1,$(subst -, ,$*))
handoff_mode = $(word 2,$(subst -, ,$*))
handoff_corner = $(word 3,$(subst -, ,$*))
.PHONY: $(HANDOFF_SDC_RUNS)

handoff:
	mkdir -p $(HANDOFF)/bfe_slice $(HANDOFF)/bfe_top
	rm -f $(HANDOFF)/bfe_slice/*.sdc $(HANDOFF)/bfe_top/*.sdc
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/bfe_slice/
	cp $(TOP_VIEWS)/bfe_slice.lef $(TOP_VIEWS)/bfe_slice_*.lib $(HANDOFF)/bfe_slice/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(HANDOFF)/bfe_top/
	for corner in slow typical fast; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner VIEWS_DIR=$(HANDOFF)/bfe_top \
	  SLICE_LIB=$(TOP_VIEWS)/bfe_slice_$$corner.lib TOP_ODB=$(TOP_RESULTS)/6_final.odb \
	  TOP_SPEF=$(TOP_RESULTS)/6_final.spef TOP_SDC=constraints/bfe_top_func.sdc \
	  $(OPENROAD) scripts/top_views.tcl > $(HANDOFF)/bfe_top/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/bfe_top/views_$$corner.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j 2 $(HANDOFF_SDC_RUNS)
	$(MAKE) --no-print-directory check-handoff

$(HANDOFF_SDC_RUNS): handoff-sdc-%:
	LIBERTY="$(call handoff_libs_$(handoff_level),$(handoff_corner),$(TOP_VIEWS))" \
	  DATABASE=$(HANDOFF_DATABASE_$(handoff_level)).odb SPEF=$(HANDOFF_DATABASE_$(handoff_level)).spef \
	  SDC=constraints/$(handoff_level)_$(handoff_mode).sdc CLOCKS=propagated \
	  OUTPUT=$(HANDOFF)/$(handoff_level)/$(subst -,_,$*).sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF)/$(handoff_level)/sdc_$(handoff_mode)_$(handoff_corner).log 2>&1 \
	    || { tail -20 $(HANDOFF)/$(handoff_level)/sdc_$(handoff_mode)_$(handoff_corner).log; exit 1; }

# The hand-off must hold exactly one SDC for each level, mode and corner. Each
# must read in plain OpenSTA with its level's netlist and that corner's
# Liberty alone and give every port but the clocks a delay. Each damaged file
# list or SDC in tests/cases must fail its check, the SDCs on the slice's
# netlist at SS. The top's raw resets carry only a set_max_delay in func, so
# they need no delay there.
HANDOFF_CHECKS = build/handoff_checks
HANDOFF_SLICE_NETLIST ?= $(HANDOFF)/bfe_slice/6_final.v
HANDOFF_TOP_NETLIST ?= $(HANDOFF)/bfe_top/6_final.v
HANDOFF_NETLIST_bfe_slice = $(HANDOFF_SLICE_NETLIST)
HANDOFF_NETLIST_bfe_top = $(HANDOFF_TOP_NETLIST)
HANDOFF_FILES_CHECK = LEVELS="$(HANDOFF_LEVELS)" MODES="$(HANDOFF_MODES)" CORNERS="$(HANDOFF_CORNERS)" \
  tclsh scripts/check_handoff_files.tcl
HANDOFF_CHECK_RUNS = $(patsubst handoff-sdc-%,check-handoff-%,$(HANDOFF_SDC_RUNS))
.PHONY: check-handoff $(HANDOFF_CHECK_RUNS)

check-handoff:
	mkdir -p $(HANDOFF_CHECKS)
	FILES="$$(cd $(HANDOFF) && ls */*.sdc)" $(HANDOFF_FILES_CHECK)
	$(MAKE) --no-print-directory -j 2 $(HANDOFF_CHECK_RUNS) STA_THREADS=1
	tail -qn1 $(foreach run,$(HANDOFF_SDC_RUNS),$(HANDOFF_CHECKS)/$(subst -,_,$(run:handoff-sdc-%=%)).log)
	for case in tests/cases/handoff_files_*.txt; do \
	  log=$(HANDOFF_CHECKS)/$$(basename $$case .txt).log; \
	  FILES="$$(grep -v '^#' $$case)" $(HANDOFF_FILES_CHECK) > $$log 2>&1 \
	    && { echo "$$case: not detected"; exit 1; }; \
	  grep -qF "$$(sed -n 's/^# Expect: //p' $$case)" $$log \
	    || { echo "$$case: failed for another reason"; tail -5 $$log; exit 1; }; \
	  echo "$$case: detected"; \
	done
	for case in tests/cases/handoff_*.sdc; do \
	  log=$(HANDOFF_CHECKS)/$$(basename $$case .sdc).log; \
	  LIBERTY="$(call handoff_libs_bfe_slice,ss)" NETLIST=$(HANDOFF_NETLIST_bfe_slice) DESIGN=bfe_slice SDC=$$case \
	  $(STA) scripts/check_handoff_sdc.tcl > $$log 2>&1 \
	    && { echo "$$case: not detected"; exit 1; }; \
	  grep -qF "$$(sed -n 's/^# Expect: //p' $$case)" $$log \
	    || { echo "$$case: failed for another reason"; tail -5 $$log; exit 1; }; \
	  echo "$$case: detected"; \
	done

$(HANDOFF_CHECK_RUNS): check-handoff-%:
	LIBERTY="$(call handoff_libs_$(handoff_level),$(handoff_corner),$(HANDOFF)/bfe_slice)" \
	  NETLIST=$(HANDOFF_NETLIST_$(handoff_level)) DESIGN=$(handoff_level) \
	  SDC=$(HANDOFF)/$(handoff_level)/$(subst -,_,$*).sdc \
	  UNDELAYED_PORTS="$(if $(filter bfe_top-func,$(handoff_level)-$(handoff_mode)),rst_n axil_rst_n)" \
	  $(STA) scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECKS)/$(subst -,_,$*).log 2>&1 \
	    || { tail -3 $(HANDOFF_CHECKS)/$(subst -,_,$*).log; exit 1; }
