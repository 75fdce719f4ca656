VIEWS_DIR = $(abspath build/views)
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_CHAINS = $(FLOW_RESULTS)/scan_chains.txt
VIEWS_CONSTRAINTS = $(abspath constraints)
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func bist shift capture
READ_BACK_DIR = $(abspath build/read_back)
READ_BACK_CORNERS = slow fast
READ_BACK_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: views read-back pinout test-pin-map

# hand-off views: parasitics, timing model and abstract one session a corner, then the
# standalone constraints one session a mode
# The source constraints go along for their comments only, since they need the sign-off's
# sdc.tcl.
views: finish
	mkdir -p $(VIEWS_DIR)
	rm -rf $(VIEWS_DIR)/escalante* $(VIEWS_DIR)/sources
	mkdir -p $(VIEWS_DIR)/sources
	cp $(SEALED_GDS) $(VIEWS_DIR)/escalante.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/escalante.v
	cp $(VIEWS_CONSTRAINTS)/*.sdc $(VIEWS_DIR)/sources/
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) FINAL_ODB=$(VIEWS_ODB) \
	  CONSTRAINTS_DIR=$(VIEWS_CONSTRAINTS) \
	  openroad -no_init -no_splash -threads 4 -exit flow/finish_views.tcl || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) FINAL_ODB=$(VIEWS_ODB) \
	  CONSTRAINTS_DIR=$(VIEWS_CONSTRAINTS) \
	  openroad -no_init -no_splash -threads 4 -exit flow/views_sdc.tcl || exit 1; \
	done

# the views read back in plain OpenSTA, one mode and corner a session
# Each session prints one READ_BACK line a check, and a session that prints none fails.
read-back:
	mkdir -p $(READ_BACK_DIR)
	rm -f $(READ_BACK_DIR)/*.log $(READ_BACK_DIR)/figures.txt
	for corner in $(READ_BACK_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    log=$(READ_BACK_DIR)/$${mode}_$$corner.log; \
	    READ_BACK_VIEWS=$(VIEWS_DIR) READ_BACK_MODE=$$mode READ_BACK_CORNER=$$corner \
	    READ_BACK_CELLS=$(READ_BACK_CELLS) \
	    sta -no_splash -threads 4 -exit scripts/read_back.tcl > $$log 2>&1 \
	      || { tail -5 $$log; echo "read-back: $$mode at $$corner failed, see $$log"; exit 1; }; \
	    grep -q "^READ_BACK $$mode $$corner setup " $$log \
	      || { echo "read-back: $$mode at $$corner gave no figures, see $$log"; exit 1; }; \
	    grep "^READ_BACK " $$log >> $(READ_BACK_DIR)/figures.txt; \
	  done; \
	done
	cat $(READ_BACK_DIR)/figures.txt

# pinout and test pin map, generated from the final database
# VIEWS_RUN names the run in the documents, and must follow the database that they are made
# from. The test pin map also reads the gate-level BIST log of that run's netlist and the
# read-back's clock arrivals.
VIEWS_RUN = flow run 49e
TEST_PIN_MAP_BIST_LOG = build/own_checks/gate/bist.log

pinout:
	openroad -python -no_init -no_splash -exit scripts/pinout.py $(VIEWS_ODB) doc/pinout.rst --run "$(VIEWS_RUN)"

test-pin-map:
	openroad -python -no_init -no_splash -exit scripts/test_pin_map.py $(VIEWS_ODB) $(VIEWS_CHAINS) \
	  doc/test_pin_map.rst --run "$(VIEWS_RUN)" --bist-log $(TEST_PIN_MAP_BIST_LOG) \
	  --read-back $(READ_BACK_DIR)/figures.txt
