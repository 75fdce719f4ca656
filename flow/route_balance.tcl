# Branch balancing again with global-route parasitics, which put clk_core's registers 1.18 ns
# apart where the placement estimates gave 0.35 ns. Setup repair and antenna repair follow for
# the nets that it changed.
namespace eval skew {
  variable parasitics -global_routing
}
global_route -start_incremental
# the placer's grid must exist before insert_buffer legalizes a cell (a crash otherwise)
detailed_placement
source $::env(FLOW_DIR)/cts_balance.tcl

source $::env(FLOW_DIR)/macro_clock.tcl
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
