# enc_top release 1.2: release 1.1's top with the ECO'd lane
include = ["signoff/enc_top.limits.toml", "build/eco/src/signoff/enc_top.release.toml"]
name = "enc_top-eco"
design = "designs/enc_top_eco.json"

# The modes, budgets, macros, exceptions and feed points are release 1.1's,
# which make eco-src cuts from signoff/enc_top.toml, from its first mode on.
# Its enc_lane macro takes the lane's GDS from $build and its views from
# $lane_views: the ECO'd lane's timing views with release 1.1's abstract,
# which the top was laid out with (make eco-top-views). release names the
# build of release 1.1, whose top database stays as it is.
[vars]
build = "build/eco"
lane_views = "build/eco/lane/top_views"
release = "build"

# The top's GDS holds the lane's layout, so it is streamed again from the
# released DEF with the ECO'd lane (make eco-top-gds)
[files]
synth = "$release/top/results/asap7/enc_top/base/1_2_yosys.v"
odb = "$release/top/results/asap7/enc_top/base/6_final.odb"
gds = "$build/top/results/asap7/enc_top/base/6_final.gds"

# frozen refuses a start that is the final database itself, which the
# top's is here, so the start is top-20's routed database, from which its
# final report wrote 6_final.odb. A DEF start reads its core from the rows
# and shows a core 0.27 um off.
[frozen]
start = "$release/top/results/asap7/enc_top/base/5_route.odb"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO changes only the inside of the lane, so the top keeps its released database"
