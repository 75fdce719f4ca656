# Each corner's views come from a session that holds that corner alone, because a session with
# several corners gives a generated clock a mix of their latencies.
source [file join [file dirname [info script]] corner_libs.tcl]
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
read_corner_libraries $corner
read_db $::env(FINAL_ODB)

# parasitics of the routed layout
# The rules hold one process corner. The slow and fast files carry 12% more and 12% less
# capacitance than the nominal extraction, as the sign-off's wire corners do, with the nominal
# resistance in all three, and the kit's via resistance (cut_resistance.tcl).
source [file join [file dirname [info script]] cut_resistance.tcl]
set_kit_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $views/escalante_$corner.spef
read_spef $views/escalante_$corner.spef

# constraints after the parasitics, because the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc

# timing view and abstract
write_timing_model -library_name escalante_$corner $views/escalante_$corner.lib
if { $corner == "typ" } {
  write_abstract_lef -bloat_occupied_layers $views/escalante.lef
}
