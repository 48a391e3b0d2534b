# Tile abstract and timing views
# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.

source $::env(FLOW_DIR)/common.tcl
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
stage_start "views $corner"

load_checkpoint $out_dir/place/xeq_tile.odb $corner
set writing_views 1
read_sdc_strict constraints/xeq_tile.func.sdc
set_wire_parasitics
estimate_parasitics -placement

file mkdir $out_dir/views
write_timing_model -library_name xeq_tile_$corner -cell_name xeq_tile $out_dir/views/xeq_tile.$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/xeq_tile.lef
}
stage_end "views $corner"
