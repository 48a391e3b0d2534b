# Sign-off configuration of the exchange tile
include = "signoff/xeq_tile.limits.toml"
design = "designs/xeq_tile.json"

# The stage whose database is judged; final for sign-off, place while the flow is being built
[vars]
stage = "final"

[files]
synth = "build/xeq_tile/synth/xeq_tile.v"
odb = "build/xeq_tile/$stage/xeq_tile.odb"
gds = "build/xeq_tile/final/xeq_tile.gds"

# Port budgets, derived from the column's (see constraints/xeq_tile.func.sdc)
[[timing.port]]
name = ["up_*", "down_*", "sync_*", "column_offset*", "rst_n*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [-0.030, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["proc_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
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

[[mode]]
name = "func"
sdc = ["constraints/xeq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xeq_tile.shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis"
