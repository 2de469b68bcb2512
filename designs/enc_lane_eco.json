{
  "top": "enc_lane",
  "files": ["build/eco/src/rtl/common/*.sv", "build/eco/src/rtl/lane/*.sv"],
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
    "files": ["build/eco/src/rtl/top/*.sv", "build/eco/src/tb/enc_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases/workload", "build/eco/src/tests/cases/window_moves",
             "build/eco/src/tests/cases/window_held"],
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/enc_lane/config.mk", "sdc": ["constraints/enc_lane.func.sdc"]},
  "goal": {"figure": "bench_lane_gsps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
