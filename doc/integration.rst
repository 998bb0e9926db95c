.. ----------------------------------------------------------------------------
.. integration.rst    Integration notes for the chip
.. ----------------------------------------------------------------------------

============================
tl_tile Integration Notes
============================

1 Block
=======

tl_tile is a flat hard block with its signal pins on three edges and its
supplies on the M8 and M9 straps. Eight copies make the 32-port switch, each
with its own tile_id. What is seen at the ports and registers is given in the
tl_tile Interface Specification, and how the block is built in the tl_tile
Specification.

The figures in these notes come from the routed tile of run 15 (the flow at
commit 6f1b9dd), unless a figure names another run. Run 17, ``make signoff``
of release 1.0 from a clean checkout, rebuilt that tile bit for bit and its
whole sign-off run passed. Figures that rest on the macros' timing or power views are
estimates, because the views of fakeram7_256x256 and fakeregfile_128x64 are
typical only (section 10).

2 Outline
=========

The outline is frozen with the RTL. Its figures are given in the following
table.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Die                         304.560 x 425.520 um, 129,596 um2
Core                        300.240 x 421.200 um, 2.16 um inside the die
Long side                   north-south
Signal layers               M2 to M7, pins on M4 to M7
Supply layers               M8 and M9, VDD and VSS straps
Macros                      10 fakeram7_256x256, 10 fakeregfile_128x64
==========================  ==========================================

The abstract LEF blocks M1 to M7 over the whole die. M8 and M9 carry the
tile's supply mesh of 2.0 um straps, VDD and VSS in turn at a pitch of
3.0 um, which leaves 1.0 um between straps, so the chip routes no signal
over the tile.

3 Pins
======

Link ports are on the south edge, link0 at the west end and link3 at the east
end, with link_clk in the middle. The uplink is on the north edge with
core_clk at its centre, its receive ports, up_rx_ready and up_tx_cr in the
west half, and its transmit ports and up_rx_cr in the east half. Test, static
and reset pins are on the west edge, with scan_clk at its middle. The pin placer spreads the bits of a bus
among those of its neighbours, so the spans below overlap. The abstract LEF
gives every pin's shape, and the hand-off also holds the pins with their
centres as a table (tables/pins.csv).

.. include:: integration_pins.rst

4 Clocks
========

The clocks are listed in the following table, with their setup and hold
uncertainty.

==========  ========  ============  ==========  ===========================
Clock pin   Period    Uncertainty   Source      Trees
==========  ========  ============  ==========  ===========================
core_clk    1.25 ns   40 / 10 ps    chip PLL    core logic, all 20 macros
link_clk    1.0 ns    30 / 10 ps    quad PHY    link side of the link units
scan_clk    10 ns     300 / 10 ps   tester      both trees, in shift only
==========  ========  ============  ==========  ===========================

core_clk and link_clk are asynchronous, and every path between them inside
the tile is bounded to 1.0 ns. In functional mode scan_clk is not used, and
in scan mode core_clk and link_clk are not used and may be held low.

Each clock pin drives its root multiplexer, which stands beside the pin,
and the tree starts there. The arrival at the sinks is given below from the clock
pin. The chip clocks its port registers at the mean arrival of this table.
The Liberty views also give each clock pin's clock tree paths, but these lie
inside the earliest and latest arrival of the table (section 9).

.. include:: integration_clocks.rst

The sign-off constraints drive core_clk and link_clk from a
BUFx8_ASAP7_75t_SL, the largest mid-size drive that sign-off accepts for a
port, and every other input, scan_clk included, from a BUFx2_ASAP7_75t_R.
The transitions in the table above follow from that, and the chip must
deliver each clock at least as fast. A slower edge adds latency, which the
Liberty views give, and the tile's clock slew must then be checked again.

5 Port Budgets
==============

The port budgets are given in the following table. Each budget counts from
the mean arrival of the tile's clock at its registers, so the chip's port
registers are clocked at that mean arrival (section 4). The time left inside
the tile is the period less the external delay and the setup uncertainty.
Every port input and output is registered next to its pin, and no port path
reaches a macro.

================  ==========  ===========  ============  =================
Interface         Clock       Input delay  Output delay  Inside the tile
================  ==========  ===========  ============  =================
Link K            link_clk    450 ps       450 ps        520 ps
Uplink            core_clk    810 ps       810 ps        400 ps
Test, shift       scan_clk    4.0 ns       4.0 ns        5.7 ns
================  ==========  ===========  ============  =================

The minimum input and output delay of every budgeted port is 0 ps. The
resets, tile_id, scan_in and scan_out have no budget in functional mode and
are bounded to 1.0 ns from the pin to the first register, or from the last
register to the pin. In shift the tester drives and samples every port but
the three clock pins with the budget of the test row.

6 Resets
========

core_rst_n and link_rst_n are active low. Each asserts asynchronously and
leaves through a two-flop synchronizer in its own domain. The minimum time
low of each reset input is given in the following table, for each reset
alone and for both together. Their derivation is in the tl_tile
Specification, section 9.5, and their effect at the ports in the tl_tile
Interface Specification, section 11.

===============  ====================================
Input            Minimum time low
===============  ====================================
core_rst_n       8 core_clk cycles (10 ns)
link_rst_n       10 link_clk cycles (10 ns)
linkK_tx_ready   1 link_clk cycle
===============  ====================================

tile_id may change only while core_rst_n is low. In scan mode the
synchronizers are bypassed, the resets reach their logic directly, and the
minimum lengths are counted in scan_clk cycles (tl_tile Interface
Specification, section 2.2).

7 Scan
======

The tile has 16 full-scan chains from scan_in[k] to scan_out[k], with their
pins on the west edge. The chip's tester drives them at 100 MHz on
scan_clk. The protocol is listed in the following table.

=====================  =========  =======  ================================================
Phase                  scan_mode  scan_en  Clocks
=====================  =========  =======  ================================================
Functional             0          0        core_clk and link_clk
Shift                  1          1        scan_clk at 10 ns, both trees
Capture                1          0        scan_clk, both trees
=====================  =========  =======  ================================================

scan_mode is held through the whole test. Only func and shift are sign-off
modes, so no constraint of the project times the capture cycles. scan_in is
driven and scan_out sampled against scan_clk with the budgets of section 5.
scan_mode selects scan_clk at both root multiplexers, so the core and link
trees run off one clock with different insertion delays (section 4), and a
lockup latch stands at each chain crossing between them. The four flops of
the two reset synchronizers clear asynchronously, for which the kit has no
scan flop; each has a scan multiplexer ahead of D and is on a chain, and
their clears are held off while scan_mode is 1.

.. include:: integration_scan.rst

The scan shift bench (``make scan-shift``) loads and unloads every chain of
a routed netlist against the layout's chain order, toggling the reset pins
during shift. It passed on run 15.

8 Power
=======

The tile takes VDD and VSS on its M8 and M9 straps, which the LEF gives as
its supply pins.

.. include:: integration_power.rst

The whole sign-off run of run 17 read 195.9 mW at TT with the activity of
the sustained workload, of which the macros take 148.4 mW, an estimate.

The static IR budget of 2% per rail is for the drop inside the tile from the
chip's source points. The chip's grid adds its own drop above them, so the
chip must hold its share to the rest of its budget. The power plan
budgets 6 mW for each fakeram7_256x256 and 2 mW for each fakeregfile_128x64
at 800 MHz, 80 mW for the 20 macros; the analysis takes every instance's
power from the sustained workload at TT, where the macros' typical views
give 8.3 to 8.5 mW and 6.4 mW, 148.4 mW for the 20. Run 17 dropped 1.66% on VDD (11.6 mV) and
1.65% on VSS (11.5 mV) in sign-off, estimates.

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

9 Hand-off Views
================

``make -j 2 handoff`` builds every view from the routed database into
build/handoff. The LEF and the Liberty views are committed under lef/ and
lib/, and sign-off holds them equal to a fresh build. ``make handoff-commit``
copies the built ones and the generated tables of these notes over the
committed files. The views are listed in the following table.

=============================  ============================================  =========
File                           Content                                       Kept
=============================  ============================================  =========
gds/tl_tile.gds                merged layout of the routed tile              built
lef/tl_tile.lef                abstract: size, pins, supplies, obstructions  committed
lib/tl_tile_ss.lib             timing model at SS, func and shift            committed
lib/tl_tile_ff.lib             timing model at FF, func and shift            committed
netlist/tl_tile.v              routed netlist                                built
netlist/tl_tile_supply.v       routed netlist with VDD and VSS, every cell   built
spef/tl_tile_ss.spef           parasitics for SS                             built
spef/tl_tile_ff.spef           parasitics for FF                             built
sdc/tl_tile_func.sdc           func constraints                              built
sdc/tl_tile_shift.sdc          shift constraints                             built
hold_report.rst                hold buffers by cause, corner and mode        built
model_compare.rst              Liberty arcs against the routed netlist       built
=============================  ============================================  =========

**GDS.** The layout flow's merged GDS is copied as it is. It holds the
standard cells from the kit's layouts, the signal wiring, the supply grid,
the tap cells and the fill and decap cells, with the pins and their labels.
The 20 macros are empty cells named fakeram7_256x256 and fakeregfile_128x64,
since the kit has no layout of them, and the chip must place the memories'
layouts into them. The kit's flow adds no metal fill.

**LEF.** flow/handoff_lef.tcl writes the abstract from the routed database:
the size, every signal pin as its one rectangle on its layer, VDD and VSS as
their M8 and M9 straps, and obstructions over the die on M1 to M7. It
carries no antenna figures, since the kit's cell LEFs have none.

**Liberty.** flow/handoff_model.tcl writes a model of the tile from the
routed database, its parasitics and the constraints of one mode, in a
session with only that corner's libraries, once for each corner and mode.
scripts/handoff_liberty.py joins the func model with the scan_clk arcs of
the shift model. The arcs include the 5% derates, without the clock
uncertainty, which the chip applies. The model writer takes the mean of the
early and late clock arrival for clock to output. At SS this left the late
arcs 24 to 30 ps below the tile's own paths in func and 32 to 45 ps in shift,
and the early ones 23 to 29 and 30 to 43 ps above them, at FF 14 to 18 and
17 to 26 ps. The script therefore moves each budgeted port's arcs so that
their entry at zero transition and least load equals the tile's worst path
at that port. Setup and hold at the inputs equalled those paths unmoved.

The views were set against OpenROAD's timer on the routed netlist with the
same parasitics and constraints, on nine functional ports and four scan
ports. Every arc of the handed-off views came within 1.7 ps of the netlist,
the views at most that much the less pessimistic (model_compare.rst), which
the chip should add to its margin. The views' rising clock tree paths lie
inside the earliest and latest sink arrival of the layout's own timing, 10
to 21 ps from them, so the chip balances against the arrival table of
section 4.

**Netlists and SPEF.** The routed netlist is the layout flow's own. The
netlist with supplies is written from the database with every cell, fill,
decap and tap cells included, for the chip's layout-versus-schematic check.
flow/handoff_spef.tcl extracts the parasitics as the flow's final report
does, with the kit's one set of extraction rules, so both SPEF files hold
the same parasitics, named for the corner they serve. The FF file equals the
flow's own SPEF, and the SS file differs from it only in how a few nets are
split into nodes, with net capacitances equal to 0.001%.

**SDC.** scripts/handoff_sdc.py writes constraints/func.sdc and
constraints/shift.sdc as plain SDC, line by line. Clocks, uncertainties,
case analysis, derates and exceptions stay as they are written, with each
port list spelled out as port names and buses. Each port delay that sign-off
counts from the register nearest the clock's mean arrival is counted from
the clock's edge, which the chip places at the mean arrival of section 4.
The sign-off command's SDC procedures are not sourced, and the driver and
load lines are left out, since the chip's own cells drive and load the pins.
The generated files name no machine path.

**Hold report.** flow/hold_report.tcl and scripts/hold_report.py list the
hold buffers of the layout by cause, corner and mode against the budget of
the tl_tile Specification, section 6.6. In run 15 the hold buffers take
1,048.5 um2, 2.64% of the standard-cell area, against the limit of 10%, and
those of the scan chains (77.6 um2) and of the macro pins (238.1 um2) are
within their budgets of 900 and 300 um2.

10 Estimates
============

The macros' timing and power views are typical only, and so are these
figures:

* the core_clk minimum period in the Liberty views, which covers the paths
  through the macros
* the hold buffers of the macro-pin cause and the hold slack of paths into
  the macros
* the power of section 8 and the IR drop, which rest on the macros' power
  and the IR budget per macro

No port arc of the Liberty views passes a macro, so the port budgets and
the port arcs rest on the standard cells alone.
