# Drywall-ULRX partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "lane_tile_cycles"
value = "bench_tile_cycles * bench_lanes"
max = 12000
