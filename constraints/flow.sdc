# The flow copies this file into its results folder, so the shared files are found through
# CONSTRAINTS_DIR there.
set constraints_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}

# Placement and repair work on the functional clocks.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir functional.sdc]

# scan_en is left free, so that the shift paths get hold repair on the functional trees.
# It changes between shift and capture only, against the shift clocks, which do not run here.
# The shift mode gives it 3 ns after the tester's window and the clock insertion delay to
# reach group 0, so its tree is held to 4 ns from the pad here, and its hold is left to the
# hold passes in the shift mode.
set_input_delay -clock clk_core 0.0 [get_ports scan_en]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# bist_en goes through a synchronizer.
set_input_delay -clock clk_core 0.0 [get_ports bist_en]
set_max_delay 7.14 -from [get_ports bist_en]
set_false_path -hold -from [get_ports bist_en]

# design rules for repair
# Liberty lets most cells drive 300 fF with a 2.5 ns slew, which placement estimates reach on
# nets that the router then makes longer still. The flow holds every net to 1.0 ns and 200 fF
# from placement on, so that a route half again as long as its estimate stays inside Liberty's
# limits and the SRAM inputs' 0.6 ns.
set_max_transition 1.0 [current_design]
set_max_capacitance 0.2 [current_design]
