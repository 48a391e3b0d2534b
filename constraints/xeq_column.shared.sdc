# Exchange column constraints common to the modes
# Units are ps and fF. The mode file sets the case analysis, the periods and the port budgets.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# Leave the clock ports undriven when writing the timing views.
# write_timing_model counts the clock driver into every arc, which would hide hold in the chip.
if {![info exists writing_views] || !$writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
}
set_load 5 [all_outputs]

# Flat timing of the whole column names the head's reference registers itself
# It sets flat_clk_reference and flat_reg_clk_reference before reading this file.
if {[info exists flat_clk_reference]} {
    set clk_reference $flat_clk_reference
    set reg_clk_reference $flat_reg_clk_reference
} else {
    set clk_reference [at_mean_arrival clk]
    set reg_clk_reference [at_mean_arrival reg_clk]
}

# Exchange spine
set spine_inputs [get_ports {spine_down_data* spine_down_valid* spine_sync_done}]
set spine_outputs [get_ports {spine_up_data* spine_up_valid* spine_sync_req}]
set_input_delay -max $spine_budget {*}$clk_reference $spine_inputs
set_input_delay -min 0 {*}$clk_reference $spine_inputs
set_output_delay -max $spine_budget {*}$clk_reference $spine_outputs
set_output_delay -min 0 {*}$clk_reference $spine_outputs

# Processor ports
set proc_inputs [get_ports {proc_tx_data* proc_tx_valid* proc_rx_select* proc_sync_req*}]
set proc_outputs [get_ports {proc_rx_data* proc_rx_valid* proc_sync_done*}]
set_input_delay -max $proc_budget {*}$clk_reference $proc_inputs
set_input_delay -min 0 {*}$clk_reference $proc_inputs
set_output_delay -max $proc_budget {*}$clk_reference $proc_outputs
set_output_delay -min 0 {*}$clk_reference $proc_outputs

# Register port and rail regulator, on reg_clk
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* pwr_col_enable}]
set_input_delay -max $reg_budget {*}$reg_clk_reference $reg_inputs
set_input_delay -min 0 {*}$reg_clk_reference $reg_inputs
set_output_delay -max $reg_budget {*}$reg_clk_reference $reg_outputs
set_output_delay -min 0 {*}$reg_clk_reference $reg_outputs

# Scan ports, with head chain 7 on the reg_clk flops
set clk_scan_inputs [get_ports {scan_enable scan_mode scan_tile_in*}]
set clk_scan_outputs [get_ports scan_tile_out*]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_head_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_head_out\[$chain\]"]
}
set_input_delay -max $other_budget {*}$clk_reference $clk_scan_inputs
set_input_delay -min 0 {*}$clk_reference $clk_scan_inputs
set_output_delay -max $other_budget {*}$clk_reference $clk_scan_outputs
set_output_delay -min 0 {*}$clk_reference $clk_scan_outputs
set_input_delay -max $reg_other_budget {*}$reg_clk_reference [get_ports {scan_head_in[7]}]
set_input_delay -min 0 {*}$reg_clk_reference [get_ports {scan_head_in[7]}]
set_output_delay -max $reg_other_budget {*}$reg_clk_reference [get_ports {scan_head_out[7]}]
set_output_delay -min 0 {*}$reg_clk_reference [get_ports {scan_head_out[7]}]

# Asynchronous inputs
# The resets and the rail's power good enter through two-stage synchronizers.
# Their input delay only starts the bounded paths.
set asynchronous_inputs [get_ports {rst_n reg_rst_n pwr_col_good}]
set_input_delay 0 {*}$clk_reference [get_ports rst_n]
set_input_delay 0 {*}$reg_clk_reference [get_ports {reg_rst_n pwr_col_good}]

# Bound the wire and skew of the asynchronous inputs to 1.0 ns from the pin
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_inputs
# Leave their hold to the synchronizers, which resolve any arrival
set_false_path -hold -from $asynchronous_inputs

# Crossings between clk and reg_clk
# Every crossing is a synchronizer or a word held behind one.
# Bound each crossing into reg_clk to 1.0 ns
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Bound each crossing into clk to 1.0 ns
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Leave hold into reg_clk to the synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Leave hold into clk to the synchronizers
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
