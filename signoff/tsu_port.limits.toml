# tsu_port: port partition, placed four times in tsu_tile

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[timing]
max_delay_ns = 0.941

# Functional mode

[[timing.clock]]
name = "core_*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

# Scan shift mode

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Outline at RTL freeze: 58% starting utilization on the scan netlist, 1.2:1

[[goal]]
figure = "die_area_um2"
max = 10595.0
