.. ----------------------------------------------------------------------------
.. placement_timing.rst    Runs 5 and 6, placed setup timing closed
.. ----------------------------------------------------------------------------

===================================
Placement timing closed (runs 5, 6)
===================================

1 Cause
=======

Run 5 repeated run 4 with the RTL of the finished link units and missed
core_clk by 236.9 ps. The path ran from the last grant's data credits,
``u_sched.gnt_dcred_q``, through the debit select and two 12-bit subtracts in
series, consumed count plus debit and limit less that sum, into the clamped
``data_avail`` flags. It held a ripple of about 11 full adders. The placer
moved it from -8.7 ps in run 4 to -236.9 ps in run 5, so its depth, not its
placement, was the fault. link_clk missed by 12.6 ps on the read of the link
transmit FIFO to the south-edge port register (run 4: -102.2 ps).

2 Fixes
=======

The scheduler now forms the room ahead of the last grant's debit from
registers alone, beside the debit select. The upper bits of each link limit
are compared with the consumed count and with the count plus one, and the
borrow out of the low bits picks the result, so the debit of 0 to 8 reaches
only a narrow subtract and the clamp. The uplink keeps one room register per
class. The new update was proved equal to the old one at every port by
k-induction, at W = 8 and W = 16. link_tx has a read stage that holds the
selected half ahead of the port register, at one link cycle of latency.

3 Result
========

The figures below come from the placed design at SS in func mode, with
ideal clocks and placement parasitics.

=============================  ===========  ===========
Figure                         Run 5        Run 6
=============================  ===========  ===========
core_clk worst setup (ps)      -236.9       +17.3
link_clk worst setup (ps)      -12.6        +34.3
Total negative slack (ps)      -816.1       0
Standard cells                 156,384      158,208
=============================  ===========  ===========

The worst core_clk path is now stage S2 itself, from the grant registers of
the last edge through the masks and the wavefront arbiter to the slot of the
new grant.

.. code-block:: text

   Startpoint: u_sched.gnt_dbeats_q[12]
   Endpoint:   u_sched.gnt_slot_q[29]
     1036.6  load_slew31467/Y  fanout 9   BUFx3
     1134.7  u_sched._19498_/Y            OA331x1
     1150.1  gnt_slot_q[29]/D             SDFHx1
     1210.0  clock edge less 40 ps uncertainty
       17.3  slack (MET)

The worst link_clk path starts at ``g_link[1].u_link_rx.ready_last`` and ends
at the receive FIFO's write pointer, +34.3 ps. In shift mode the worst setup
slack is +4,469.9 ps. Hold is not judged before the clock tree, and the clock
tree, routing and the shift-mode hold across the two trees are still to come.
