source /opt/signoff/sdc.tcl

# test clock
create_clock -name clk_test -period 10.0 [get_ports clk_test]

# Shift clocks come from a ring of four clk_test flops, each through its own buffer, and are
# defined on those buffers. Group g rises 10 ns after group g-1 to spread the shift current.
foreach group {0 1 2 3} {
    set rise [expr {2 * $group + 1}]
    create_generated_clock -name shift_clk$group -source [get_ports clk_test] \
        -edges [list $rise [expr {$rise + 4}] [expr {$rise + 8}]] \
        [get_pins u_test_controller.u_shift_buffer_$group/X]
}

# In test mode the mem_clk pad forwards shift_clk0, so the tester sees the shift phase.
create_generated_clock -name mem_clk -source [get_pins u_test_controller.u_shift_buffer_0/X] \
    -divide_by 1 [get_ports mem_clk]

source [file join [file dirname [info script]] common.sdc]

# scan data
# Group g loads its chains from mem_dq[2g+1:2g] and unloads them on mem_dq[9+2g:8+2g], at its
# own phase. The tester drives the loading pads 2 ns after the group's edge, because they also
# feed the bus capture flops of group 0, which sample 10 ns after group 3. It strobes the
# unloading pads half a shift cycle after the edge. The chip itself drives the unloading pads
# in test mode, and their input side, which also reaches the bus capture flops, gets the
# loading pads' budget.
foreach group {0 1 2 3} {
    set group_clock [list -clock shift_clk$group]
    set scan_in [get_ports [list "mem_dq\[[expr {2 * $group}]\]" "mem_dq\[[expr {2 * $group + 1}]\]"]]
    set scan_out [get_ports [list "mem_dq\[[expr {8 + 2 * $group}]\]" "mem_dq\[[expr {9 + 2 * $group}]\]"]]
    set_input_delay {*}$group_clock -max 2.0 [concat $scan_in $scan_out]
    set_input_delay {*}$group_clock -min 0.0 [concat $scan_in $scan_out]
    set_output_delay {*}$group_clock -max 20.0 [concat $scan_in $scan_out]
    set_output_delay {*}$group_clock -min 0.0 [concat $scan_in $scan_out]
}

# other pins
# The tester drives and strobes every other pin on the phase that mem_clk shows, which is
# shift_clk0. Outputs launched by group 3 have 10 ns to that strobe, all of it for the pads.
set tester_clock {-clock shift_clk0}
set other_bits {}
for {set bit 16} {$bit < 32} {incr bit} {
    lappend other_bits "mem_dq\[$bit\]"
}
set other_bidirectional [get_ports [concat $other_bits {mem_ecc[*]}]]
set other_inputs [concat [get_ports {spi_mosi spi_cs_n}] $other_bidirectional]
set other_outputs [concat [get_ports {spi_miso alarm bist_done bist_fail mem_addr[*] mem_cs_n mem_we_n}] \
    $other_bidirectional]
set_input_delay {*}$tester_clock -max 5.0 $other_inputs
set_input_delay {*}$tester_clock -min 0.0 $other_inputs
set_output_delay {*}$tester_clock -max 0.0 $other_outputs
set_output_delay {*}$tester_clock -min 0.0 $other_outputs

# In test mode rst_n reaches every flop's reset straight from the pad and is asynchronous to
# the shift clocks. The input delay only marks it as an input. It is bound to half a shift
# cycle.
set_input_delay {*}$tester_clock 0.0 [get_ports rst_n]
set_max_delay 20.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
