# One round of repair on the routed database, with one corner loaded: design rules and setup
# at the slow corner, hold at each corner. Cells that the repair adds or moves are legalized,
# their nets' wires are torn up, and the router reconnects them.
source [file join [file dirname [info script]] corner_libs.tcl]
set corner $::env(ECO_CORNER)
set pass $::env(ECO_PASS)
read_corner_libraries $corner
read_db $::env(ECO_INPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set reports $::env(ECO_REPORTS)
file mkdir $reports
set tag ${pass}_$corner
proc summary {when} {
  upvar tag tag reports reports
  set file [open $reports/eco_$tag.txt a]
  puts $file [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f), slew %d, cap %d" $when \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $file
}
summary before

# cell positions before the repair, to find what moved
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
if { $pass == "setup" } {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# nets of every added, resized or moved cell lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [lindex [dict get $before $name] 0] == [$inst getLocation]
       && [lindex [dict get $before $name] 1] == [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 140 "$pass at $corner: [llength $touched] nets to route again"
summary "after repair, estimated"

# route the torn nets again
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/eco_${tag}_drc.rpt -verbose 1 -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
