# Exchange column, column off

# Hold scan enable and scan mode low, as in the functional mode
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_mode]

# Close the clamps on the tile outputs, as while the tile rail is off.
# The register holds the inverse of clamp_enable on QN.
set_case_analysis 1 [get_pins u_head.u_column_control.clamp_enable_reg/QN]

# Force zero on the nets into tile 0, as while the tile rail is off.
# The register holds the inverse of drive_enable on QN.
set_case_analysis 1 [get_pins u_head.u_column_control.drive_enable_reg/QN]

set clk_period 1000.0
set reg_clk_period 5000.0

set spine_budget 450.0
set proc_budget 350.0
set reg_budget 2000.0
set other_budget 450.0
set reg_other_budget 2250.0

source constraints/xeq_column.shared.sdc
