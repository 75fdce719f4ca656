read_db $::env(EXTRACT_ODB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { !$routed } {
  puts "EXTRACT unrouted"
  exit
}

# the kit's via resistance, as the repair round and the sign-off extract with
source [file join [file dirname [info script]] .. flow cut_resistance.tcl]
set_kit_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACT written"
