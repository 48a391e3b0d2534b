# Exchange column, shift mode

# Hold scan enable and scan mode high to shift the chains
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports scan_mode]

set clk_period 10000.0
set reg_clk_period 10000.0

set spine_budget 2000.0
set proc_budget 2000.0
set reg_budget 2000.0
set other_budget 2000.0
set reg_other_budget 2000.0

source constraints/xeq_column.shared.sdc
