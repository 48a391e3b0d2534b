# Exchange column power intent
upf_version 2.1

# Domains: the head on VDD, the tiles and every other column cell on VDD_COL
create_power_domain PD_COLUMN -include_scope
create_power_domain PD_HEAD -elements {u_head}

# Supplies
create_supply_port VDD
create_supply_port VDD_COL
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_COL
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_COL -ports VDD_COL
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_HEAD -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_COLUMN -primary_power_net VDD_COL -primary_ground_net VSS

# Head ports on VDD
# The top scope is in PD_COLUMN, whose primary supply every port would take by default. The head's
# port buffers are placed in the head on VDD, so these ports stay live while the column is off.
set_port_attributes -ports {clk rst_n reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata
    spine_down_data spine_down_valid spine_sync_done pwr_col_good scan_enable scan_mode scan_head_in} \
    -driver_supply PD_HEAD.primary
set_port_attributes -ports {spine_up_data spine_up_valid spine_sync_req reg_ack reg_rdata
    pwr_col_enable scan_head_out} \
    -receiver_supply PD_HEAD.primary

# Processor and tile scan ports on VDD_COL
# Their buffers are placed in the channels beside the tiles, on the tile rail.
set_port_attributes -ports {proc_tx_data proc_tx_valid proc_rx_select proc_sync_req scan_tile_in} \
    -driver_supply PD_COLUMN.primary
set_port_attributes -ports {proc_rx_data proc_rx_valid proc_sync_done scan_tile_out} \
    -receiver_supply PD_COLUMN.primary

# Power states
# An outside regulator switches VDD_COL on pwr_col_enable, so the column holds no switch.
add_port_state VDD -state {ON 0.7}
add_port_state VDD_COL -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst column_states -supplies {VDD VDD_COL VSS}
add_pst_state live -pst column_states -state {ON ON GND}
add_pst_state column_off -pst column_states -state {ON OFF GND}

# Isolation of tile 0 outputs
# The head's RTL holds one kit AND2 clamp for each bit, in front of every other cell on the net, and
# -instance names them so that no isolation cell is inserted. Bits 0 to 1023 are up_out_data, 1024
# to 1055 up_out_valid and 1056 sync_up_out. The clamps close while clamp_enable (the column
# control's clamp_enable, or scan_mode) is low.
set clamps {}
for {set bit 0} {$bit < 1057} {incr bit} {
    if {$bit < 1024} {
        set port u_tile_0/up_out_data\[$bit\]
    } elseif {$bit < 1056} {
        set port u_tile_0/up_out_valid\[[expr {$bit - 1024}]\]
    } else {
        set port u_tile_0/sync_up_out
    }
    lappend clamps [list u_head/u_spine_datapath/u_clamp/g_bit\[$bit\]/u_and $port]
}
set_isolation tile_to_head -domain PD_COLUMN \
    -elements {u_tile_0/up_out_data u_tile_0/up_out_valid u_tile_0/sync_up_out} \
    -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
    -isolation_signal u_head/u_spine_datapath/clamp_enable -isolation_sense low \
    -location fanout -instance $clamps
