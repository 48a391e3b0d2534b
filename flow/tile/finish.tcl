# Tile fill and final database

source $::env(FLOW_DIR)/common.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set final_dir $out_dir/final
set corners {slow fast}
set sdc constraints/xeq_tile.func.sdc
stage_start finish

load_corners $out_dir/route/xeq_tile.odb $corners

# Fill every row, and tie the new cells to the supplies
filler_placement [concat {*}[lmap flavor $vt_flavors { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
global_connect

# Stop on illegal placement, unrouted nets and unconnected supplies
check_placement -verbose
if {![design_is_routed]} { error "nets are left unrouted" }
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_supply_pins

# Write the database ahead of extraction, which drops the router's patches
file mkdir $final_dir
write_db $final_dir/xeq_tile.odb
write_def $final_dir/xeq_tile.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final_dir/xeq_tile.v

# Extract with the kit's rules, and time each corner on the same parasitics
set_wire_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/xeq_tile.spef
foreach corner $corners {
    read_spef -corner $corner $final_dir/xeq_tile.spef
}
set ::clock_tree_built 1
read_sdc_strict $sdc

# Report timing at both corners, and with scan enable free for the shift paths
report_corner_slack $report_dir/final_slack.txt $corners
unset_case_analysis [get_ports scan_enable]
report_corner_slack $report_dir/final_slack_scan_free.txt $corners
read_sdc_strict $sdc
write_report $report_dir/final_timing.txt {
    report_clock_latency -scenes slow
    report_clock_latency -scenes fast
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_clock_tree $report_dir/final_clock.txt $corners $sdc

# Count cells and area without taps and fill
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch -glob [$master getName] {
        FILLER* { }
        TAPCELL* { set tap_area [expr {$tap_area + $area}] }
        default {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set report [open $report_dir/final_area.txt w]
puts $report [format "%-18s %d" cells $cells]
puts $report [format "%-18s %.1f" "cell area (um2)" $cell_area]
puts $report [format "%-18s %.1f" "utilization (%)" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
close $report
puts [exec cat $report_dir/final_area.txt]
stage_end finish
