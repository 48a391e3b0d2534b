# Exchange tile power intent
upf_version 2.1

# One domain, on the column's switched rail
# The tile's supply pin is named VDD, and the net on it is VDD_COL, as in the column.
create_power_domain PD_TILE -include_scope

# Supplies
create_supply_port VDD
create_supply_port VSS
create_supply_net VDD_COL
create_supply_net VSS
connect_supply_net VDD_COL -ports VDD
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TILE -primary_power_net VDD_COL -primary_ground_net VSS

# Ports on the tile rail
set_port_attributes -elements {.} -applies_to inputs -driver_supply PD_TILE.primary
set_port_attributes -elements {.} -applies_to outputs -receiver_supply PD_TILE.primary

# Power states
# VDD_COL is switched off with the column, so the tile has no isolation or retention of its own.
add_port_state VDD -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst tile_states -supplies {VDD VSS}
add_pst_state live -pst tile_states -state {ON GND}
add_pst_state off -pst tile_states -state {OFF GND}
