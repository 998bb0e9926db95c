.. ----------------------------------------------------------------------------
.. held_turns.rst    Run 23: held turns, ended CfgWr0 and smaller TX FIFOs
.. ----------------------------------------------------------------------------

==============================================================
Run 23: held turns, ended CfgWr0 and smaller TX FIFOs
==============================================================

1 What was run
==============

Three defects seen at the ports of release 1.3 were repaired in the RTL,
each with a test in the testbench that fails before its repair, and two
layout figures that the repairs of release 1.3 had made worse were brought
back. The trial layouts of this record were each built with ``make synth
layout final-files`` inside the frozen outline, or from the placement of
one of them, on a machine with 15 cores and 47 GB. They are listed in the
following table; run 23 is the layout that ``make signoff`` built for
release 1.4 (runs/, release 1.4).

=====  ========  ===============================================================
Trial  Commit    Content
=====  ========  ===============================================================
L1     27b7940   the held-output rule before the pointer followed the turn, the
                 answer turn per input, the CfgWr0 repair; 20 TX FIFO entries,
                 ICGx3 gates
L2     9a00b73   every RTL repair of this record, 17 TX FIFO entries with the
                 two-entry start, ICGx5 gates copied for 32 registers
L3     b7ac7d7   L2's placement, gates copied for 24 registers, clock tree and
                 routing at 6 threads
L4               L2's placement, gates copied for 16 registers, at 6 threads
C0-C9  86dc33e   clock tree trials on the placement of the answer-turn repair
                 alone (section 4)
=====  ========  ===============================================================

2 Defects and repairs
=====================

The defects, their causes and their repairs are listed in the following
table, with the run of the testbench that now covers each.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Defect
     - Cause
     - Repair
   * - An input busy with TLPs to other outputs never got a link output:
       an uplink write for link3 waited more than 6,000 core cycles while
       links 0 and 1 streamed to link3 (credits, +test=busy_input)
     - the turn of an output passed only among the inputs ready in the
       cycle of a grant, so an input that was ready one cycle in four was
       skipped whenever the output was granted in another cycle
     - an input waits for an output when its order and credits allow it;
       the turn is the first waiting input, the pointer follows the turn,
       and an output granted past the input of its turn is held for it;
       at most 14 grants to others, proved at W = 8
   * - UR completions for a down link starved while the other links kept
       up_tx busy (link_down, design review finding B1)
     - the answer turn of the down links stepped every cycle, so the
       answered request was ready for its own port one cycle in four
     - an answer turn per input, held on link K while the input has a
       non-posted candidate for K; the held-output rule bounds the rest
   * - A CfgWr0 to the tile with a malformed Length was executed and
       completed with SC (config)
     - tlp_parser took a configuration access to the tile from Fmt, Type
       and Device, without the Length test of its malformed flag
     - the access needs a Length of 1 to 32; a malformed CfgWr0 is ended
       with UR and writes no register

The bench list with the new tests was run under the sign-off command's
bench check on the RTL of release 1.3, where config, credits and link_down
failed (14 of 17 items), and on the RTL with the held-output rule before
the pointer followed the turn, where all 17 items passed. The two TX FIFO
changes passed all 17 items on their own, without the scheduler repairs;
the final RTL's bench ran in the whole sign-off run (runs/, release 1.4). +test=busy_input, which runs all
nine mixes of 24, 28 and 32 DW writes and is outside the bench list's time
budget (``make bench-extra``), failed on the RTL of release 1.3 at 4 of 4
seeds for every mix with 28 or 32 DW uplink writes. On the repaired RTL it
passed at seeds 1 to 4: the write for link3 left 44 to 109 core cycles
after the tile took it, behind at most 16 TLPs of links 0 and 1. The UR
completions of link_down, checked against the bound of 15 grants, passed
at seeds 1 to 4 in the other simulator.

3 The turn bound
================

The first version of the held-output rule left the pointer in place at
every grant but one to the input of the turn. Its proof held only under the
assumption that a waiting input keeps waiting until it is granted. Without
it, a bounded check found 22 grants to other inputs at step 24 while one
input waited in every cycle: an input of the turn whose waiting came and
went, as happens when other inputs of its class take the credit that its
TLP needs, kept the turn and allowed two more passes each time. The pointer
now follows the turn. The proof at W = 8 then holds with no assumption on
the free inputs, with a bound of 15 (14 grants to others reached by a
cover), in 9 min 17 s for the whole of tests/formal, and fails with the
holds removed, with the pointer left in place and with a pointer that moves
at every grant.

4 TX FIFO and starting utilization
==================================

The 20-entry TX FIFOs of release 1.3 put the starting utilization at 54.1%
of the frozen core. The link side now publishes a release pointer, which
runs through a TLP's entries from its start, one per link cycle, and the
freed count reaches the scheduler without a register. With 17 entries,
back-to-back largest TLPs kept the link rate, but a probe bench with the
synchronizer inputs delayed by 0.5 or 0.95 ns and drifting clocks counted
up to 3 and up to 17 idle link cycles per 1000 with 3-half TLPs ahead of a
largest one. A TLP now starts once its first two entries are in the FIFO;
the loop fell from 20 ns (22 ns at the crossing limit) to 16 ns (18 ns),
and the probe counted no idle cycle in 36 runs. Starting a TLP after one
entry also passed the probe, but leaves no margin when a core reset stops
the writer inside a TLP. The synthesized netlist took 36,414 um2 at
scan-flop size against 37,792 um2 before, and the floorplan check read
53.1% on L2, within 52% and 1.5 points.

5 Clock trees
=============

On the placement of the answer-turn repair, C0 (the flow of release 1.3)
gave a core_clk insertion of 400.7 ps at SS. The latest sinks were TX FIFO
store registers near the middle of the tile, where each gate copy, an
ICGx3, drove its 16 to 32 registers with an 81 ps edge and needed one or
two buffer levels below it. ICGx5 has the same clock pin load and a 53 ps
edge (C3): 1,454 tree buffers instead of 3,210, and 378.6 ps routed. A
larger root (C2) or repeaters at most 80 um apart (C1) gained nothing.

On L2 the same setting gave 409.1 ps, with skew 67.8 ps: gate copies of 32
registers spread up to 51 um wide still drove two BUFx8 levels. The figures
of the layout reports of L1 to L4 are listed in the following table.

=====================================  ========  ========  ========  ========
Figure                                 L1        L2        L3        L4
=====================================  ========  ========  ========  ========
core_clk insertion at SS, ps           388.7     409.1     370.3     375.5
core_clk skew at SS, ps                43.1      67.8      48.5      43.4
link_clk insertion at SS, ps           334.4     330.9     325.8     323.0
Setup at SS in func, ps                +3.3      +10.5     +32.6     +26.5
Hold buffers, macro pin, um2           238.1     266.5     282.0     329.9
Hold buffers, domain crossing, um2     414.5     495.5     502.9     477.9
=====================================  ========  ========  ========  ========

Copies of 24 registers were taken for run 23. L3 and L4 ran the tree step
and routing at 6 threads. Run 23, ``make synth layout final-files`` at
commit b7ac7d7 at 8 threads in 7 min 26 s, came out equal to L3: the
flow's ECO found setup at +23.2 ps and hold at +9.3 ps with no failing end,
and the layout report gave the figures of L3, listed in the following table
with the other corners.

==================================  ==========  ==========  ==========
Figure, run 23                      SS          TT          FF
==================================  ==========  ==========  ==========
core_clk insertion from the pin     370.3 ps    292.3 ps    251.5 ps
core_clk skew                       48.5 ps     38.6 ps     35.2 ps
link_clk insertion from the pin     325.8 ps    265.8 ps    235.2 ps
link_clk skew                       35.8 ps     38.3 ps     42.8 ps
==================================  ==========  ==========  ==========

The domain crossings took 502.9 um2 of hold buffers, 2.9 um2 over their
budget of 500 um2 (Specification, section 6.6); all hold buffers took
1,475.2 um2, 3.57% of the standard-cell area. The miss is listed in
signoff/pending. The floorplan check on run 23 read a starting utilization
of 53.1% and 54.7% after placement, and 16 chains of 4,515 flops. The
hand-off views were built from run 23 (8 min 2 s) and committed.
