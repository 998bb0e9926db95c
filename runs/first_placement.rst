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

5 Floorplan check
=================

The utilization item of the floorplan check judged its figure only on a
floorplan DEF. The continuous integration gives it the placed DEF, so the
item passed at any figure. It now takes the starting utilization from the
placed DEF's cells that synthesis made, at their synthesized size with flops
as scan flops, with the macros, over the core, and fails when that lies more
than 1.5 points from 52%, the margin that the floorplan branch already had.
On the netlist and placement of commit a5a9737, the RTL of run 6 rebuilt for
this, the item reads 51.8%, the figure at which the outline was frozen.

The figures below come from the steps of the continuous integration at
commit 0f9468e on 4 threads, and from the bad input
tests/cases/check_floorplan_grown_cells.tcl. That case adds copies of logic
cells worth 5% of the synthesized cell area (19,434 cells, 1,778.9 um2) to
the placed DEF and to its netlist. The case and the check on its output ran
with the flow's command line of ``make ci-floorplan``, shortened to
``make ... run`` below.

.. code-block:: sh

   make place PNR_THREADS=4
   make export-stage STAGE=3_place PNR_THREADS=4
   make ci-floorplan PNR_THREADS=4
   make ... run RUN_SCRIPT=tests/cases/check_floorplan_grown_cells.tcl \
     CHECK_DEF=build/export/3_place.def \
     CHECK_NETLIST=build/pnr/results/asap7/tl_tile/base/1_2_yosys.v \
     BAD_DEF=grown_cells.def BAD_NETLIST=grown_cells.v
   make ... run RUN_SCRIPT=scripts/check_floorplan.tcl \
     CHECK_DEF=grown_cells.def CHECK_NETLIST=grown_cells.v

The item's figures before and after the change are listed in the following
table.

===================  ==========  ===============  ======  ======
Input                Starting    After placement  Before  After
===================  ==========  ===============  ======  ======
Placed DEF           52.4%       53.9%            pass    pass
Grown cells          53.8%       55.3%            pass    FAIL
===================  ==========  ===============  ======  ======

.. code-block:: text

   FAIL: starting utilization 53.8%, target 52% within 1.5 points, 55.3% after placement (55.6% with taps)
   check_floorplan: 1 failed

Every other item passed on the grown cells. The moved-pin and cut-supply
cases still fail on their own items alone, with the utilization item at
52.4%. The netlist of commit 0f9468e has 163,766 cells against 158,208 in
run 6, so its starting utilization is 52.4%, not the 51.8% of the frozen
outline, and stays within the margin. A netlist of another RTL shares most
instance names with the DEF. Run 6's netlist on this DEF read 51.2% and
passed, so the item relies on the continuous integration giving it the
netlist of the same build.
