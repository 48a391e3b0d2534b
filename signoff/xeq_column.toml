# Sign-off configuration of the column top
include = "signoff/xeq_column.limits.toml"
design = "designs/xeq_column.json"
patience = 4

[files]
synth = "build/xeq_column/synth/xeq_column.v"
odb = "build/xeq_column/final/xeq_column.odb"
gds = "build/xeq_column/final/xeq_column.gds"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
