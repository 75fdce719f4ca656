# Test mode selects shift_clk<g> at every group's clock mux.
set_case_analysis 1 [get_ports test_mode]

# Shift mode holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# The tester holds bist_en low in scan test.
set_case_analysis 0 [get_ports bist_en]

# The tester parks the functional clocks low in scan test, so only the shift clocks run.
set_case_analysis 0 [get_ports {clk_core spi_sclk}]

source [file join [file dirname [info script]] test.sdc]
