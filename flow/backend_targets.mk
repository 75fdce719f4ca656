KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

SEALED_GDS = $(FLOW_RESULTS)/6_final_sealed.gds

.PHONY: cts grt route finish signoff

# clock tree and repair against the built tree, then hold with one corner at a time: 4_cts.odb
# The hold passes edit 4_cts.odb in place, so a stamp keeps them from running again, and the
# route from starting over, until the tree itself is rebuilt.
HOLD_STAMP = $(FLOW_RESULTS)/4_cts_hold.done
# the setup margin of placement and the tree, from the flow's settings
BACKEND_SETUP_MARGIN := $(shell sed -n 's/^export BACKEND_SETUP_MARGIN = //p' flow/config.mk)

cts: place
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory FLOW_WORK=$(FLOW_WORK) $(HOLD_STAMP)

$(HOLD_STAMP): $(FLOW_RESULTS)/4_1_cts.odb
	for pass in fast:flow.sdc fast:shift.sdc slow:flow.sdc slow:shift.sdc; do \
	  HOLD_CORNER=$${pass%%:*} HOLD_SDC=$${pass#*:} RESULTS_DIR=$(FLOW_RESULTS) BACKEND_SETUP_MARGIN=$(BACKEND_SETUP_MARGIN) \
	  CONSTRAINTS_DIR=$(abspath constraints) \
	  openroad -no_init -no_splash -threads 8 -exit flow/cts_hold.tcl || exit 1; \
	done
	touch $@

# global route with its repair and antenna diodes: 5_1_grt.odb
grt: cts
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_1_grt.odb

# global and detailed route, antenna repair, decap and fill cells: 5_3_fillcell.odb, then the
# repair round on extracted parasitics, which writes 5_route.odb over the flow's copy
ECO_WORK = $(FLOW_WORK)/eco
ECO_STAMP = $(FLOW_RESULTS)/5_route_eco.done
# A session that repaired nothing on its closing run is left out: the second functional hold
# session (flow run 40), the second pin-limit session (flow run 44) and the last shift hold
# session (flow run 46, one endpoint at +0.044 ns and no buffer). The design-rule session lost
# 0.17 ns of setup on flow run 46 and 0.026 ns on flow run 44, so a second setup session
# follows the pin-limit session; its guard takes it back if the reroute loses more than it
# gains.
# The closing hold session at the fast corner repairs what the reroutes after the first hold
# sessions take back: on flow run 48 the round's extraction ended its sixth session at
# +0.017 ns of hold at the fast corner, and the read-back of the views at -0.004 ns on a scan
# path into u_data_cache.fix_shadow[9].
# The diode session closes the round: it puts a diode beside each cell input pin that
# flow/antenna_pins.txt lists, the pins whose nets the GDS antenna check found over the
# cumulative ratio of 200 (scripts/antenna_pins.py writes the list from that check's output and
# the final database), and changes nothing else.
ECO_PASSES = setup:slow:flow.sdc hold:fast:flow.sdc hold:fast:shift.sdc drv:slow:flow.sdc \
  pins:slow:flow.sdc setup:slow:flow.sdc hold:fast:flow.sdc diodes:slow:flow.sdc
ECO_DIODE_PINS = $(abspath flow/antenna_pins.txt)
# register clock pins over this slew at the slow corner move to a nearby leaf of their tree, or
# get a buffer of their own where there is none: 80% of the
# 150 ps clock-pin limit at the typical corner, scaled by the slow corner's 1.39 times the
# typical slew on the worst such pin of flow run 26b
ECO_CLOCK_SLEW = 0.17
ECO_ANTENNA_ROUNDS = 3
ECO_HOLD_MARGIN = 0.05
# The setup session's output is kept only when the extracted setup WNS at the slow corner
# after it is no worse than this below the one before it; otherwise the next session starts
# from the session's input. The router's reroute of the nets that a session tears up can lose
# more than the repair gains: flow run 32's setup session went from -1.405 to -2.305 ns.
# Hold sessions, the design-rule session, whose clock fanout split and slew repair the
# electrical limits need, and the pin-limit sessions are always kept; the guard's figures for
# the latter two still go to guard.txt.
ECO_GUARD_TOLERANCE = 0.02
ECO_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

route: cts
	$(FLOW_MAKE) route
	$(MAKE) --no-print-directory FLOW_WORK=$(FLOW_WORK) $(ECO_STAMP)

# Each pass extracts the database it starts from and repairs with one corner and one set of
# constraints loaded: setup by sizing and hold at the slow corner, then hold at the fast one
# with the functional and with the shift constraints, the design rules at the slow corner
# with the clock fanout, the pin limits on extracted parasitics, setup by sizing again, and
# hold at the fast corner once more.
# The router reconnects the nets that each pass touched.
# Antennas are repaired from the design-rule pass on, which checks every net; the passes
# before it only report them.
$(ECO_STAMP): $(FLOW_RESULTS)/5_3_fillcell.odb
	mkdir -p $(ECO_WORK)
	rm -f $(ECO_WORK)/guard.txt
	cp $< $(ECO_WORK)/eco_0.odb
	step=0; rounds=0; for pass in $(ECO_PASSES); do \
	  kind=$${pass%%:*}; rest=$${pass#*:}; corner=$${rest%%:*}; sdc=$${rest#*:}; next=$$((step + 1)); \
	  if [ $$kind = drv ]; then rounds=$(ECO_ANTENNA_ROUNDS); fi; \
	  if [ $$kind != diodes ]; then \
	    ECO_INPUT=$(ECO_WORK)/eco_$$step.odb ECO_CORNER=$$corner ECO_SPEF=$(ECO_WORK)/eco_$$step.$$corner.spef \
	    openroad -no_init -no_splash -threads 8 -exit flow/eco_extract.tcl > $(ECO_WORK)/extract_$$step.log 2>&1 || exit 1; \
	  fi; \
	  ECO_INPUT=$(ECO_WORK)/eco_$$step.odb ECO_OUTPUT=$(ECO_WORK)/eco_$$next.odb ECO_PASS=$$kind ECO_STEP=$$step \
	  ECO_CORNER=$$corner ECO_SPEF=$(ECO_WORK)/eco_$$step.$$corner.spef ECO_SDC=$$sdc \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ANTENNA_ROUNDS=$$rounds ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_REPORTS=$(FLOW_WORK)/reports/ihp-sg13g2/escalante/base \
	  CONSTRAINTS_DIR=$(abspath constraints) FILL_CELLS="$(ECO_FILL_CELLS)" ECO_DIODE_PINS=$(ECO_DIODE_PINS) \
	  openroad -no_init -no_splash -threads 8 -exit flow/eco.tcl > $(ECO_WORK)/eco_$$step.log 2>&1 || exit 1; \
	  if [ $$kind != hold ] && [ $$kind != diodes ]; then \
	    if [ $$corner != slow ]; then \
	      ECO_INPUT=$(ECO_WORK)/eco_$$step.odb ECO_CORNER=slow ECO_SPEF=$(ECO_WORK)/eco_$$step.slow.spef \
	      openroad -no_init -no_splash -threads 8 -exit flow/eco_extract.tcl > $(ECO_WORK)/extract_$${step}_slow.log 2>&1 || exit 1; \
	    fi; \
	    ECO_INPUT=$(ECO_WORK)/eco_$$next.odb ECO_CORNER=slow ECO_SPEF=$(ECO_WORK)/guard_$$next.slow.spef \
	    openroad -no_init -no_splash -threads 8 -exit flow/eco_extract.tcl > $(ECO_WORK)/extract_guard_$$next.log 2>&1 || exit 1; \
	    ECO_GUARD_ODB=$(ECO_WORK)/eco_$$step.odb ECO_GUARD_SPEF=$(ECO_WORK)/eco_$$step.slow.spef CONSTRAINTS_DIR=$(abspath constraints) \
	    openroad -no_init -no_splash -threads 8 -exit flow/eco_guard.tcl > $(ECO_WORK)/guard_before_$$step.log 2>&1 || exit 1; \
	    ECO_GUARD_ODB=$(ECO_WORK)/eco_$$next.odb ECO_GUARD_SPEF=$(ECO_WORK)/guard_$$next.slow.spef CONSTRAINTS_DIR=$(abspath constraints) \
	    openroad -no_init -no_splash -threads 8 -exit flow/eco_guard.tcl > $(ECO_WORK)/guard_after_$$next.log 2>&1 || exit 1; \
	    before=$$(sed -n 's/^ECO_GUARD setup \([-0-9.]*\) .*/\1/p' $(ECO_WORK)/guard_before_$$step.log); \
	    after=$$(sed -n 's/^ECO_GUARD setup \([-0-9.]*\) .*/\1/p' $(ECO_WORK)/guard_after_$$next.log); \
	    if [ -z "$$before" ] || [ -z "$$after" ]; then echo "repair round: no guard figure for session $$step"; exit 1; fi; \
	    if awk "BEGIN { exit !($$after >= $$before - $(ECO_GUARD_TOLERANCE)) }"; then \
	      echo "session $$step $$kind: setup $$before -> $$after ns, kept" >> $(ECO_WORK)/guard.txt; \
	    elif [ $$kind != setup ]; then \
	      echo "session $$step $$kind: setup $$before -> $$after ns, kept (design rules)" >> $(ECO_WORK)/guard.txt; \
	    else \
	      echo "session $$step $$kind: setup $$before -> $$after ns, taken back" >> $(ECO_WORK)/guard.txt; \
	      cp $(ECO_WORK)/eco_$$step.odb $(ECO_WORK)/eco_$$next.odb; \
	    fi; \
	  else \
	    echo "session $$step $$kind: kept ($$kind)" >> $(ECO_WORK)/guard.txt; \
	  fi; \
	  step=$$next; \
	done; \
	cp $(ECO_WORK)/eco_$$step.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

# final database, netlist and GDS, then seal ring and fill on the GDS
# The dose monitor is a black box without GDS, so the merge must accept its empty cell as
# well as the kit's SRAM placeholders. The SRAMs, pads and the monitor are kept clear by the
# outlines that finish_keepouts.py reads from the final database.
finish: route
	$(FLOW_MAKE) GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|dose_monitor' finish
	openroad -python -no_init -no_splash -exit flow/finish_keepouts.py $(FLOW_RESULTS)/6_final.odb \
	  $(FLOW_RESULTS)/6_final_keepouts.json
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/finish_gds.py \
	  -rd keepouts=$(FLOW_RESULTS)/6_final_keepouts.json -rd output=$(SEALED_GDS) $(FLOW_RESULTS)/6_final.gds

# full sign-off from a clean checkout, both power variants, the read-back of the views, the
# own checks and the generated documents
# Every step runs even after another one fails, and the last line counts the failures.
# SIGNOFF_FLAGS=--record makes the main sign-off write runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

signoff: views
	@failed=0; \
	for step in "$(MAKE) --no-print-directory read-back" \
	  "$(SIGNOFF) run signoff/escalante.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/escalante" \
	  "$(SIGNOFF) run signoff/escalante.toml -j $(SIGNOFF_JOBS) -D variant=shift --only power,ir --out build/signoff/escalante-shift" \
	  "$(MAKE) --no-print-directory own-checks" \
	  "$(MAKE) --no-print-directory pinout test-pin-map"; do \
	  echo "signoff: $$step"; \
	  $$step || { echo "signoff: FAILED: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $$failed steps failed"; \
	[ $$failed -eq 0 ]
