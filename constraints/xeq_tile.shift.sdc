# Exchange tile, shift mode

# Hold scan enable high to shift the chains
set_case_analysis 1 [get_ports scan_enable]

set clk_period 10000.0

# Every port gets 2.0 ns. Each flop takes its scan input in shift, so the
# bus hops carry no data and need no hold margin.
set proc_budget 2000.0
set hop_budget 2000.0
set other_budget 2000.0
set hop_hold_output 0.0
set hop_hold_input 0.0
set up_hold_input 0.0

source constraints/xeq_tile.shared.sdc
