# 5% on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# board
# A pad sees about 2 pF of trace and one memory or tester pin, which is also what the
# strongest driver that sign-off accepts (drive 8) may carry. The memory and the tester drive
# the trace with output stages far stronger than any core cell, so that driver models them.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 2.0 [all_outputs]
