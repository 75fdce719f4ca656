source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 7.14 [get_ports clk_core]

# The bus clock is defined on the buffer after the divider flop, because the tree builder
# crashes on a generated clock on a register's own output.
create_generated_clock -name mem_clk_div -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_clock_reset.u_mem_clk_buffer/X]

# The memory samples on the forwarded copy, so bus budgets count from the mem_clk pad.
create_generated_clock -name mem_clk -source [get_pins u_clock_reset.u_mem_clk_buffer/X] \
    -divide_by 1 [get_ports mem_clk]

# spi clock
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# test clock, which keeps running the test controller in functional modes
create_clock -name clk_test -period 10.0 [get_ports clk_test]

source [file join [file dirname [info script]] common.sdc]

# The first flop of each chain keeps its scan input checks whatever scan_en is, because the
# cell's Liberty puts no condition on them. Outside shift that input is not selected, so the
# chain inputs are held constant here, which keeps the memory data pads off them.
set_case_analysis 0 [get_pins u_scan_in_buffer_*/X]

# memory bus
set bus_outputs [get_ports {mem_addr[*] mem_cs_n mem_we_n mem_dq[*] mem_ecc[*]}]
set bus_inputs [get_ports {mem_dq[*] mem_ecc[*]}]
set bus_clock [at_mean_arrival mem_clk]
set_output_delay {*}$bus_clock -max 12.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs
set_input_delay {*}$bus_clock -max 14.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs

# spi register port
# The host and the board time these pins against the clock edge at its own pin, so the
# budgets count from the pin and not from the registers' mean arrival.
set spi_clock {-clock spi_sclk}
set_input_delay {*}$spi_clock -max 16.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_clock -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$spi_clock -max 20.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock -min 0.0 [get_ports spi_miso]

# status outputs
# alarm, bist_done and bist_fail are levels that hold a new value for at least two clk_core
# cycles, which a bench assertion checks. The board samples them with the clk_core it supplies,
# at its pin, on the second edge after the change, so setup gets two cycles and hold stays on
# the launching edge.
set core_clock {-clock clk_core}
set status_outputs [get_ports {alarm bist_done bist_fail}]
set_output_delay {*}$core_clock -max 0.0 $status_outputs
set_output_delay {*}$core_clock -min 0.0 $status_outputs
set_multicycle_path -setup 2 -to $status_outputs
set_multicycle_path -hold 1 -to $status_outputs

# rst_n is asynchronous and only reaches the reset synchronizers and the spi frame reset.
# The input delay only marks it as an input. The bound replaces its timing.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_max_delay 7.14 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The dose monitor's por_n is an analog output with no timing view. It meets rst_n at the
# same synchronizers, so it gets the same bound.
set_max_delay 7.14 -from [get_pins u_dose_monitor/por_n]
set_false_path -hold -from [get_pins u_dose_monitor/por_n]

# spi_cs_n also enters clk_core through its own synchronizer. It is bound to one core cycle
# after the latest change that its spi budget allows.
set_max_delay 23.14 -from [get_ports spi_cs_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# Register writes cross from spi_sclk into clk_core through a toggle synchronizer, with the
# data held steady in spi_sclk flops. Bound the held data to one core cycle, so it has
# settled before the synchronized toggle samples it.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]

# Read data and the acknowledge toggle go back from clk_core to spi_sclk, held for the whole
# frame, so the same one-cycle bound serves.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
