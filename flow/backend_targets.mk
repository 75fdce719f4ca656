DIE_SIZE = 2600,2600
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
VIEWS_DIR = $(abspath build/views)
SEALED_GDS = $(FLOW_RESULTS)/6_final_sealed.gds

.PHONY: cts route finish views signoff-views signoff

# clock tree and repair against the built tree, then hold with one corner at a time: 4_cts.odb
cts: place
	$(FLOW_MAKE) cts
	for pass in fast:flow.sdc fast:shift.sdc slow:flow.sdc slow:shift.sdc; do \
	  HOLD_CORNER=$${pass%%:*} HOLD_SDC=$${pass#*:} RESULTS_DIR=$(FLOW_RESULTS) \
	  CONSTRAINTS_DIR=$(abspath constraints) \
	  openroad -no_init -no_splash -threads 8 -exit flow/cts_hold.tcl || exit 1; \
	done

# global and detailed route, antenna repair, decap and fill cells: 5_route.odb
route: cts
	$(FLOW_MAKE) route

# final database, netlist and GDS, then pins, seal ring and fill on the GDS
finish: route
	$(FLOW_MAKE) finish
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/finish_gds.py \
	  -rd die=$(DIE_SIZE) -rd fill_script=$(abspath flow/finish_fill_activ.drc) \
	  -rd output=$(SEALED_GDS) $(FLOW_RESULTS)/6_final.gds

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
