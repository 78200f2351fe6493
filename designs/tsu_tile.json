{
  "top": "tsu_tile",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rx_clk_0", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_clk_1", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_clk_2", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_clk_3", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "tx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n_0", "active": "low", "sync": false},
    {"port": "rx_rst_n_1", "active": "low", "sync": false},
    {"port": "rx_rst_n_2", "active": "low", "sync": false},
    {"port": "rx_rst_n_3", "active": "low", "sync": false},
    {"port": "tx_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tsu_tile_tb",
    "files": ["tb/tsu_tile_tb.sv"],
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
  "macros": ["fakeram_256x128", "tsu_port"],
  "platform": "asap7",
  "flow": {"config": "flow/tsu_tile/config.mk", "sdc": ["constraints/tsu_tile.func.sdc"]},
  "goal": {"figure": "bench_tag_latency_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
