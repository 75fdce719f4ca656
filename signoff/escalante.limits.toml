# Escalante-SVU chip, one flat level with its pad ring.
# Targets from the specification: slow corner 1.08 V 125 C with OCV, hold also at the fast corner.

kind = "block"
kit = "ihp-sg13g2"

# planned size was about 32,000 cells; this is a ceiling at twice that,
# because synthesis settings alone move the count by half. Trial synthesis at the
# smallest allowed hold-buffer depth gives about 38,000 logic cells, 49,000 in all.
cells = 64000

# 2% per rail at 1.25 times peak power. Static drop is linear in current,
# so the limit at the peak workload window itself is 2 / 1.25 = 1.6%.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# the hand-off GDS carries fill
[decks]
density = true

# clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_core"
period_ns = 7.14
modes = ["func", "bist"]

# the memory bus clock is the core clock divided by four (35 MHz)
[[timing.clock]]
name = "mem_clk*"
period_ns = 28.56
modes = ["func", "bist"]

[[timing.clock]]
name = "spi_sclk"
period_ns = 40.0
modes = ["func", "bist"]

[[timing.clock]]
name = "clk_test"
period_ns = 10.0
modes = ["func", "bist", "shift", "capture"]

# four 25 MHz shift clocks from the test clock, 10 ns apart
[[timing.clock]]
name = "shift_clk*"
period_ns = 40.0
modes = ["shift", "capture"]

# memory bus, against the forwarded clock mem_clk
[[timing.port]]
name = ["mem_addr*", "mem_cs_n", "mem_we_n"]
output_ns = [0.0, 12.0]
modes = ["func", "bist"]

[[timing.port]]
name = ["mem_dq*", "mem_ecc*"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 12.0]
modes = ["func", "bist"]

# SPI register port, against spi_sclk
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
input_ns = [0.0, 16.0]
modes = ["func", "bist"]

[[timing.port]]
name = ["spi_miso"]
output_ns = [0.0, 20.0]
modes = ["func", "bist"]

# a store stream commits one store every two cycles
[[goal]]
figure = "bench_store_interval"
max = 2.0

# outline at RTL freeze: the core sized for 52% starting utilization of the L
# (1,727.5 um square) inside a pad-limited die of 2,600 um square
[[goal]]
figure = "die_area_um2"
max = 6760000
