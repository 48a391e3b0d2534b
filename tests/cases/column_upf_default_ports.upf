# Column power intent that leaves every port on the domain default, without named clamps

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

# Power states
# An outside regulator switches VDD_COL on pwr_col_enable, so the column holds no switch.
add_port_state VDD -state {ON 0.7}
add_port_state VDD_COL -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst column_states -supplies {VDD VDD_COL VSS}
add_pst_state live -pst column_states -state {ON ON GND}
add_pst_state column_off -pst column_states -state {ON OFF GND}

# Isolation
# The head's clamps, kit AND2 cells in the RTL, hold the tile 0 outputs at 0
# while VDD_COL is off. This names them, and no isolation cell is to be inserted.
set_isolation tile_to_head -domain PD_COLUMN \
    -elements {u_tile_0/up_out_data u_tile_0/up_out_valid u_tile_0/sync_up_out} \
    -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
    -isolation_signal u_head/u_column_control/clamp_enable -isolation_sense low \
    -location fanout
