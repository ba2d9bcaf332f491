# Elbert-TSS sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# Estimated at 30,000 cells; the first synthesis at the smallest PID map depth (8) gave 40,519, and the
# ceiling stays at 60,000
cells = 60000

[limits]
# 2% per rail at 1.25 times full-load power, checked at the full-load workload
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

# Clocks in the functional and memory BIST modes
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ts_clk"]
modes = ["func", "bist"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.9]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Clocks in scan shift, every clock at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ts_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.9]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# TS ports, against the clock at its pin
[[timing.port]]
name = ["ts_net_*", "ts_ins_*"]
modes = ["func", "bist"]
input_ns = [2.0, 24.0]
against = "pin"

[[timing.port]]
name = ["ts_out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 24.0]
load_ff = 10000
against = "pin"

# SPI, against the clock at its pin
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 18.0]
against = "pin"

# Throughput: both inputs at one byte per TS clock in the workload run
[[goal]]
figure = "bench_input_rate_pct"
min = 100

# Square core at 53% utilization: the twelve macros (2,571,214 um2) and the routed standard cells (fill
# left out) over the core area, within one point of 53%, since the 30.24 um row step moves it by about
# 1.2 points at this size. The outline follows the netlist that is laid out.
[[goal]]
figure = "core_utilization"
value = "(cell_area_um2 + 2571214) / core_area_um2"
min = 0.52
max = 0.54
