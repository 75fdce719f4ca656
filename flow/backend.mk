# clock tree
# IHP's Liberty limits every net to a fanout of 8, clocks included, so leaf clusters hold
# at most 8 sinks, and the trunks across the 1.76 mm core get a buffer every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -balance_levels -apply_ndr root_only

# The port budgets count from the built tree, so timing repair after the tree runs in a hook
# that reads the constraints again. The flow unsets SDC_FILE before then.
export SKIP_CTS_REPAIR_TIMING = 1
export BACKEND_SDC = $(CONSTRAINTS_DIR)/flow.sdc
export BACKEND_HOLD_MARGIN = 0.08
export PRE_CTS_TCL = $(FLOW_DIR)/cts_release.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_balance.tcl


# Repair with global-route parasitics: design rules, then setup. Hold stays with the
# one-corner passes after the tree and on the routed database, because this session holds
# both corners (route_global.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
# Antenna repair at global route, where a diode costs only an incremental global route. It
# runs in route_balance.tcl, after the branch balancing, with diodes only, so the flow's own
# call, which also adds layer jumpers, is skipped.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_decap.tcl
# No antenna repair after the detailed route. On flow run 23 the router reached 0 violations
# in 25 minutes, and then its repair around 1,016 antenna diodes stalled at 335 shorts and
# spacing violations, about 11 minutes an iteration on one thread.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# fill cells only, since the decap went in before detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
