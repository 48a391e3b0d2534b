# Column detailed routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
source $::env(FLOW_DIR)/column/clock.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set report_dir $out_dir/reports
set corners {slow fast}
stage_start route

load_corners $out_dir/route/xeq_column.global.odb $corners \
    [dict create slow $tile_dir/views/xeq_tile.slow.lib fast $tile_dir/views/xeq_tile.fast.lib]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_strict constraints/xeq_column.func.sdc
set_wire_parasitics
check_clamp_nets

# Report timing on the global routes
estimate_parasitics -global_routing
report_corner_slack $report_dir/route_global_slack.txt $corners

# Route in detail on the global routes, up to M7
set_routing_layers -signal M2-M7
set_thread_count 8
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set_thread_count $thread_count
set markers [detailed_route_num_drvs]
puts "$markers routing markers"

file mkdir $out_dir/route
write_db $out_dir/route/xeq_column.drt.odb
set channel [open $report_dir/route_markers.txt w]
puts $channel "$markers routing markers"
close $channel
stage_end route
