# tsu_tile: four-port PTP timestamp and event-classifier tile

kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 6.0

[timing]
max_delay_ns = 0.941

# Functional mode clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Scan shift mode clocks

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# North: rx and tx taps

[[timing.port]]
name = "rx_tap_*"
modes = ["func"]
input_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tx_tap_*"
modes = ["func"]
input_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"

# South: rx tag streams

[[timing.port]]
name = "rx_tag_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# West: time-of-day load

[[timing.port]]
name = "tod_load_*"
modes = ["func"]
input_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"

# East: AHB-Lite

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and the rest

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency of the sustained workload

[[goal]]
figure = "bench_tag_rate_pct"
min = 100.0

[[goal]]
figure = "bench_record_rate_pct"
min = 100.0

[[goal]]
figure = "bench_tag_latency_ns"
max = 13.665

# Outline at RTL freeze: partitions in a row 11.664 um apart, SRAM strip below

[[goal]]
figure = "die_area_um2"
max = 97500.0
