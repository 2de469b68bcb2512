# enc_lane release 1.2: release 1.1's routed lane with the window ECO
include = ["signoff/enc_lane.limits.toml", "build/eco/src/signoff/enc_lane.release.toml"]
name = "enc_lane-eco"
design = "designs/enc_lane_eco.json"

# The modes, budgets, exceptions and feed points are release 1.1's, which
# make eco-src cuts from signoff/enc_lane.toml, from its first mode on.
# build is the ECO's build folder and release that of release 1.1.
[vars]
build = "build/eco"
release = "build"

[files]
synth = "$build/synth/results/asap7/enc_lane/base/1_2_yosys.v"
odb = "$build/lane/results/asap7/enc_lane/base/6_final.odb"
gds = "$build/lane/results/asap7/enc_lane/base/6_final.gds"

[frozen]
start = "$release/lane/results/asap7/enc_lane/base/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = """The ECO adds its cells where it has removed filler cells, and moves no cell of release 1.1, \
so placement is kept, and it changes no port, pin or outline. It adds registers and logic, so logic and \
netlist change. Its new flops are new sinks on leaves of the rx_clk tree, so clock_tree changes. Its cells \
take the sites of filler cells and the fill is placed again, so base_layers changes."""
