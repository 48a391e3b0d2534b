# Column constraints with a hold uncertainty no layout can meet
source constraints/xeq_column.func.sdc
set_clock_uncertainty -hold 400 [get_clocks {clk reg_clk}]
