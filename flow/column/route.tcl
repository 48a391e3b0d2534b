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
write_db $out_dir/route/xeq_column.odb

# Report timing on extracted wires
# Read the extracted wires into each corner, since one read annotates the
# first corner only
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route/xeq_column.spef
foreach corner $corners { read_spef -corner $corner $out_dir/route/xeq_column.spef }
report_corner_slack $report_dir/route_slack.txt $corners
write_report $report_dir/route_timing.txt {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -to [tile_0_inputs] -group_path_count 3 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Report the trunk latency on extracted wires
set pins {}
for {set tile 0} {$tile < 8} {incr tile} { lappend pins u_tile_$tile/clk }
foreach inst [$block getInsts] {
    if {[string match clock_trunk_0_1_* [$inst getName]] || [string match clock_head_0_1_* [$inst getName]]} {
        lappend pins [$inst getName]/A [$inst getName]/Y
    }
}
write_latency_report $report_dir/route_trunk.txt $pins $corners
if {$markers} { error "$markers routing markers remain" }
stage_end route
