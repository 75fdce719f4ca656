OWN_CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
OWN_WORK = build/own_checks
OWN_ODB ?= build/flow/results/ihp-sg13g2/escalante/base/6_final.odb
OWN_GDS ?= build/flow/results/ihp-sg13g2/escalante/base/6_final_sealed.gds
OWN_NETLIST ?= $(OWN_WORK)/netlist.v
OWN_CHAINS ?= $(wildcard build/flow/results/ihp-sg13g2/escalante/base/scan_chains.txt)
OWN_SPEF ?=
OWN_PENDING ?= signoff/pending
OWN_PYTHON ?= python3
OWN_CHECKS = scan-shift memory-bist chain-lengths four-state-reset l-utilization clock-skew hold-fix-area \
  antenna-gds

.PHONY: own-checks own-checks-faults antenna-gds-cases $(OWN_CHECKS)

# the netlist is written from the database unless OWN_NETLIST names one
$(OWN_WORK)/netlist.v: $(OWN_ODB)
	@mkdir -p $(OWN_WORK)
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -exit scripts/write_netlist.tcl > $(OWN_WORK)/netlist.log 2>&1

# gate level, from the netlist
scan-shift: $(OWN_NETLIST)
	$(OWN_PYTHON) scripts/gate_sim.py shift $(OWN_NETLIST) $(if $(OWN_CHAINS),--chains $(OWN_CHAINS))

memory-bist: $(OWN_NETLIST)
	$(OWN_PYTHON) scripts/gate_sim.py bist $(OWN_NETLIST)

chain-lengths: $(OWN_NETLIST)
	$(OWN_PYTHON) scripts/chain_lengths.py $(OWN_NETLIST)

# rtl, then the netlist
four-state-reset: $(OWN_NETLIST)
	$(OWN_PYTHON) scripts/four_state.py --design design.json
	$(OWN_PYTHON) scripts/four_state.py --netlist $(OWN_NETLIST) --work $(OWN_WORK)/four_state_netlist

# database
l-utilization:
	$(OWN_PYTHON) scripts/l_utilization.py $(OWN_ODB)

clock-skew:
	$(OWN_PYTHON) scripts/clock_skew.py $(OWN_ODB) $(if $(OWN_SPEF),--spef $(OWN_SPEF))

hold-fix-area:
	$(OWN_PYTHON) scripts/hold_fix_area.py $(OWN_ODB)

# layout: antenna ratios on the sealed GDS with the blocks' inner metal and gates (about 40
# minutes on 8 threads)
antenna-gds:
	$(OWN_PYTHON) scripts/antenna_gds.py $(OWN_GDS) --work $(OWN_WORK)/antenna_gds --threads 8

# the GDS antenna check on its two written cases, in seconds: a gate on a long Metal1 wire
# must fail it, and the same gate with a diode joined on Metal1 must pass
antenna-gds-cases:
	@mkdir -p $(OWN_WORK)/antenna_cases
	$(OWN_PYTHON) tests/cases/antenna_long_wire.py $(OWN_WORK)/antenna_cases/long_wire.gds
	$(OWN_PYTHON) tests/cases/antenna_long_wire.py $(OWN_WORK)/antenna_cases/long_wire_diode.gds --diode
	@if $(OWN_PYTHON) scripts/antenna_gds.py $(OWN_WORK)/antenna_cases/long_wire.gds \
	    --work $(OWN_WORK)/antenna_cases/bad --threads 2; then \
	  echo "antenna-gds-cases: the long wire was not caught"; exit 1; fi
	$(OWN_PYTHON) scripts/antenna_gds.py $(OWN_WORK)/antenna_cases/long_wire_diode.gds \
	  --work $(OWN_WORK)/antenna_cases/good --threads 2

# a check that misses fails the run unless signoff/pending has a row under its name (the
# target's name with underscores). a row whose check passes must go, so that fails too.
own-checks:
	@passed=0; failed=0; open=0; \
	for check in $(OWN_CHECKS); do \
	  key=$$(echo $$check | tr - _); \
	  listed=$$(cat $(OWN_PENDING) 2>/dev/null | grep -c "^$$key[[:space:]]" || true); \
	  if $(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) $$check; then \
	    if [ "$$listed" -gt 0 ]; then echo "own-checks: $$key passes, so its pending row must go"; failed=$$((failed + 1)); \
	    else passed=$$((passed + 1)); fi; \
	  elif [ "$$listed" -gt 0 ]; then echo "own-checks: $$key open, listed in $(OWN_PENDING)"; open=$$((open + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$open open, $$failed failed"; \
	[ $$failed -eq 0 ]

# every check must fail on its bad input. the bad databases, the chain list one flop short and
# the netlist with a stuck scan enable are made from the placed design, because the final one
# may not exist yet.
OWN_PLACED_ODB ?= build/flow/results/ihp-sg13g2/escalante/base/3_place.odb
OWN_PLACED_CHAINS ?= $(dir $(OWN_PLACED_ODB))scan_chains.txt
OWN_PLACED_NETLIST = $(OWN_WORK)/placed.v

$(OWN_PLACED_NETLIST): $(OWN_PLACED_ODB)
	@mkdir -p $(OWN_WORK)
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -exit scripts/write_netlist.tcl > $(OWN_WORK)/placed_netlist.log 2>&1

own-checks-faults: $(OWN_PLACED_NETLIST)
	@mkdir -p $(OWN_WORK)/faults
	HOLD_INPUT_ODB=$(OWN_PLACED_ODB) HOLD_OUTPUT_ODB=$(OWN_WORK)/faults/hold_heavy.odb \
	  openroad -no_init -exit tests/cases/hold_fix_heavy.tcl > $(OWN_WORK)/faults/hold_heavy.log 2>&1
	FILL_INPUT_ODB=$(OWN_PLACED_ODB) FILL_OUTPUT_ODB=$(OWN_WORK)/faults/l_overfilled.odb \
	  openroad -no_init -exit tests/cases/l_overfilled.tcl > $(OWN_WORK)/faults/l_overfilled.log 2>&1
	awk '$$1 == "chain" && $$2 == 1 && $$3 == 0 { $$4 = $$4 - 1 } { print }' $(OWN_PLACED_CHAINS) \
	  > $(OWN_WORK)/faults/chains_one_short.txt
	$(OWN_PYTHON) tests/cases/stuck_scan_enable.py $(OWN_PLACED_NETLIST) $(OWN_WORK)/faults/stuck_enable.v
	@caught=0; missed=0; \
	for command in \
	  "scripts/gate_sim.py shift $(OWN_PLACED_NETLIST) --chains $(OWN_WORK)/faults/chains_one_short.txt --work $(OWN_WORK)/faults/gate" \
	  "scripts/gate_sim.py shift $(OWN_WORK)/faults/stuck_enable.v --chains $(OWN_PLACED_CHAINS) --work $(OWN_WORK)/faults/gate" \
	  "scripts/gate_sim.py bist $(OWN_PLACED_NETLIST) --sram-core tests/cases/sram_stuck_bit.v --work $(OWN_WORK)/faults/gate" \
	  "scripts/chain_lengths.py tests/cases/scan_chains_unbalanced.txt" \
	  "scripts/four_state.py --patch tests/cases/four_state_alarm_unreset.patch --work $(OWN_WORK)/faults/four_state" \
	  "scripts/l_utilization.py $(OWN_WORK)/faults/l_overfilled.odb" \
	  "scripts/clock_skew.py $(OWN_PLACED_ODB) --work $(OWN_WORK)/faults/skew" \
	  "scripts/hold_fix_area.py $(OWN_WORK)/faults/hold_heavy.odb" \
	  "scripts/hold_fix_area.py $(OWN_WORK)/faults/missing.odb" \
	  "scripts/antenna_gds.py $(OWN_WORK)/faults/missing.gds --work $(OWN_WORK)/faults/antenna"; do \
	  if $(OWN_PYTHON) $$command; then echo "own-checks-faults: not caught: $$command"; missed=$$((missed + 1)); \
	  else caught=$$((caught + 1)); fi; \
	done; \
	echo "own-checks-faults: $$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]
