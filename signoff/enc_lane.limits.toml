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
