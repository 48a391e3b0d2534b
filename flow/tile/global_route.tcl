# Tile global routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/hold.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set corners {slow fast}
stage_start "global route"

load_corners $out_dir/cts/xeq_tile.odb $corners
set_wire_parasitics
set_dont_use_cells
set ::clock_tree_built 1
read_sdc_strict constraints/xeq_tile.func.sdc

# Put the clock pin on an M6 track
# M6 has a vertical and a horizontal track pattern, and the pin was set from
# the vertical one, so it lay between horizontal tracks and the router found
# no way onto it (DRT-0255). It moves by at most half a track.
set block [ord::get_db_block]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
lassign [$grid getGridPatternY 0] origin count step
set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set centre [expr {([$box yMin] + [$box yMax]) / 2}]
set track [expr {$origin + round(double($centre - $origin) / $step) * $step}]
place_pin -pin_name clk -layer M6 -pin_size {0.960 0.064} -location [list \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns $track]]
puts "clock pin moved from y [ord::dbu_to_microns $centre] to [ord::dbu_to_microns $track] um"

# Route signals on M2 to M6 and the clock on M4 to M6
# The clock was estimated as M5 wire, so it is kept off the thin layers.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

# Time on the routes, with the mean arrival measured again on them
estimate_parasitics -global_routing
read_sdc_strict constraints/xeq_tile.func.sdc
report_corner_slack $report_dir/global_route_unrepaired.txt $corners

# Restore the hold margin on the routed parasitics, with the small delay cell
# and scan enable free, as after the tree
unset_case_analysis [get_ports scan_enable]
set scan_enable_tree [scan_enable_nets]
set_dont_touch $scan_enable_tree
global_route -start_incremental
set_dont_use [get_lib_cells {BUF* HB*}]
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin [expr {$flat_hold_margin + $extraction_hold_margin}] -max_utilization 72
reset_dont_use
unset_dont_touch $scan_enable_tree
set_dont_use_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repair.rpt
estimate_parasitics -global_routing
read_sdc_strict constraints/xeq_tile.func.sdc
report_corner_slack $report_dir/global_route_slack.txt $corners
unset_case_analysis [get_ports scan_enable]
report_corner_slack $report_dir/global_route_slack_scan_free.txt $corners
read_sdc_strict constraints/xeq_tile.func.sdc
write_report $report_dir/global_route_timing.txt {
    report_clock_latency -scenes slow
    report_clock_latency -scenes fast
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}

report_clock_tree $report_dir/global_route_clock.txt $corners constraints/xeq_tile.func.sdc

file mkdir $out_dir/route
write_db $out_dir/route/xeq_tile.global.odb
stage_end "global route"
