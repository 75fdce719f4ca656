# Parasitics of the routed database for one corner, in a session of its own, because
# extraction drops the router's patches from the database it reads.
read_db $::env(ECO_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# the kit's reference rules are nominal; the other rule sets spread by 12% either way
set factor [dict get {slow 1.12 fast 0.88 typ 1.0} $::env(ECO_CORNER)]
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $::env(ECO_SPEF)
