# Exchange column, functional mode

# Hold scan enable and scan mode low: the chains are timed in the shift mode
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_mode]

set clk_period 1000.0
set reg_clk_period 5000.0

set spine_budget 450.0
set proc_budget 350.0
set reg_budget 2000.0

# Scan ports: 45% of their clock's period
set other_budget 450.0
set reg_other_budget 2250.0

source constraints/xeq_column.shared.sdc
