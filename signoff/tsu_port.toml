# ---------------------------------------------------------------------------
# tsu_port.toml: port partition sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/tsu_port.limits.toml"
design  = "designs/tsu_port.json"

# core_gclk is core_clk behind the port gate at the tile, with the same waveform.
related_clocks = [["core_clk", "core_gclk"]]

[files]
synth = "build/tsu_port/results/1_2_yosys.v"
odb   = "build/tsu_port/results/6_final.odb"
gds   = "build/tsu_port/results/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/tsu_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsu_port.shift.sdc"]

# Port budgets (the partition's own)

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.4705]
output_ns = [0.0, 0.4705]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name     = "rx_tap_*"
input_ns = [0.0, 0.54]

[[timing.port]]
name     = "tx_tap_*"
input_ns = [0.0, 0.54]

[[timing.port]]
name      = "rx_tag_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"

# Crossings

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_rx_enable", "cfg_tx_enable"]
to     = ["u_rx_enable_sync.stage_q", "u_tx_enable_sync.stage_q"]
reason = "direction enables, static in the core clock, into two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["tod_rx_toggle", "tod_tx_toggle"]
to     = ["u_rx_tod.u_toggle_sync.stage_q", "u_tx_tod.u_toggle_sync.stage_q"]
reason = "each direction's reload toggle from the master time of day, into a two-stage synchronizer of that direction"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.wr_gray", "u_tx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_tx_fifo.rd_gray", "u_rx_fifo.rd_ptr[3]", "u_tx_fifo.rd_ptr[3]"]
stages = 3
reason = "Gray FIFO pointers, each into a three-stage synchronizer of the other side; a pointer's top Gray bit equals its binary top bit, and synthesis keeps the read pointers' binary flop for both"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.rd_done_q", "u_tx_fifo.rd_done_q"]
reason = "core reset handshake: the read side's done flag, a level that changes once after each core reset, into a two-stage synchronizer of the write side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.wr_ack_q", "u_tx_fifo.wr_ack_q"]
stages = 4
reason = "core reset handshake: the write side's acknowledge, into a four-stage synchronizer, one stage more than the pointer's, so the cleared write pointer arrives first"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n", "tx_rst_n", "core_rst_n"]
modes  = ["func"]
reason = "raw resets: asserted asynchronously and released through each domain's reset synchronizer, and sampled by the peer-reset synchronizers of the crossing FIFOs"

[[crossing]]
scheme = "static"
from   = ["cfg_rx_column_step", "cfg_tx_column_step", "cfg_rx_latency", "cfg_tx_latency", "cfg_rx_am_correction", "cfg_tx_am_correction"]
reason = "used only to stamp a frame, which needs the direction's synchronized enable, and changed by software only while the direction is disabled"

[[crossing]]
scheme = "qualified"
from   = ["cfg_rx_period", "cfg_tx_period"]
reason = "the period register of each counter loads only on a clock gate that the direction's synchronized enable opens, while software leaves the field unchanged, and in the direction's own reset, which loads a constant"

[[crossing]]
scheme = "qualified"
from   = ["tod_value", "tod_valid", "tod_phase_bound", "tod_phase_shift", "tod_rx_step", "tod_tx_step"]
reason = "held for 16 core cycles around each change of the direction's toggle and taken on the edge of that direction's synchronized toggle. A direction whose clock restarts may take them while they change, and the further reload replaces what it took."

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.storage", "u_tx_fifo.storage"]
reason = "FIFO words, read only under the synchronized write pointer"

# The tile's SRAM, for the tile bench that tests the partition where it stands

[[macro]]
name = "fakeram_256x128"
