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

# board side of every pad: about 2 pF of board trace and a memory or tester pin, driven by
# the memory or the tester through output stages stronger than any core cell
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 2000.0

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

# scan_en changes 4 to 7 ns after a group 3 edge, and shift mode times it at every scan flop
# and clock gate test enable; capture holds it low
[[timing.port]]
name = ["scan_en"]
input_ns = [4.0, 7.0]
modes = ["shift"]

# The board load of 2 pF with the pad's own wire comes close to the output and bidirectional
# pads' Liberty limit of 2.1 to 2.2 pF at the slow corner, while their delay tables reach 10
# to 30 pF.
[[timing.macro_pin]]
name = ["u_pad_*_mem_*/pad", "u_pad_north_spi_miso/pad", "u_pad_north_alarm/pad", "u_pad_north_bist_done/pad", "u_pad_north_bist_fail/pad"]
reason = "board load of 2 pF on the output and bidirectional pads, close to their slow-corner Liberty max_capacitance of 2.1 to 2.2 pF and inside their delay tables"

# scan, added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace the plain ones at floorplan and the chains are stitched after global placement; in functional use scan_en and test_mode are 0"

# lockup latches where a scan chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches between the clock trees that a scan chain crosses, added by the scan stitching"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_spi_registers.u_cs_sync.first_q"]
reason = "spi_cs_n into clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
to = ["u_bist_controller.u_enable_sync.first_q"]
reason = "bist_en into clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spi_request", "spi_acknowledge"]
reason = "register request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["spi_write_data", "spi_command"]
to = ["u_spi_registers.data_q", "u_spi_registers.command_q"]
reason = "held in spi_sclk flops through the frame and taken in clk_core when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["spi_read_data"]
to = ["spi_miso_out", "u_spi_port.shift_out"]
reason = "held in clk_core flops through the frame and loaded in spi_sclk when the synchronized acknowledge toggle changes"

# In test mode rst_n reaches every flop's reset straight from its pad, bypassing the
# synchronizers. The tester holds it high from before the shift to after the capture.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test-mode reset bypass, held high by the tester through shift and capture"

# The SPI domain has no synchronizer. Its resets are asserted and released while spi_sclk is
# idle (spi_cs_n high, or the pins in reset), and the release by spi_cs_n falling is timed
# against the first spi_sclk edge by the constraints' recovery check. The two clk_core flops
# that pulse the SPI resets once after the pins leave reset only move that pulse by a cycle
# if they go metastable.
[[crossing]]
scheme = "other"
from = ["rst_n", "u_dose_monitor.por_n", "u_clock_reset.spi_settle_q", "u_clock_reset.spi_clear_n"]
to = ["u_spi_port.*", "spi_miso_out", "spi_command", "spi_write_data", "spi_request", "u_clock_reset.spi_settle_q", "u_clock_reset.spi_clear_n"]
reason = "SPI domain reset, changed only while spi_sclk is idle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_dose_monitor.por_n"]
reason = "resets asserted at once and released through each domain's two-flop reset synchronizer"
