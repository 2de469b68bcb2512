{
  "top": "enc_top",
  "files": ["build/eco/src/rtl/common/*.sv", "build/eco/src/rtl/lane/*.sv", "build/eco/src/rtl/top/*.sv"],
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
    "files": ["build/eco/src/tb/enc_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases/workload", "build/eco/src/tests/cases/window_moves",
             "build/eco/src/tests/cases/window_held"],
    "timescale": "1ns/1fs",
    "plusargs": ["+test=workload +cases_root=build/eco/src/tests/cases",
                 "+test=tx_reset +cases_root=build/eco/src/tests/cases",
                 "+test=rx_reset +cases_root=build/eco/src/tests/cases",
                 "+test=phase +cases_root=build/eco/src/tests/cases",
                 "+test=mgmt +cases_root=build/eco/src/tests/cases",
                 "+test=outstanding +cases_root=build/eco/src/tests/cases",
                 "+test=backpressure +cases_root=build/eco/src/tests/cases",
                 "+test=datapath +cases_root=build/eco/src/tests/cases",
                 "+test=adapt +cases_root=build/eco/src/tests/cases",
                 "+test=collide +cases_root=build/eco/src/tests/cases",
                 "+test=resets +cases_root=build/eco/src/tests/cases",
                 "+test=window +cases_root=build/eco/src/tests/cases"]
  },
  "spec": ["doc/plan.rst", "doc/interface.rst"],
  "model": "model/enc_model.py",
  "macros": ["fakeregfile_32x46", "enc_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/enc_top/config.mk", "sdc": ["constraints/enc_top.func.sdc"]},
  "goal": {"figure": "bench_lane_gsps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
