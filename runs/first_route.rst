.. ----------------------------------------------------------------------------
.. first_route.rst    Runs 7 and 8, clock trees, routing and sign-off
.. ----------------------------------------------------------------------------

====================================================
First routed tile and sign-off run (runs 7 and 8)
====================================================

1 Runs
======

Run 7 is the first layout of the tile through clock trees, global and
detailed routing, fill cells and the GDS merge, made by the flow at commit
5065a50. The whole sign-off run was made once on it, with the sign-off
configuration of commit 7d66a29. Run 8 repeats it from the clock tree with
the flow constraints of commit 4a95263, which add scan_clk so that the
repair after the tree also pads shift-mode hold. The project's layout report
was run on both; the figures of run 8 come from the report at commit
a1f58b0. Both runs were made on 8 to 10 threads.

2 Clock trees
=============

The first tree, built with the stock buffers and the macro clock pins taken
off the tree, reached 596 to 620 ps of insertion at SS. Three changes brought
it to 400 to 423 ps at placement. The tree is built of SLVT buffers of sizes
4 to 16 alone, the clock wires are estimated on M5, and the register clock
slew is held to 55 ps at SS. Skew is held to 30 ps.

The plan drove each macro clock pin one buffer level early. In the first
try, the 25 fF clock pins of several macros joined one net of the tree,
which slowed the buffers behind it by up to 358 ps, and hold repair then
inserted 33,607 buffers. With a buffer of its own for each macro, the
ungated nets near the leaves still lay up to 370 um from some macros,
because most registers are gated and the tree places the clock gates high.
The macro clock pins are now sinks of the register tree, balanced with the
registers, and hold repair pads macro inputs with HB delay cells.

3 Routing
=========

Detailed routing of run 7 first ended with 1,859 violations, of which 1,800
lay at the west edge of the five header stores in R0. Their pins are 24 nm
squares on every M4 track, and an M5 track crossed each one, so the router
reached them by vias that broke the spacing of their neighbours. Shifted by
half an M5 pitch, the R0 stores are reached along M4 as the MY stores are,
and detailed routing ends with no violation in runs 7 and 8. Global routing
used 26% of the tracks, with 0.4% of the die above full.

4 Layout report
===============

The figures below come from the project's layout report on the routed
tile. The extraction is the flow's, not sign-off's, so they differ slightly
from the sign-off figures. Insertion and skew are over every sink, the 30
macro clock pins included.

==================================  =================  =================
Figure                              Run 7              Run 8
==================================  =================  =================
core_clk insertion, SS / TT / FF    459.0 / 349.0 /    454.4 / 345.9 /
                                    292.2 ps           289.3 ps
core_clk skew, SS                   61.8 ps            60.3 ps
link_clk insertion, SS              362.5 ps           360.8 ps
link_clk skew, SS                   35.7 ps            33.9 ps
Shift insertion, core_clk, SS       not measured       716.7 ps
Setup slack, func, SS               not measured       +77.5 ps
Hold slack, func, SS / TT / FF      met                +11.7 / +6.7 /
                                                       +1.8 ps
Hold slack, shift, FF               -60 ps, 69 ends    -17.6 ps, 1 end
Hold buffers                        45,531, 2,924.6    48,505, 3,208.2
                                    um2 (7.12%)        um2 (7.76%)
Of which scan chain                 2,330.3 um2        2,336.4 um2
Of which macro pin                  352.5 um2          351.2 um2
SLVT share of instances             6.50%              5.68%
Instances, taps and fill aside      234,074            237,047
Utilization, cells and macros       56.8%              57.0%
==================================  =================  =================

In shift the trees hang off scan_clk, whose port on the west edge and
multiplexer add about 260 ps at SS. The one failing shift end of run 8 is
the scan input of ``g_link[3].u_link_rx.fc_hdr_limit[21]``. The scan
chains take four fifths of the hold buffers, since every hop is a direct
connection from QN to SI and the flow pads each to a 10 ps margin.

5 Scan shift
============

The scan shift bench loaded all 16 chains of the routed netlist of run 7
(4,328 and 4,329 flops), checked every flop against the chain order that
the layout recorded, and unloaded them through scan_out: it passed. On the
placed netlist with the scan input of one flop of chain 5 tied low
(tests/cases/scan_cut_chain.py) it reported 3,261 mismatches and failed.

6 Sign-off run
==============

The whole sign-off run on run 7 was started once, alone on the machine, with
two jobs and three times the usual time-outs. It had not finished when
these results were recorded, after 2 hours 50 minutes: its DRC had judged 31
of its 267 windows, and gate simulation 44 of its 96 runs. The mutant
check, which CI runs in full and passes, had not reported either. The
checks that had reported are listed in the following table.

===========  =======  ===============================================================
Check        Result   Figure or cause
===========  =======  ===============================================================
lock         pass     \-
design       pass     \-
structure    fail     18 lockup latches not listed (listed after the run)
placement    pass     \-
grid         pass     \-
equiv        pass     routed netlist against the RTL, scan_en and scan_mode at 0
crossings    fail     34,457 crossings without an entry (entries added after the run)
power        pass     activity from the workload run
rtl          pass     \-
coverage     pass     99.8% of lines, 99.2% of branches
macros       pass     \-
bench        pass     all 12 runs
lvs          pass     metal and vias traced to the cells' pins
ir           fail     4.44% on VDD, 3.82% on VSS, at the central header stores
electrical   fail     0.46 ns slew on the clock multiplexers' select inverters;
                      scan_in[9] without a buffer
parasitics   pass     \-
slack        fail     shift hold -69.9 ps at SS, 1,337 ends
corners      pass     \-
===========  =======  ===============================================================

Setup and hold in func mode pass at every corner: setup slack +90.2 ps at
SS, +192.1 at TT and +230.9 at FF, hold slack +17.0, +12.7 and +3.2 ps. In
shift, setup has over 4.3 ns to spare, and hold fails on two kinds of path.
The scan_in ports meet their first flops with the minimum input delay of 0,
which the flow's constraints leave without a hold check, and the first
stages of the synchronizers take data from the other tree, which scan_clk
clocks in shift; run 8 repairs the second kind in the flow. The DRC markers
of the judged windows, about 40,600, are mostly via rules of the power grid
between M4 and M8 (V5.M6.AUX.2, V7.M8.AUX.2, V4.M5.AUX.2) and M4 spacing.
The IR drop peaks at the header stores, whose supply pins reach only the
few M5 straps that cross their 8.36 um width.
