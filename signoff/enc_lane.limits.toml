# Conilurus-ENC lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "bench_lane_gsps"
min = 3.2

# Outline at the specified utilization: 58% of the routed lane's cell area
# (5,745.6 um2) with the core's margins, rounded up for whole row pairs
[[goal]]
figure = "die_area_um2"
max = 10300
