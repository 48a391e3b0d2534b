# Sign-off configuration of the column top
include = ["signoff/xeq_column.limits.toml", "signoff/xeq_column.bumps.toml"]
design = "designs/xeq_column.json"
patience = 4

# The stage whose database is judged; final for sign-off, place while the flow is being built
[vars]
stage = "final"
tile_stage = "final"

[files]
synth = "build/xeq_column/synth/xeq_column.v"
odb = "build/xeq_column/$stage/xeq_column.odb"
gds = "build/xeq_column/final/xeq_column.gds"

[[macro]]
name = "xeq_tile"
lef = "build/xeq_tile/views/xeq_tile.lef"
gds = "build/xeq_tile/final/xeq_tile.gds"
lib = { slow = "build/xeq_tile/views/xeq_tile.slow.lib", typical = "build/xeq_tile/views/xeq_tile.typ.lib", fast = "build/xeq_tile/views/xeq_tile.fast.lib" }
report = "build/signoff/xeq_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/xeq_column.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xeq_column.shift.sdc"]

[[mode]]
name = "coloff"
sdc = ["constraints/xeq_column.coloff.sdc"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_head_in*", "scan_head_out*"]
stage = "layout"
reason = "the head chains are stitched by placement after synthesis"

# Structure
[[allow]]
what = "constant_output"
names = ["reg_rdata[11]", "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]", "reg_rdata[17]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register defines these read data bits, so they read as 0"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous resets, each through a two-stage reset synchronizer on the clock it resets"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_col_good"]
reason = "the board regulator's power good has no clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_head.column_run_reg", "u_head.column_clocked_reg", "u_head.column_off_reg", "u_head.offset_request_reg", "u_head.offset_pending_reg"]
reason = "power sequencer levels into the exchange domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_head.u_column_control.clamp_enable_reg", "u_head.u_column_control.drive_enable_reg", "u_head.offset_ack_reg"]
reason = "column live and column active (synthesis shares them with the clamp and drive enables) and the offset acknowledge into the register domain"

[[crossing]]
scheme = "qualified"
from = ["u_head.offset_hold[*]_reg"]
to = ["u_head.u_column_control.offset_staged[*]_reg"]
reason = "the offset is held stable by the four-phase handshake and loaded under the synchronized request"

[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
