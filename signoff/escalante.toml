include = ["signoff/escalante.limits.toml", "signoff/power_$variant.toml"]
design = "design.json"
patience = 4

[vars]
variant = "func"

[files]
synth = "build/flow/results/ihp-sg13g2/escalante/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/escalante/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/escalante/base/6_final_sealed.gds"

# corners: the kit's, with the pad ring's Liberty beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_fault_control_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/models/sram_macro_model.sv", "tb/models/sram_256x48_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_fault_control_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/models/sram_macro_model.sv", "tb/models/sram_256x32_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_fault_control_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/models/sram_macro_model.sv", "tb/models/sram_256x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_fault_control_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/models/sram_macro_model.sv", "tb/models/sram_64x64_model.sv"]

# the analog group's block in the northeast corner, a black box here
[[macro]]
name = "dose_monitor"
lef = "rtl/views/dose_monitor/dose_monitor.lef"
lib = { slow = "rtl/views/dose_monitor/dose_monitor_slow.lib", typical = "rtl/views/dose_monitor/dose_monitor_typ.lib", fast = "rtl/views/dose_monitor/dose_monitor_fast.lib" }
model = ["tb/dose_monitor_control_pkg.sv", "tb/models/dose_monitor_model.sv"]

# board side of every pad: about 5 pF of board trace and memory pins, driven by the memory or
# the tester through output stages stronger than any core cell
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 5000.0

# status outputs are sampled by the board on its copy of clk_core, with no budget of their own
[[timing.port]]
name = ["alarm", "bist_done", "bist_fail"]
output_ns = [0.0, 0.0]
modes = ["func", "bist"]

# scan data on the memory pads, timed against the group shift clocks; the tester drives the
# scan inputs 2 ns after their group's edge and the other inputs 5 ns after shift_clk0
[[timing.port]]
name = ["mem_dq*", "mem_ecc*", "spi_mosi", "spi_cs_n"]
input_ns = [0.0, 2.0]
modes = ["shift", "capture"]

[[timing.port]]
name = ["mem_dq*", "mem_ecc*", "mem_addr*", "mem_cs_n", "mem_we_n", "spi_miso", "alarm", "bist_done", "bist_fail"]
output_ns = [0.0, 0.0]
modes = ["shift", "capture"]

# The board load of 5 pF on every output is above the output and bidirectional pads' own Liberty
# limit of 2.1 to 2.2 pF at the slow corner, while their delay tables reach 10 to 30 pF.
[[timing.macro_pin]]
name = ["u_pad_*_mem_*/pad", "u_pad_north_spi_miso/pad", "u_pad_north_alarm/pad", "u_pad_north_bist_done/pad", "u_pad_north_bist_fail/pad"]
reason = "board load of 5 pF on the output and bidirectional pads, above their Liberty max_capacitance of 2.1 to 2.2 pF and inside their delay tables"
