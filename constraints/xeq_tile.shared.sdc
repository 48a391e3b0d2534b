# Exchange tile constraints common to the modes
# Units are ps and fF. The mode file sets the case analysis, clk_period and the port budgets.

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Leave the clock port undriven when writing the timing views.
# write_timing_model counts the clock driver into every arc, which would hide hold at the column.
if {![info exists writing_views] || !$writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

set clk_reference [at_mean_arrival clk]

# Processor ports
set proc_inputs [get_ports {proc_tx_data* proc_tx_valid* proc_rx_select* proc_sync_req*}]
set proc_outputs [get_ports {proc_rx_data* proc_rx_valid* proc_sync_done*}]
set_input_delay -max $proc_budget {*}$clk_reference $proc_inputs
set_input_delay -min 0 {*}$clk_reference $proc_inputs
set_output_delay -max $proc_budget {*}$clk_reference $proc_outputs
set_output_delay -min 0 {*}$clk_reference $proc_outputs

# Up bus from the tile below, registered four lanes higher
set up_inputs [get_ports {up_in_data* up_in_valid*}]
set_input_delay -max $hop_budget {*}$clk_reference $up_inputs
set_input_delay -min $up_hold_input {*}$clk_reference $up_inputs

# Down bus, barrier chain and configuration from the neighbours, registered in the same lane
set hop_inputs [get_ports {down_in_data* down_in_valid* sync_up_in sync_down_in column_offset[*] rst_n}]
set_input_delay -max $hop_budget {*}$clk_reference $hop_inputs
set_input_delay -min $hop_hold_input {*}$clk_reference $hop_inputs

# Bus, barrier and configuration outputs to the neighbours
set hop_outputs [get_ports {up_out_data* up_out_valid* down_out_data* down_out_valid* sync_up_out sync_down_out column_offset_out* rst_n_out}]
set_output_delay -max $hop_budget {*}$clk_reference $hop_outputs
set_output_delay -min $hop_hold_output {*}$clk_reference $hop_outputs

# Position strap and scan
set other_inputs [get_ports {position* scan_enable scan_in*}]
set_input_delay -max $other_budget {*}$clk_reference $other_inputs
set_input_delay -min 0 {*}$clk_reference $other_inputs
set_output_delay -max $other_budget {*}$clk_reference [get_ports scan_out*]
set_output_delay -min 0 {*}$clk_reference [get_ports scan_out*]
