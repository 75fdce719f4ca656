# Memory test runs on the functional clocks.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low outside shift.
set_case_analysis 0 [get_ports scan_en]

# bist_en is held high for the whole test.
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] functional.sdc]
