# Cullman-XEQ exchange tile: the specification's limits for the hardened partition.
# Its port budgets are derived from the column's and stand in the partition's own configuration.
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the planned 27,000

[limits]
ir_drop_pct = 0.4                  # 0.5% at 1.25x peak power; the column holds the other 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the routed tile at 52% utilization (die 148.61 x 63.72 um)
[[goal]]
figure = "die_area_um2"
max = 9500.0
