# hold the named clock buffers' nets again
set block [ord::get_db_block]
foreach name $::held_clock_nets {
  [$block findNet $name] setDoNotTouch 1
}

# forwarded clock back on its pad
[[$block findInst u_pad_north_mem_clk] findITerm c2p] connect [$block findNet $::forwarded_clock_net]

# bus clock divider at the root of group 0's tree
# Behind a whole register tree the divider put the bus registers 3.5 ns after the core
# registers at the slow corner. Clocked from the group mux it starts the bus tree about
# 2.5 ns earlier.
set group_root [[[$block findInst u_clock_reset.u_core_clock_mux_0.u_mux] findITerm X] getNet]
foreach name {{u_clock_reset.divider_q\[0\]$_DFF_PN0_} {u_clock_reset.divider_q\[1\]$_DFF_PN0_}} {
  set clock_pin [[$block findInst $name] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $group_root
}

# buffer the long clock wires again, the forwarded clock's among them
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# timing against the built tree
# The SDC places port budgets at the mean clock arrival once the tree is built, so it is
# read again here before any repair.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]

# With both corners in one session the forwarded clock's latency mixes them, which puts
# mem_clk 17 ns late at the bus pads. Sign-off times the bus budgets one corner at a time, so
# repair here leaves the bus pads alone.
set bus_ports [get_ports {mem_addr[*] mem_cs_n mem_we_n mem_dq[*] mem_ecc[*]}]
set_false_path -from $bus_ports
set_false_path -to $bus_ports
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_clock_skew -setup -digits 3 > $reports/cts_skew_before_repair.rpt
report_worst_slack -max -digits 3 > $reports/cts_slack_before_repair.rpt
report_tns -digits 3 >> $reports/cts_slack_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/cts_slack_before_repair.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 \
  > $reports/cts_worst_paths_before_repair.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
  > $reports/cts_hold_paths_before_repair.rpt
if { [info exists ::env(BACKEND_TREE_ONLY)] } {
  return
}

# setup and hold repair, slow and fast together
# The margin covers the shift paths and the SRAM inputs, whose hold at the slow corner is
# about 1 ns, against the difference between the flow's estimate and extracted parasitics.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(BACKEND_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $reports/cts_skew.rpt
report_worst_slack -max -digits 3 > $reports/cts_slack.rpt
report_tns -digits 3 >> $reports/cts_slack.rpt
report_worst_slack -min -digits 3 >> $reports/cts_slack.rpt
report_tns -min -digits 3 >> $reports/cts_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/cts_worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/cts_hold_paths.rpt
