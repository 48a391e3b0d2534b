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

# Hold across a hop that no column buffer repairs, worst boundary:
#   trunk skew between neighbouring tiles                     20 ps
#   5% early and 5% late on the diverging clock path of about
#   300 ps (trunk below the parting point 100, tile tree 200)   30 ps
#   hold uncertainty                                            8 ps
#   up bus only: tile-tree skew between the lane L register
#   of one tile and the lane L+4 register of the next          20 ps
# The hop needs 58 ps, and 78 ps on the up bus. The sending tile keeps its
# outputs 30 ps past the clock (an SDFH clock-to-output at the fast corner
# with 5 fF is about 40 ps), and the receiving tile takes the rest.
set hop_hold_output -30.0
set hop_hold_input -28.0
set up_hold_input -48.0

# Position strap and scan ports: 45% of the period
set other_budget 450.0

source constraints/xeq_tile.shared.sdc
