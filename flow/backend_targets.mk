KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
VIEWS_DIR = $(abspath build/views)
SEALED_GDS = $(FLOW_RESULTS)/6_final_sealed.gds

.PHONY: cts route finish views signoff-views signoff

# clock tree and repair against the built tree, then hold with one corner at a time: 4_cts.odb
# The hold passes edit 4_cts.odb in place, so a stamp keeps them from running again, and the
# route from starting over, until the tree itself is rebuilt.
HOLD_STAMP = $(FLOW_RESULTS)/4_cts_hold.done

cts: place
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory FLOW_WORK=$(FLOW_WORK) $(HOLD_STAMP)

$(HOLD_STAMP): $(FLOW_RESULTS)/4_1_cts.odb
	for pass in fast:flow.sdc fast:shift.sdc slow:flow.sdc slow:shift.sdc; do \
	  HOLD_CORNER=$${pass%%:*} HOLD_SDC=$${pass#*:} RESULTS_DIR=$(FLOW_RESULTS) \
	  CONSTRAINTS_DIR=$(abspath constraints) \
	  openroad -no_init -no_splash -threads 8 -exit flow/cts_hold.tcl || exit 1; \
	done
	touch $@

# global and detailed route, antenna repair, decap and fill cells: 5_route.odb
route: cts
	$(FLOW_MAKE) route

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

# hand-off views, one session a corner
views: finish
	mkdir -p $(VIEWS_DIR)
	cp $(SEALED_GDS) $(VIEWS_DIR)/escalante.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/escalante.v
	cp constraints/*.sdc $(VIEWS_DIR)/
	for corner in slow typ fast; do \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) FINAL_ODB=$(FLOW_RESULTS)/6_final.odb \
	  CONSTRAINTS_DIR=$(abspath constraints) \
	  openroad -no_init -no_splash -threads 8 -exit flow/finish_views.tcl || exit 1; \
	done

# full sign-off from a clean checkout, both power variants
signoff: views
	$(SIGNOFF) run signoff/escalante.toml -j $(SIGNOFF_JOBS) --out build/signoff/escalante
	$(SIGNOFF) run signoff/escalante.toml -j $(SIGNOFF_JOBS) -D variant=shift --only power,ir \
	  --out build/signoff/escalante-shift
	$(MAKE) --no-print-directory own-checks
