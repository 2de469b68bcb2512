{
  "top": "enc_lane",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "tx_clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "rx_clk", "period_ns": 0.9375, "target_ns": 0.9375}
  ],
  "reset": {"port": "tx_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": true},
    {"port": "tx_por_n", "active": "low", "sync": true},
    {"port": "rx_por_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "enc_tb",
    "files": ["rtl/top/*.sv", "tb/enc_tb.sv"],
    "inc": [],
    "data": ["tests/cases/workload", "tests/cases/window_moves",
             "tests/cases/window_held"],
    "instance": "dut.u_lane0",
    "timescale": "1ns/1fs",
    "plusargs": ["+test=workload", "+test=tx_reset", "+test=rx_reset", "+test=phase", "+test=mgmt",
                 "+test=outstanding", "+test=backpressure", "+test=datapath", "+test=adapt",
                 "+test=collide", "+test=resets", "+test=window"]
  },
  "spec": ["doc/plan.rst", "doc/interface.rst"],
  "model": "model/enc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/enc_lane/config.mk", "sdc": ["constraints/enc_lane.func.sdc"]},
  "goal": {"figure": "bench_lane_gsps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
