.. ----------------------------------------------------------------------------
.. first_placement.rst    Runs 2 and 4, first placements on the floorplan
.. ----------------------------------------------------------------------------

======================================
First placement (runs 2, 4)
======================================

1 Runs
======

Both runs take the synthesized netlist through floorplan, scan flop swap,
global placement, scan stitching and detailed placement on 8 threads. Timing
is read at the SS corner in func mode with placement parasitics, ideal
clocks, the 5% derates (10% on the macros), the stated uncertainties, scan
flops and clock gates. No setup repair runs before the clock tree.

====================================  ==============  ==============
Figure                                Run 2 (W = 16)  Run 4 (W = 8)
====================================  ==============  ==============
Core outline (um)                     304.1 x 427.7   299.4 x 421.2
Utilization at floorplan              51.8%           51.7%
Utilization after placement           53.1%           53.0%
core_clk worst setup slack (ps)       -17.1           -8.7
link_clk worst setup slack (ps)       +29.2           -102.2
Total negative slack (ps)             -20.3           -308.4
Scan chains                           16 x 4,405      16 x 4,300
====================================  ==============  ==============

2 Paths
=======

In run 2 the worst core_clk path was the scheduler's credit flag update, a
ripple of full adders from ``last_class`` to ``hdr_ok``. In run 4 it is the
same update, from ``gnt_dcred_q`` to ``data_avail``, 8.7 ps short. The report
of run 4 shows the link path below.

.. code-block:: text

   Startpoint: g_link[0].u_link_tx.rd_bin[3]   (link_clk)
   Endpoint:   g_link[0].u_link_tx.port_data[12] (link_clk)
     108.1  rd_bin[3]/QN              SDFHx1
     266.5  _08523_/Y  fanout 8       OR2x2
     562.9  rebuffer27331/Y fanout 14 BUFx3
     848.0  _11260_/Y  slew 215       AND5x1
    1017.0  port_data[12]/D           SDFHx1
     914.8  data required time
    -102.2  slack (VIOLATED)

The link side of ``link_tx`` selects one of 32 halves of its FIFO straight
into the port register at the south edge. The placer pulled the FIFO of
link0 away from the pins in run 4, so the wire and the select no longer fit
one link cycle.

3 Density and congestion (run 2)
================================

The south band, the bottom 120 um with the link FIFOs, was at 40.2% of its
row area, with the worst 10 um bin at 64.4% and no bin above 70%. The
global-route estimate used 25% of the resources, with 27 overflowed edges,
15 of them in one column of the south band at x 88 to 94 um, each one or two
tracks over. The band height of the plan (R8) therefore holds.

4 Fix and open items
====================

The FIFO read of ``link_tx`` gets its own register ahead of the port
register, which costs one link cycle of latency on transmit and no
throughput. The scheduler's flag update is within the 62 ps allowed at this
stage. The reset pin on the west edge uses most of its 1.0 ns bound to the
far link, and the floorplan check found no fault on either placed design.
