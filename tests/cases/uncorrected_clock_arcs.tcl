# Column Liberty view with the writer's own clock tree arcs
#
# Writes the final column's timing model at CORNER to CASE_LIB as the views stage
# wrote it before it corrected the clock tree arcs. The arcs of clk then leave out
# the tiles' own trees, and in R13 max_clock_tree_path fell below min.

source $::env(FLOW_DIR)/common.tcl
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
load_checkpoint $out_dir/final/xeq_column.odb $corner [list $::env(TILE_DIR)/views/xeq_tile.$corner.lib]
read_spef $out_dir/views/xeq_column.$corner.spef
set writing_views 1
set ::clock_tree_built 1
read_sdc_strict constraints/xeq_column.func.sdc
write_timing_model -library_name xeq_column_$corner -cell_name xeq_column $::env(CASE_LIB)
puts "uncorrected_clock_arcs: wrote $::env(CASE_LIB)"
