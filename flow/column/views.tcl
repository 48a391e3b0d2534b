# Column hand-off views
# One corner a session, as for the tile: with several loaded, every view
# gets the slow corner's clock-to-output.

source $::env(FLOW_DIR)/common.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set corner $::env(CORNER)
stage_start "column views $corner"

# Read the final column, which holds the tile's abstract, with the tile's
# timing view of this corner
load_checkpoint $out_dir/final/xeq_column.odb $corner [list $tile_dir/views/xeq_tile.$corner.lib]

# Extract the column's own wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $out_dir/views
write_spef $out_dir/views/xeq_column.$corner.spef

# Write the timing model from the functional constraints, clock undriven
read_spef $out_dir/views/xeq_column.$corner.spef
set writing_views 1
set ::clock_tree_built 1
read_sdc_strict constraints/xeq_column.func.sdc
write_timing_model -library_name xeq_column_$corner -cell_name xeq_column $out_dir/views/xeq_column.$corner.lib

# Write the abstract and the netlist once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/xeq_column.lef
    write_verilog $out_dir/views/xeq_column.v
}
stage_end "column views $corner"
