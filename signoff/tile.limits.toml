# Tile limits from the cluster specification
kind = "block"
kit = "asap7"
cells = 76000

[limits]
# 1.0% at 1.25 times peak power, the tile's share of the 3% per rail
ir_drop_pct = 0.8

[routing]
top_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
