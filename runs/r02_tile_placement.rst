R02 Tile floorplan and placement
================================

The tile was floorplanned at 136.08 x 55.08 um (core 135.00 x 54.00 um,
aspect 2.47), its pins placed by query in bit-major order, scan flip-flops
swapped in, and placed at 1.0 GHz with ideal clocks at the slow corner (5%
derates, 30 ps setup uncertainty).

The pin placer fits the buses on M3 and M5 two tracks apart, clear of the M5
straps, so the tile was not widened::

   north           2119 pins on  3154 sites,  1035 free, 67.2% filled
   south           1987 pins on  3154 sites,  1167 free, 63.0% filled
   east and west    328 pins on  1474 sites,  1146 free, 22.3% filled

Placement::

   worst slack max 146.91
   tns max 0.00
   worst slack min -36.59
   Design area 3669 um^2 50% utilization.

The worst setup path is the tile's synchronous reset: ``rst_n_out_reg``
drives every flip-flop's reset AND through a five-level buffer tree (794 ps
arrival against 941 ps required). It has 147 ps to spare, so the reset stays
a single register. The hold figure comes from the bus ports, whose minimum
input delays carry the hop hold budget, and is repaired after the clock tree.
98% of the cells are LVT, 2% RVT and none SLVT. The floorplan check passes
(``scripts/check_floorplan.tcl``: 18 chains, longest 374 flip-flops, every
port on its side, every south bus pin directly below its north pin).

Not run: clock tree, routing and sign-off timing. The figures come from
estimated parasitics with ideal clocks.
