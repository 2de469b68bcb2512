{
  "top": "enc_top",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "tx_clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "rx_clk0", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "rx_clk1", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "rx_clk2", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "rx_clk3", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "tx_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "por_n", "active": "low", "sync": false},
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "enc_tb",
    "files": ["tb/enc_tb.sv"],
    "inc": [],
    "data": ["tests/cases/workload", "tests/cases/window_moves",
             "tests/cases/window_held"],
    "timescale": "1ns/1fs",
    "plusargs": ["+test=workload", "+test=tx_reset", "+test=rx_reset", "+test=phase", "+test=mgmt",
                 "+test=outstanding", "+test=backpressure", "+test=datapath", "+test=adapt",
                 "+test=collide", "+test=resets", "+test=window"]
  },
  "spec": ["doc/plan.rst", "doc/interface.rst"],
  "model": "model/enc_model.py",
  "macros": ["fakeregfile_32x46", "enc_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/enc_top/config.mk", "sdc": ["constraints/enc_top.func.sdc"]},
  "goal": {"figure": "bench_lane_gsps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
