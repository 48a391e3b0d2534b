# Column placement repair and checks

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set report_dir $out_dir/reports
stage_start place

load_checkpoint $out_dir/place/xeq_column.global.odb slow [list $tile_dir/views/xeq_tile.slow.lib]
set block [ord::get_db_block]
read_sdc_strict constraints/xeq_column.func.sdc
set_wire_parasitics
set_dont_use_cells
connect_supplies
hold_clamp_nets

# Repair slew, capacitance and fanout with scan enable and scan mode free,
# since the resizer leaves a net under case analysis alone. The constraints
# are then read again to hold them.
unset_case_analysis [get_ports {scan_enable scan_mode}]
estimate_parasitics -placement
repair_design

# Give each load of a tie its own tie cell beside it
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [get_lib_cells $cell] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$pin
}
read_sdc_strict constraints/xeq_column.func.sdc

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
claim_head_cells
detailed_placement
connect_supplies
estimate_parasitics -placement

# Stop on unconstrained or unclocked logic, illegal placement and unconnected supplies
check_setup_clean
check_placement -verbose
foreach net {VDD VDD_COL VSS} {
    check_power_grid -net $net
}
check_supply_pins

# Report timing at the slow corner
write_report $report_dir/place_timing.txt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
}
write_report $report_dir/place_checks.txt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}

file mkdir $out_dir/place
write_db $out_dir/place/xeq_column.odb
write_def $out_dir/place/xeq_column.def
stage_end place
