.. ----------------------------------------------------------------------------
.. integration.rst    Integration notes for the chip
.. ----------------------------------------------------------------------------

============================
tl_tile Integration Notes
============================

1 Block
=======

tl_tile is a flat hard block with its pins on three edges. Eight copies make
the 32-port switch, each with its own tile_id. What is seen at the ports and
registers is given in the tl_tile Interface Specification, and how the block
is built in the tl_tile Specification. The outline below is that of the
latest placement and is fixed at RTL freeze, which has not been declared.

The outline figures are given in the following table.

==========================  =================================
Figure                      Value
==========================  =================================
Die                         304.560 x 425.520 um
Core                        300.240 x 421.200 um, 2.16 um in
Long side                   north-south
Signal layers               M2 to M7
Supply layers above them    M8 and M9, VDD and VSS
==========================  =================================

2 Pins
======

The pins are grouped by interface, each on its own edge, in the following
table.

====================================  ======  ==========  =============================
Pins                                  Edge    Layers      Order
====================================  ======  ==========  =============================
link0 to link3, receive and transmit  south   M5, M7      link0 west to link3 east
link_clk                              south   M5, M7      between the link groups
up_rx_*, up_rx_ready                  north   M5, M7      west half
up_tx_*                               north   M5, M7      east half
core_clk                              north   M5, M7      centre
scan_*, core_rst_n, link_rst_n,       west    M4, M6      \-
tile_id, scan_clk
====================================  ======  ==========  =============================

The port budgets of the tl_tile Interface Specification hold at these pins.
The link ports expect the PHY beside the south edge, and the uplink ports
expect the second-stage arbiter's registers across the die with 810 ps of
each 1.25 ns period outside the tile.

3 Clocks, resets and test
=========================

core_clk comes from the chip PLL, link_clk from the quad PHY and scan_clk
from a tester pin. core_clk and link_clk are asynchronous, and every path
between them inside the tile is bounded by 1.0 ns. Both resets assert
asynchronously and must stay low for at least 8 core_clk cycles and 10
link_clk cycles. tile_id must be stable while core_rst_n is low and after.

In scan shift, scan_mode and scan_en are 1 and scan_clk drives both trees.
The 16 chains run from scan_in[k] to scan_out[k] and hold 4,328 or 4,329
flops each in the latest placement. Every scan flop of ASAP7 has an inverted
output only, so data may be inverted along a chain. A lockup latch stands at
each crossing between the core and link trees. The four flops of the two
reset synchronizers have an asynchronous clear, for which the kit has no
scan flop, and are left off the chains; scan_mode bypasses them. The chain
order is written by the layout flow to its scan chain report.

4 Power
=======

The block takes VDD and VSS on its M9 straps. The static IR budget of 2% per
rail is for the drop inside the tile from the chip's source points, and the
chip's grid adds its own drop above them, so the chip must hold its share to
the rest of its budget. For the analysis each fakeram7_256x256 is budgeted at
6 mW and each fakeregfile_128x64 at 2 mW at 800 MHz.

The chip has not given the bump sites over the tile yet. Until it does, the
IR analysis takes the bump array listed in the following table, and feeds
each rail at every M9 strap of that rail under a bump's pad, on the pad's
centre line. The feed points are generated from the routed layout, so they
follow the strap positions.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Bump pitch                  40 um in x and y
First bump                  20 um from the die's south-west corner
Rails                       VDD where row plus column is even, VSS where odd
Pad                         16 um square, over the M9 straps
Bumps on the tile           35 VDD and 35 VSS
==========================  ==================================================

A denser or sparser bump array changes the drop inside the tile, and the
analysis is repeated when the chip's bump map is given.

5 Hand-off
==========

The hand-off views are GDS, LEF, Liberty at SS and FF, the netlist, SPEF,
the constraints of both modes and the hold report. The layout flow now
builds the GDS, the routed netlist, the DEF and the SPEF under build/, and
the layout report gives the hold buffers by cause. LEF and the Liberty
views are not produced yet, since the tile is not signed off. The
constraints of both modes are in the repository, and the timing figures of
the macros rest on their typical-only views, so every figure that depends on
them is an estimate.
