# Test mode selects shift_clk<g> at every group's clock mux.
set_case_analysis 1 [get_ports test_mode]

# The tester holds bist_en low in scan test.
set_case_analysis 0 [get_ports bist_en]

# The tester parks the functional clocks low in scan test, so only the shift clocks run.
set_case_analysis 0 [get_ports {clk_core spi_sclk}]

source [file join [file dirname [info script]] test.sdc]

# scan enable
# scan_en is left free here, so this mode times the shift paths, the capture paths and the
# changes of scan_en itself. The tester changes it between 4 and 7 ns after a group 3 edge.
# The new value must reach every scan flop and clock gate test enable of group 3 after that
# edge (hold), and those of group 0 before the next group 0 edge 10 ns later (setup).
set_input_delay -clock shift_clk3 -min 4.0 [get_ports scan_en]
set_input_delay -clock shift_clk3 -max 7.0 [get_ports scan_en]
