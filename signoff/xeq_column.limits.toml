# Cullman-XEQ exchange column: the specification's limits for the top level.
kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the planned 10,000 head cells; the tiles are hardened

[limits]
ir_drop_pct = 2.0                  # 2.5% at 1.25x peak power; the tile holds the other 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0                 # crossings between clk and reg_clk, and asynchronous resets

[[timing.clock]]
name = ["clk"]
modes = ["func", "coloff"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "coloff"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["spine_*"]
modes = ["func", "coloff"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["proc_*"]
modes = ["func", "coloff"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["reg_*", "pwr_*"]
modes = ["func", "coloff"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Clock, reset and scan ports in the functional modes: 45% of their clock's period
[[timing.port]]
name = ["*"]
modes = ["func", "coloff"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_up_gbps"
min = 1020.0

[[goal]]
figure = "bench_down_gbps"
min = 1020.0

# Outline at RTL freeze: eight tiles of the 52% outline, channels of at most 10 um, the head above
[[goal]]
figure = "die_area_um2"
max = 98500.0
