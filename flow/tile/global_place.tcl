# Tile global placement
# The scan chains are stitched here and the repair runs in a fresh session:
# odb edits after a timing-driven placement left the resizer with stale pins.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
set out_dir $::env(OUT_DIR)
stage_start "global placement"

load_checkpoint $out_dir/pdn/xeq_tile.odb slow
read_sdc_strict constraints/xeq_tile.func.sdc
set_wire_parasitics
set_dont_use_cells

# Place for timing at 1.0 GHz
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# Stitch one chain a scan port by placement
stitch_scan_chains scan_in scan_out 400

file mkdir $out_dir/place
write_db $out_dir/place/xeq_tile.global.odb
stage_end "global placement"
