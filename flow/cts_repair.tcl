# hold the named clock buffers' nets again
set block [ord::get_db_block]
foreach name $::held_clock_nets {
  [$block findNet $name] setDoNotTouch 1
}

# forwarded clock back on its pad
[[$block findInst u_pad_north_mem_clk] findITerm c2p] connect [$block findNet $::forwarded_clock_net]

# The tree builder's latency balancing strings about 70 delay buffers (7 ns at the slow
# corner) between the divider and the forwarded clock's mux, which only the pad reads.
# They are taken out again, by name, since remove_buffers with no names strips every buffer.
set forwarded_delay {}
foreach inst [$block getInsts] {
  if { [string match delaybuf_*_mem_clk_div [$inst getName]] } {
    lappend forwarded_delay [$inst getName]
  }
}
if { [llength $forwarded_delay] > 0 } {
  estimate_parasitics -placement
  remove_buffers {*}$forwarded_delay
}
utl::report "forwarded clock delay buffers removed: [llength $forwarded_delay]"

# buffer the long clock wires again, the forwarded clock's among them
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# register clock pins on nets above the tree's leaves move to a leaf (clock_leaf.tcl)
source $::env(FLOW_DIR)/clock_leaf.tcl
utl::report "register clock pins moved from trunk nets: [move_trunk_registers 150]"

# group latencies
# The tree builder balances each group's tree on its own, below its clock mux, so the groups
# of clk_core reach their registers up to 0.7 ns apart. Buffers at the mux outputs of the
# early groups bring each group's mean latency at the slow corner to the latest group's.
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend found {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend found [string map {\\ {}} [$inst getName]]
    }
  }
  return $found
}

proc group_mean_latencies {roots} {
  set block [ord::get_db_block]
  set group_of {}
  foreach root $roots {
    foreach name [clock_sinks [[[$block findInst $root] findITerm X] getNet]] {
      dict set group_of $name $root
    }
  }
  set times {}
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $registers clk_core] {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if { [dict exists $group_of $name] && [dict exists $corners slow] } {
      dict lappend times [dict get $group_of $name] [dict get $corners slow]
    }
  }
  set means {}
  dict for {root values} $times {
    dict set means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]
  }
  return $means
}

source /opt/signoff/sdc.tcl
set group_roots {}
foreach group {0 1 2 3} {
  lappend group_roots u_clock_reset.u_core_clock_mux_$group.u_mux
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [group_mean_latencies $group_roots]
utl::report "group mean latencies before balancing: $means"
set step 0
foreach round {1 2 3 4 5 6 7 8 9 10 11 12} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set inserted 0
  dict for {root mean} $means {
    if { $latest - $mean > 0.1 } {
      set mux [$block findInst $root]
      set net [get_nets -of_objects [get_pins $root/X]]
      insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [ord::dbu_to_microns [[$mux getBBox] xMin]] [ord::dbu_to_microns [[$mux getBBox] yMin]]] \
        -buffer_name group_delay_$step -net_name group_delay_net_$step
      incr step
      incr inserted
    }
  }
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
  set means [group_mean_latencies $group_roots]
}
utl::report "group mean latencies after $step buffers: $means"
detailed_placement

# branches of each clock and shift group brought to one arrival window
source $::env(FLOW_DIR)/cts_balance.tcl

# timing against the built tree
# The SDC places port budgets at the mean clock arrival once the tree is built, so it is
# read again here before any repair.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]

# Sign-off times the bus budgets against the forwarded clock with one corner loaded, and a
# session with both corners mixes that clock's latency between them, so repair here leaves
# the bus pads alone.
set bus_ports [get_ports {mem_addr[*] mem_cs_n mem_we_n mem_dq[*] mem_ecc[*]}]
set_false_path -from $bus_ports
set_false_path -to $bus_ports

# In the same way the fast corner takes the slow latency up to the bus clock divider and
# shows about 2 ns of hold on the core to bus paths that neither corner has alone. Those are
# repaired afterwards with one corner loaded at a time (cts_hold.tcl).
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks mem_clk_div]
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

# setup and hold repair, slow and fast together
# The margin covers the shift paths and the SRAM inputs, whose hold at the slow corner is
# about 1 ns, against the difference between the flow's estimate and extracted parasitics.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) -repair_tns 100 -verbose
source [file join [file dirname [info script]] rebuffer_chains.tcl]
remove_rebuffer_chains $::env(BACKEND_SETUP_MARGIN)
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
