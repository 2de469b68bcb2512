# enc_lane sign-off, tested inside the top's bench as dut.u_lane0
include = "signoff/enc_lane.limits.toml"
design = "designs/enc_lane.json"

# Build folder, as in signoff/enc_top.toml
[vars]
build = "build"

[files]
synth = "$build/lane/results/asap7/enc_lane/base/1_2_yosys.v"
odb = "$build/lane/results/asap7/enc_lane/base/6_final.odb"
gds = "$build/lane/results/asap7/enc_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enc_lane.shift.sdc"]

# Pin budgets of the partition, derived in constraints/enc_lane.func.sdc
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The top's RTL, which the bench builds around the lane, holds the register files
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo*write_pointer*"]
reason = "Gray-coded FIFO write pointers into two-flop synchronizers; synthesis merges the top Gray bit with the binary one"

[[crossing]]
scheme = "synchroniser"
from = ["*u_return_fifo*read_aligned*"]
reason = "the return FIFO's alignment flag into the rx side's status synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo*stored_word*"]
reason = "FIFO words, read three words behind the synchronized write pointer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch per chain where it passes from the tx_clk flops to the rx_clk flops"
