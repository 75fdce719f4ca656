export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = escalante
export DESIGN_NICKNAME = escalante
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
DOSE_MONITOR_DIR = $(PROJECT_DIR)/rtl/views/dose_monitor

# sources
export SYNTH_HDL_FRONTEND = slang
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(RTL_DIR)/escalante_pkg.sv \
    $(filter-out %/escalante_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_BLACKBOXES = dose_monitor
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc

# macros and pads, both corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
    $(DOSE_MONITOR_DIR)/dose_monitor.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
    $(DOSE_MONITOR_DIR)/dose_monitor_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
    $(DOSE_MONITOR_DIR)/dose_monitor_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
    $(DOSE_MONITOR_DIR)/dose_monitor_typ.lib
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast

# Synthesis maps for the slow corner. ABC's area script gives the faster logic on this kit.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7140
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
    sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
    sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog \
    sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss \
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# floorplan: pad-limited die, square core with its northeast corner cut away
export DIE_AREA = 0 0 2600 2600
export CORE_AREA = 414.72 415.8 2184.96 2184.84
export CORNER_FRACTION = 0.30
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/preserve.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO = 20
export MACRO_CHANNEL = 120
export MACRO_STRIP_ROWS = 7
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/monitor_supply.tcl
export DONT_BUFFER_PORTS = 1
export TIE_SEPARATION = 5

# scan
export SCAN_CHAINS_PER_GROUP = 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_interface.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_finish.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup repair at placement and after the tree aims 0.3 ns above zero: on flow run 40 global
# route took 0.41 ns from the slack after the tree (-0.171 to -0.578 ns). Global route's own
# repair aims at 0.1 ns, the loss from global-route to extracted parasitics there. The flow
# clears SETUP_SLACK_MARGIN outside its own stages, so the hooks read BACKEND_SETUP_MARGIN.
export BACKEND_SETUP_MARGIN = 0.3
export SETUP_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
# repair_design aims a fifth inside the slew and capacitance limits
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree, routing and finishing
include $(FLOW_DIR)/backend.mk
