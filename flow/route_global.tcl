# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# layer adjustments
# The flow applies FASTROUTE_TCL in the floorplan step only, so the adjustments are set here.
# With the floorplan's 0.05 on every layer the detailed router's first pass left 36,000 shorts
# on Metal2, which carries the cells' pin access. Global routing keeps room there instead.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1


# Hold repair here would see both corners at once, which gives the divided clocks the slow
# corner's latency at the fast one, so the stage's repair is setup only, and rebuffer chains
# are taken out after it.
source $::env(FLOW_DIR)/rebuffer_chains.tcl
if { [info commands ::repair_timing_both] == "" } {
  rename ::repair_timing_helper ::repair_timing_both
  proc ::repair_timing_helper {args} {
    ::repair_timing_both -setup {*}$args
    remove_rebuffer_chains $::env(SETUP_SLACK_MARGIN)
  }
}

# Repair puts repeaters on the long pad nets, some of them above the reserved corner, where the
# nearest row is farther than the detailed placer's default reach of 500 sites.
if { [info commands ::detailed_placement_near] == "" } {
  rename ::detailed_placement ::detailed_placement_near
  proc ::detailed_placement {args} {
    ::detailed_placement_near -max_displacement {1500 300} {*}$args
  }
}
source $::env(FLOW_DIR)/repair_reach.tcl

# antenna diodes beside the hardened blocks' inputs and the gates that they drive, before the
# nets are routed (block_diodes.tcl)
source $::env(FLOW_DIR)/block_diodes.tcl
legalize_only [place_block_diodes]
global_connect
