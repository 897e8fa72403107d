# Flat timing, clock insertion, utilization, SLVT share and IR maps, included by the Makefile

STA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STA_BUILD ?= $(STA_ROOT)/build/sta
STA_THREADS ?= 2
STA = sta -no_init -no_splash -threads $(STA_THREADS) -exit
STA_OPENROAD = openroad -no_init -no_splash -threads $(STA_THREADS) -exit

# Final netlists and parasitics of both levels
STA_SLICE_RESULTS ?= $(STA_ROOT)/build/flow/bfe_slice/results/asap7/bfe_slice/base
STA_TOP_RESULTS ?= $(STA_ROOT)/build/flow/bfe_top/results/asap7/bfe_top/base
STA_SLICE_NETLIST ?= $(STA_SLICE_RESULTS)/6_final.v
STA_SLICE_SPEF ?= $(STA_SLICE_RESULTS)/6_final.spef
STA_TOP_NETLIST ?= $(STA_TOP_RESULTS)/6_final.v
STA_TOP_SPEF ?= $(STA_TOP_RESULTS)/6_final.spef
STA_PARASITICS ?= spef
STA_CLOCKS ?= propagated
STA_INPUTS = SLICE_NETLIST=$(STA_SLICE_NETLIST) SLICE_SPEF=$(STA_SLICE_SPEF) \
  TOP_NETLIST=$(STA_TOP_NETLIST) TOP_SPEF=$(STA_TOP_SPEF) \
  PARASITICS=$(STA_PARASITICS) CLOCKS=$(STA_CLOCKS)

# Databases that utilization and SLVT share read
STA_SLICE_ODB ?= $(STA_SLICE_RESULTS)/6_final.odb
STA_TOP_ODB ?= $(STA_TOP_RESULTS)/6_final.odb

.PHONY: flat-timing clock-insertion clock-insertion-slice utilization vt-share ir-maps wells \
  check-sta-cases sta-placed

# One session for each corner and mode, because a session that loads several
# corners mixes their clock latencies. Two sessions of one thread run at once
# (about 4.6 GB each), and every run is reported even when one fails.
STA_CORNERS = slow typical fast
STA_MODES = func shift
STA_FLAT_RUNS = $(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_MODES),flat-timing-$(corner)-$(mode)))
.PHONY: $(STA_FLAT_RUNS)

flat-timing:
	$(MAKE) --no-print-directory -k -j 2 $(STA_FLAT_RUNS) STA_THREADS=1

$(STA_FLAT_RUNS): flat-timing-%:
	mkdir -p $(STA_BUILD)/flat
	$(STA_INPUTS) CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) REPORTS=$(STA_BUILD)/flat \
	  $(STA) $(STA_ROOT)/scripts/flat_timing.tcl > $(STA_BUILD)/flat/$*.log 2>&1 \
	  || { grep -E '^(Error|func|shift|Linked|Parasitics|Scan|Worst)' $(STA_BUILD)/flat/$*.log; exit 1; }
	grep -E '^(func|shift|Linked|Parasitics|Scan|Flat|Worst)' $(STA_BUILD)/flat/$*.log

# Insertion and skew at the slow corner, flat from the corner entry, and the
# slice alone against its own budget
clock-insertion:
	mkdir -p $(STA_BUILD)/clock
	$(STA_INPUTS) CLOCKS=propagated CORNER=slow MODE=func $(STA) $(STA_ROOT)/scripts/clock_insertion.tcl \
	  > $(STA_BUILD)/clock/bfe_top.log 2>&1 \
	  || { grep -vE '^(Warning|\[)' $(STA_BUILD)/clock/bfe_top.log | tail -30; exit 1; }
	grep -vE '^(Warning|\[)' $(STA_BUILD)/clock/bfe_top.log | tail -30

clock-insertion-slice:
	mkdir -p $(STA_BUILD)/clock
	$(STA_INPUTS) CLOCKS=propagated DESIGN=bfe_slice CORNER=slow MODE=func $(STA) $(STA_ROOT)/scripts/clock_insertion.tcl \
	  > $(STA_BUILD)/clock/bfe_slice.log 2>&1 \
	  || { grep -vE '^(Warning|\[)' $(STA_BUILD)/clock/bfe_slice.log | tail -12; exit 1; }
	grep -vE '^(Warning|\[)' $(STA_BUILD)/clock/bfe_slice.log | tail -12

# Utilization of each level, against the 54% that the slice outline was set
# for. The top's cells stand in its strips and channels, which route like the
# slice's free rows, so both take the same bound.
STA_MAX_FREE_PCT ?= 70
utilization:
	DATABASE=$(STA_SLICE_ODB) MAX_FREE_PCT=$(STA_MAX_FREE_PCT) TARGET_CORE_PCT=54 \
	  $(STA_OPENROAD) $(STA_ROOT)/scripts/utilization.tcl
	DATABASE=$(STA_TOP_ODB) MAX_FREE_PCT=$(STA_MAX_FREE_PCT) $(STA_OPENROAD) $(STA_ROOT)/scripts/utilization.tcl

# SLVT share of each level's own cells; at the top the slices are macros
vt-share:
	DATABASE=$(STA_SLICE_ODB) $(STA_OPENROAD) $(STA_ROOT)/scripts/check_vt_share.tcl
	DATABASE=$(STA_TOP_ODB) $(STA_OPENROAD) $(STA_ROOT)/scripts/check_vt_share.tcl

# IR maps from sign-off's ir output of each level
STA_SLICE_IR ?= $(STA_ROOT)/build/signoff/bfe_slice/ir
STA_TOP_IR ?= $(STA_ROOT)/build/signoff/bfe_top/ir
ir-maps:
	mkdir -p $(STA_BUILD)/ir
	$(PYTHON_EXE) $(STA_ROOT)/scripts/ir_map.py --level bfe_slice $(STA_SLICE_IR) $(STA_BUILD)/ir
	$(PYTHON_EXE) $(STA_ROOT)/scripts/ir_map.py --level bfe_top $(STA_TOP_IR) $(STA_BUILD)/ir

# N-wells against tap cells through the whole layout of each level, the
# slices' cells included
STA_SLICE_GDS ?= $(STA_SLICE_RESULTS)/6_final.gds
STA_TOP_GDS ?= $(STA_TOP_RESULTS)/6_final.gds
wells:
	$(PYTHON_EXE) $(STA_ROOT)/scripts/wells.py $(STA_SLICE_GDS) --top bfe_slice
	$(PYTHON_EXE) $(STA_ROOT)/scripts/wells.py $(STA_TOP_GDS) --top bfe_top

# Netlists and placement estimates of the placed databases, for trying the
# scripts before routing: make sta-placed, then make flat-timing
# STA_INPUTS_FROM=placed. Flat timing then takes ideal clocks, because the
# placed clock nets have no tree.
STA_PLACED = $(STA_BUILD)/placed
STA_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach name,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(name))) \
  $(foreach sram,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib) \
  $(STA_ROOT)/build/flow/bfe_top/views/bfe_slice_slow.lib
sta-placed:
	mkdir -p $(STA_PLACED)
	for level in slice top; do \
	  database=$(STA_ROOT)/build/flow/bfe_$$level/results/asap7/bfe_$$level/base/3_place.odb; \
	  { for liberty in $(STA_LIBERTY); do echo "read_liberty $$liberty"; done; \
	    echo "read_db $$database"; \
	    echo "source $(FLOW_HOME)/platforms/asap7/setRC.tcl"; \
	    echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(STA_PLACED)/$$level.v"; \
	    echo "estimate_parasitics -placement -spef_file $(STA_PLACED)/$$level.spef"; \
	  } | $(STA_OPENROAD) > $(STA_PLACED)/$$level.log 2>&1 || exit 1; \
	  test -s $(STA_PLACED)/$$level.spef || { tail $(STA_PLACED)/$$level.log; exit 1; }; \
	done

ifeq ($(STA_INPUTS_FROM),placed)
STA_SLICE_NETLIST = $(STA_PLACED)/slice.v
STA_SLICE_SPEF = $(STA_PLACED)/slice.spef
STA_TOP_NETLIST = $(STA_PLACED)/top.v
STA_TOP_SPEF = $(STA_PLACED)/top.spef
STA_SLICE_ODB = $(STA_SLICE_RESULTS)/3_place.odb
STA_TOP_ODB = $(STA_TOP_RESULTS)/3_place.odb
STA_CLOCKS = ideal
endif

# Each own check must reject each damaged input in tests/cases for its
# expected reason. The timing cases run one corner and mode, and the clock
# cases run on the slice alone, which is measured the same way in a minute.
STA_CASE_RUNS = $(STA_BUILD)/cases
check-sta-cases:
	mkdir -p $(STA_CASE_RUNS)
	for case in tests/cases/flat_*.tcl tests/cases/clock_*.tcl tests/cases/util_*.tcl tests/cases/ir_*.py tests/cases/wells_*.py; do \
	  log=$(STA_CASE_RUNS)/$$(basename $$case).log; \
	  case $$case in \
	    */flat_*) $(STA_INPUTS) CORNER=slow MODE=func REPORTS=$(STA_CASE_RUNS) DAMAGE=$$case \
	                $(STA) scripts/flat_timing.tcl > $$log 2>&1 ;; \
	    */clock_*) $(STA_INPUTS) CLOCKS=propagated DESIGN=bfe_slice CORNER=slow MODE=func DAMAGE=$$case \
	                 $(STA) scripts/clock_insertion.tcl > $$log 2>&1 ;; \
	    */util_*) DATABASE=$(STA_SLICE_ODB) DAMAGE=$$case \
	                $(STA_OPENROAD) scripts/utilization.tcl > $$log 2>&1 ;; \
	    */ir_*) DAMAGE=$$case $(PYTHON_EXE) scripts/ir_map.py --level bfe_slice \
	              $(STA_SLICE_IR) $(STA_CASE_RUNS)/ir > $$log 2>&1 ;; \
	    */wells_*) DAMAGE=$$case $(PYTHON_EXE) scripts/wells.py $(STA_SLICE_GDS) --top bfe_slice > $$log 2>&1 ;; \
	  esac \
	    && { echo "$$case: not detected"; exit 1; }; \
	  grep -qF "$$(sed -n 's/^# Expect: //p' $$case)" $$log \
	    || { echo "$$case: failed for another reason"; tail -5 $$log; exit 1; }; \
	  echo "$$case: detected"; \
	done
