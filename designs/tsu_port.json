{
  "top": "tsu_port",
  "files": [
    "rtl/tsu_sync.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_cdc_fifo.sv",
    "rtl/tsu_tap.sv",
    "rtl/tsu_tod_counter.sv",
    "rtl/tsu_capture.sv",
    "rtl/tsu_parser.sv",
    "rtl/tsu_result.sv",
    "rtl/tsu_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "core_gclk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "tx_clk", "period_ns": 1.28, "target_ns": 1.28}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "tx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tsu_tile_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/tsu_sram_256x128.sv",
      "rtl/tsu_tod_master.sv",
      "rtl/tsu_txfifo.sv",
      "rtl/tsu_regs.sv",
      "rtl/tsu_tile.sv",
      "tb/tsu_tile_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=deep_stacks",
      "+test=gate_idle",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=match",
      "+test=tod_accuracy",
      "+test=window_cut",
      "+test=burst",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tsu_port/config.mk", "sdc": ["constraints/tsu_port.func.sdc"]},
  "goal": {"figure": "bench_tag_latency_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
