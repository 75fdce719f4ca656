# Functional mode selects the functional clocks at every group's clock mux.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low outside shift.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]

# bist_en is left free here. A constant on the pad would stop at the first flop of its
# synchronizer anyway, and leaving it free keeps that pad path bounded in the main mode.
set_input_delay -clock clk_core 0.0 [get_ports bist_en]
set_max_delay 7.14 -from [get_ports bist_en]
set_false_path -hold -from [get_ports bist_en]
