# Column global placement
# The head's chains are stitched here and the repair runs in a fresh session,
# as for the tile.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/column/head.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
stage_start "global placement"

load_checkpoint $out_dir/pdn/xeq_column.odb slow [list $tile_dir/views/xeq_tile.slow.lib]
set block [ord::get_db_block]
set_dont_use_cells

# Buffer every port before the constraints hold scan enable and scan mode,
# which buffer_ports would otherwise skip
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
claim_port_buffers

read_sdc_strict constraints/xeq_column.func.sdc
set_wire_parasitics

hold_clamp_nets

# Place for timing at 1.0 GHz
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Stitch the head's chains by placement, chain 7 on reg_clk and the rest on clk
stitch_scan_chains scan_head_in scan_head_out 400 {clk {0 1 2 3 4 5 6} reg_clk {7}}

file mkdir $out_dir/place
write_db $out_dir/place/xeq_column.global.odb
stage_end "global placement"
