# Tile placement repair and checks

source $::env(FLOW_DIR)/common.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
stage_start place

load_checkpoint $out_dir/place/xeq_tile.global.odb slow
read_sdc_strict constraints/xeq_tile.func.sdc
set_wire_parasitics
set_dont_use_cells
global_connect

# Repair slew, capacitance and fanout with scan enable free, since the
# resizer leaves a net under case analysis alone. The constraints are then
# read again to hold it.
unset_case_analysis [get_ports scan_enable]
estimate_parasitics -placement
repair_design
read_sdc_strict constraints/xeq_tile.func.sdc

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_utilization 70
detailed_placement
global_connect
estimate_parasitics -placement

# Stop on unconstrained or unclocked logic, illegal placement and unconnected supplies
check_setup_clean
check_placement -verbose
foreach net {VDD VSS} {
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

# Count cells by threshold voltage
set block [ord::get_db_block]
set flavors {}
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} continue
    regexp {_ASAP7_75t_(\w+)$} $name -> flavor
    dict incr flavors $flavor
    incr cells
}
set report [open $report_dir/place_cells.txt w]
puts $report [format "%-6s %6d" cells $cells]
dict for {flavor count} $flavors {
    puts $report [format "%-6s %6d %5.1f%%" [dict get $vt_names $flavor] $count [expr {100.0 * $count / $cells}]]
}
close $report
puts [exec cat $report_dir/place_timing.txt $report_dir/place_cells.txt]

file mkdir $out_dir/place
write_db $out_dir/place/xeq_tile.odb
write_def $out_dir/place/xeq_tile.def
stage_end place
