# Parasitics of the routed database for one corner, in a session of its own, because
# extraction drops the router's patches from the database it reads.
source [file join [file dirname [info script]] cut_resistance.tcl]
read_db $::env(ECO_INPUT)
set_kit_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The kit's reference rules are nominal. The slow and fast corners carry 12% more and 12% less
# capacitance, the spread of the kit's other rule sets, with the nominal resistance, as the
# sign-off's wire corners do. Flow runs to 28c scaled the resistance too, which read setup
# 0.04 ns worse than the sign-off at the slow corner and shift hold 0.048 ns better at the fast
# one.
set factor [dict get {slow 1.12 fast 0.88 typ 1.0} $::env(ECO_CORNER)]
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $::env(ECO_SPEF)
