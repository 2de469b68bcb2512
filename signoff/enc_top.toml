# enc_top sign-off, with the four lanes as one hardened block
include = "signoff/enc_top.limits.toml"
design = "designs/enc_top.json"

# Build folder of both levels and the lane's views, so that one run can
# judge another build with -D build=... -D lane_views=...
[vars]
build = "build"
lane_views = "build/lane/views"

[files]
synth = "$build/top/results/asap7/enc_top/base/1_2_yosys.v"
odb = "$build/top/results/asap7/enc_top/base/6_final.odb"
gds = "$build/top/results/asap7/enc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enc_top.shift.sdc"]

# Scan ports in functional mode, each timed on the clock of the flop that it
# meets, with the budget of the other ports of the north edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# The tester's budget in shift, derived in constraints/enc_top.shift.sdc
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "enc_lane"
lef = "$lane_views/enc_lane.lef"
gds = "$build/lane/results/asap7/enc_lane/base/6_final.gds"
lib = { slow = "$lane_views/enc_lane_slow.lib", typical = "$lane_views/enc_lane_typical.lib", fast = "$lane_views/enc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["por_n", "tx_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["por_n", "tx_rst_n", "rx_rst_n*"]
modes = ["shift"]
reason = "in shift the same synchronizers run on scan_clk and stay out of the chains"
