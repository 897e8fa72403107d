# Scan shift and reset simulations, included by the project's Makefile

SIM_BUILD ?= build/sim
SCAN_SLICE_DATABASE ?= build/flow/bfe_slice/results/asap7/bfe_slice/base/3_place.odb
SCAN_TOP_DATABASE ?= build/flow/bfe_top/results/asap7/bfe_top/base/3_place.odb

.PHONY: scan-shift-slice scan-shift-top reset-sim check-sim-cases

# Shift through every chain of the stitched netlists
scan-shift-slice:
	python3 scripts/scan_shift.py --level slice --database $(SCAN_SLICE_DATABASE) \
	  --work $(SIM_BUILD)/scan/slice

# The top's netlist takes the slice's netlist as bfe_slice.
scan-shift-top:
	python3 scripts/scan_shift.py --level top --database $(SCAN_TOP_DATABASE) \
	  --slice-database $(SCAN_SLICE_DATABASE) --work $(SIM_BUILD)/scan/top

# Four-state reset of the RTL at both levels, the top also when the slice fails
reset-sim:
	status=0; \
	python3 scripts/reset_sim.py --level slice --work $(SIM_BUILD)/reset/slice || status=1; \
	python3 scripts/reset_sim.py --level top --work $(SIM_BUILD)/reset/top || status=1; \
	exit $$status

# Each simulation must reject each damaged input in tests/cases.
check-sim-cases:
	mkdir -p $(SIM_BUILD)/cases
	for case in tests/cases/scan_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  expect="$$(sed -n 's/^# Expect: //p' $$case)"; \
	  test -n "$$expect" || { echo "$$case: no Expect line"; exit 1; }; \
	  python3 scripts/scan_shift.py --level slice --database $(SCAN_SLICE_DATABASE) --damage $$case \
	    --work $(SIM_BUILD)/cases/$$name > $(SIM_BUILD)/cases/$$name.log 2>&1 \
	    && { echo "$$case: not detected"; exit 1; }; \
	  grep -qF "$$expect" $(SIM_BUILD)/cases/$$name.log \
	    || { echo "$$case: failed for another reason"; tail -5 $(SIM_BUILD)/cases/$$name.log; exit 1; }; \
	  echo "$$case: detected"; \
	done
	# A reset case names an RTL file and the one line to delete from it.
	for case in tests/cases/reset_*.txt; do \
	  expect="$$(sed -n 's/^# Expect: //p' $$case)"; \
	  test -n "$$expect" || { echo "$$case: no Expect line"; exit 1; }; \
	  for level in slice top; do \
	    name=$$(basename $$case .txt)_$$level; \
	    python3 scripts/reset_sim.py --level $$level --damage $$case \
	      --work $(SIM_BUILD)/cases/$$name > $(SIM_BUILD)/cases/$$name.log 2>&1 \
	      && { echo "$$case: not detected in bfe_$$level"; exit 1; }; \
	    grep -qF "$$expect" $(SIM_BUILD)/cases/$$name.log \
	      || { echo "$$case: failed for another reason"; tail -5 $(SIM_BUILD)/cases/$$name.log; exit 1; }; \
	    echo "$$case: detected in bfe_$$level"; \
	  done; \
	done
