# Exchange tile, functional mode

# Hold scan enable low: the shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_enable]

set clk_period 1000.0

# Processor ports: the column's 350 ps at its pins, plus 30 ps for the
# side-channel port buffer (BUFx4 at the slow corner) and its wire.
set proc_budget 380.0

# Tile-to-tile hops: register, a few um of straight wire through a channel of
# at most 10 um, register. Each side gets half the period for setup.
set hop_budget 500.0

# Hold across a hop, from flat timing of the built column at the worst
# boundary (tiles 3 and 4, slow corner):
#   receiver's mean register arrival after the sender's        0.4 ps
#   derate on the trunk below the parting point, both sides    11.2 ps
#   margin                                                      10 ps
# Each tile's own checks count the derate on its tree, the hold uncertainty
# and, on the up bus, the skew between the lane L and lane L + 4 registers,
# so the budget leaves them out. The sender keeps its outputs 30 ps past its
# mean arrival, which covers the 21.6 ps, and the receiver's inputs take
# nothing below zero.
set hop_hold_output -30.0
set hop_hold_input 0.0
set up_hold_input 0.0

# Position strap and scan ports: 45% of the period
set other_budget 450.0

source constraints/xeq_tile.shared.sdc
