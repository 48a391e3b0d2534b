# Tile clock tree and timing repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/hold.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set corners {slow fast}
stage_start cts

load_corners $out_dir/place/xeq_tile.odb $corners
read_sdc_strict constraints/xeq_tile.func.sdc
set_wire_parasitics
set_dont_use_cells

# Buffer every port, scan enable too
# buffer_ports skips an input under case analysis, and the resizer leaves
# such a net alone, so scan enable is freed for both and held again after.
unset_case_analysis [get_ports scan_enable]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L -max_utilization 70

estimate_parasitics -placement
repair_design -max_utilization 70
read_sdc_strict constraints/xeq_tile.func.sdc
detailed_placement

# Build the tree from the clock pin with LVT buffers
# The tree keeps the default wire rules. The stock double-spaced rule is not
# needed over spans this short, and the tile routes clean without it.
# Sinks are clustered by at most 24 within 40 um and the tree takes no dummy
# loads. With the stock clustering the tree had 1,686 cells for 6,773 flops,
# 536 of them dummy loads, and drew 3.89 mW of the tile's 18.15 mW; with this
# it has 962 cells and 2.48 mW (R29). Clusters of 40 broke the 60 ps clock
# slew limit at TT on their leaves, clusters of 24 keep it.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load -repair_clock_nets -apply_ndr none
detailed_placement

# Order the scan chains by clock leaf, so that shift hops within a leaf need no hold buffer
order_chains_by_leaf scan_in scan_out

# Count the port budgets from the built tree
# The constraints measure the mean clock arrival once the tree is flagged as
# built. They are read twice, because clock nets get wire parasitics only
# once the clock is propagated.
set ::clock_tree_built 1
read_sdc_strict constraints/xeq_tile.func.sdc
estimate_parasitics -placement
read_sdc_strict constraints/xeq_tile.func.sdc
report_clock_tree $report_dir/cts_clock.txt $corners constraints/xeq_tile.func.sdc
report_corner_slack $report_dir/cts_unrepaired.txt $corners

# Repair setup at both corners, in the functional mode
repair_timing -setup -setup_margin 10 -max_utilization 70

# Make a bus input's port buffer a delay cell where the input misses hold
# The kit's delay cell HB4xp67 gives about twice the delay of a BUFx2 in
# little more area, so it takes most such misses without a new cell.
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set swapped 0
set bus_inputs 0
foreach port [get_ports {up_in_data* up_in_valid* down_in_data* down_in_valid*}] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
        set buffer [$iterm getInst]
        incr bus_inputs
        if {[get_property [get_pins [$buffer getName]/Y] slack_min] < 0} {
            $buffer swapMaster $delay_cell
            incr swapped
        }
    }
}
puts "swapped $swapped of $bus_inputs bus port buffers for delay cells"
estimate_parasitics -placement

# Repair hold at both corners with scan enable free, so that the shift
# paths are repaired too
# The resizer would pick BUFx2_ASAP7_75t_R, so each pass bars every buffer
# but one delay cell: HB4xp67 (about 30 ps at the fast corner) for the large
# misses, then HB1xp67 (about 10 ps) for the rest.
unset_case_analysis [get_ports scan_enable]
set scan_enable_tree [scan_enable_nets]
set_dont_touch $scan_enable_tree
set_dont_use [get_lib_cells {BUF* HB*}]
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin -8 -max_utilization 70 -max_buffer_percent 40
set_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $flat_hold_margin -max_utilization 70 -max_buffer_percent 40
reset_dont_use
unset_dont_touch $scan_enable_tree
set_dont_use_cells
read_sdc_strict constraints/xeq_tile.func.sdc
detailed_placement
global_connect
estimate_parasitics -placement

# Stop on unconstrained logic, illegal placement and unconnected supplies
check_setup_clean
check_placement -verbose
check_supply_pins

# Report timing at both corners
report_corner_slack $report_dir/cts_slack.txt $corners
write_report $report_dir/cts_timing.txt {
    report_clock_latency -scenes slow
    report_clock_latency -scenes fast
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}

file mkdir $out_dir/cts
write_db $out_dir/cts/xeq_tile.odb
stage_end cts
