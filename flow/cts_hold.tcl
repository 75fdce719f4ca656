# Hold repair with one corner loaded
# With both corners in one session the fast corner takes the slow corner's latency up to the
# bus clock divider, so the flow's repair chases about 2 ns of hold on the core to bus paths
# that neither corner has alone. This pass runs for each corner after the tree, with the
# functional constraints and again with the shift constraints, whose trees are timed nowhere else.
source [file join [file dirname [info script]] corner_libs.tcl]
set corner $::env(HOLD_CORNER)
set results $::env(RESULTS_DIR)
read_corner_libraries $corner
read_db $results/4_cts.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set ::clock_tree_built 1
set constraints flow.sdc
if { [info exists ::env(HOLD_SDC)] } {
  set constraints $::env(HOLD_SDC)
}
read_sdc $::env(CONSTRAINTS_DIR)/$constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if { [info exists ::env(DONT_USE_CELLS)] } {
  set dont_use $::env(DONT_USE_CELLS)
}
set_dont_use $dont_use
repair_timing -hold -hold_margin 0.08 -verbose
if { $corner == "slow" && $constraints == "flow.sdc" } {
  repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) -repair_tns 100 -verbose
  source [file join [file dirname [info script]] rebuffer_chains.tcl]
  remove_rebuffer_chains $::env(BACKEND_SETUP_MARGIN)
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
write_db $results/4_cts.odb
