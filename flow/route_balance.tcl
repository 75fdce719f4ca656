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

# SRAM clock pins
# The tree reaches the macros' clock pins about 2 ns ahead of the registers, which the read
# paths do not need (a macro output has 5.3 to 5.6 ns of clock-to-output and its first
# register stands beside it), while the address and enable paths into the macros lose it. Each
# macro's clock pins are moved to 0.8 ns ahead of the earliest register of clk_core. The
# hold passes on the routed database add the delay cells that the macro inputs then need.
set registers [skew::arrivals [get_clocks clk_core] $dividers]
set macro_target [expr {[lindex [skew::spread $registers] 0] - 0.8}]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set groups {}
  foreach name {A_CLK A_BIST_CLK} {
    set pin [get_pins -quiet [get_full_name $macro]/$name]
    if { $pin != "" && [get_property $pin arrival_max_rise] != "" } {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net pins} $groups {
    set ahead [get_pins -of_objects [skew::insert $pins sg13g2_buf_4] -filter "direction == input"]
    for {set round 0} {$round < 6} {incr round} {
      skew::estimate
      set need [expr {$macro_target - [get_property [lindex $pins 0] arrival_max_rise]}]
      set cell [skew::delay [list $ahead] $need 10.0]
      if { $need < 0.1 || $cell == "" } {
        break
      }
      set ahead [get_pins -of_objects $cell -filter "direction == input"]
    }
    utl::report [format "macro clock: %s at %.3f ns, target %.3f ns" \
      [join [lmap pin $pins {get_full_name $pin}] ", "] [get_property [lindex $pins 0] arrival_max_rise] $macro_target]
  }
}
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
