# Setup WNS of one database at the slow corner on its extracted parasitics, with the functional
# constraints: the repair round keeps a session's output only when this does not fall.
source [file join [file dirname [info script]] corner_libs.tcl]
read_corner_libraries slow
read_db $::env(ECO_GUARD_ODB)
read_spef $::env(ECO_GUARD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]
puts [format "ECO_GUARD setup %.4f tns %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
