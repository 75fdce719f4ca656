FLOW_WORK = $(abspath build/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/escalante/base
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=8

.PHONY: synth floorplan place check-floorplan early picture

# rtl to 1_synth.odb
synth:
	$(FLOW_MAKE) synth

# pads, macros, rows, grid and scan flops: 2_floorplan.odb
floorplan: synth
	$(FLOW_MAKE) floorplan

# stitched chains, global and detailed placement: 3_place.odb
place: floorplan
	$(FLOW_MAKE) place

check-floorplan:
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --config flow/config.mk

early:
	signoff run signoff/escalante.toml --early $(FLOW_RESULTS)/3_place.odb

picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=$(abspath runs/routed.png) \
	openroad -no_init -exit flow/picture.tcl
