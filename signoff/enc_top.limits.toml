# Conilurus-ENC top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 3.0

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "tx_ref*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mgmt*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "afe*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cancel*"
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lane_gsps"
min = 3.2

# Outline at the specified utilization: four lanes at 58%, the top's own
# cells and register files (6,732.8 um2) at 52% of the area left to the top,
# and the 40 x 30 um keep-out, rounded up for whole row pairs
[[goal]]
figure = "die_area_um2"
max = 55500
