# Repair buffers join the supplies before the database is written.
global_connect

# Fanout repair strings long chains of small buffers on nets that span the die, such as
# the broadcast bist data. A limited setup repair rebuffers them before the tree is built,
# and the cells it adds are legalized.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) -repair_tns 100 -max_passes 10
source [file join [file dirname [info script]] rebuffer_chains.tcl]
remove_rebuffer_chains $::env(BACKEND_SETUP_MARGIN)
detailed_placement
global_connect

# Placed timing at the slow corner, with the flow's derates and uncertainty, for the RTL owners.
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/place_worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/place_hold_paths.rpt
report_worst_slack -max -digits 3 > $reports/place_slack.rpt
report_tns -digits 3 >> $reports/place_slack.rpt
report_worst_slack -min -digits 3 >> $reports/place_slack.rpt
check_setup -verbose > $reports/place_check_setup.rpt
