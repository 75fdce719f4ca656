set root [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(CONE_ODB)
set stage $::env(CONE_STAGE)
set out $::env(CONE_OUT)
if { ![file isfile $odb] } {
  puts stderr "CONE missing $odb"
  exit 2
}

# slow corner, functional constraints, propagated clocks
source $root/flow/corner_libs.tcl
read_corner_libraries slow
read_db $odb
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
# before the tree, clocks stay ideal
if { ![info exists ::env(CONE_IDEAL)] } {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# parasitics of the stage
switch $stage {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(CONE_SPEF)
  }
  default {
    puts stderr "CONE unknown stage $stage"
    exit 2
  }
}

report_worst_slack -max
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(CONE_SLACK) -format json > $out
