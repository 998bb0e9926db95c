.. ----------------------------------------------------------------------------
.. shared_holds.rst    Run 24: shared holds and balanced scan clock trees
.. ----------------------------------------------------------------------------

==============================================================
Run 24: shared holds and balanced scan clock trees
==============================================================

1 What was run
==============

One defect seen at the uplink port of release 1.4 was repaired in the RTL,
with a test in the testbench that fails before the repair, and the hold
buffers of the domain crossings, which release 1.4 left 2.9 um2 over their
budget, were brought back within it. The trial layouts of this record were
each built with ``make synth layout final-files`` inside the frozen outline,
at 8 threads, on a machine with 15 cores and 47 GB, and measured with ``make
-j 6 layout-report``. They are listed in the following table; run 24 is the
layout that ``make signoff`` built for release 1.5 (runs/, release 1.5).

=====  ========  ===============================================================
Trial  Commit    Content
=====  ========  ===============================================================
M1               the first held-output share (c295285), the scan clock trunk
                 and the scan clock balance
M2               M1 with each macro clock leaf buffer connected one level up,
                 where it stood
M3     9f3951e   M1 with each macro clock leaf buffer connected one level up
                 and moved beside the buffer that it passes
M4     037133b   M3 with the share of 88637e8 and 037133b (section 2); run 24
                 is its rebuild
=====  ========  ===============================================================

2 Defect and repair
===================

With links 0 and 1 streaming writes to the uplink and link 2 writing to the
uplink and to link 3, up_tx_valid was low in 45 to 76 of 4,000 watched
cycles, although links 0 and 1 held writes for it with credit (Interface
Specification, section 10). An output granted past the input of its turn is
held for that input, and a held output took requests from that input alone.
When the input was still sending a TLP to another output, the held output
had no request and idled.

A held output now takes the requests of the inputs for which no output is
held while its own input still sends an earlier TLP, up to the cycle of its
last beat; at other times it takes its input's requests alone, and the held
input still requests only the outputs held for it (c295285). The readiness
of the held input is read from its own registers, so the request path of the
scheduler gains no logic level.

The proof of the turns found a defect in that first form. The input was
counted as not ready during any TLP, also one granted for another of its
held outputs after its hold began. A search for a loop of sched's whole
state found one of period 3 in which link 1 waited for the uplink in every
cycle and was never granted it: link 3 took the uplink through the share
every third cycle with a 3-beat request, link 1 took link 3's output, also
held for it, with one-beat completions, and the hold of link 3's output
formed again through link 0's grants. An input granted a TLP while outputs
are held for it now counts as ready from the next edge until no output is
held for it (88637e8). On that form the credits run and uplink_share each
saw one idle cycle of up_tx: a hold ends at the edge after its input is
granted the output, and in the cycle between, the output, still held for an
input now counted as ready, took no other request after a one-beat TLP. The
held input no longer counts as ready for an output granted to it on the
last edge (037133b). The bound and its proof are given in section 4.

The credits run of the bench list now ends its busy-input cases with this
traffic (1 to 32 or 1 to 8 DW, and 32 DW), and ``+test=uplink_share`` (``make
bench-extra``) watches all three mixes for 4,000 cycles each (39c7d56). Both
fail on release 1.4 and pass after the repair, as listed in the following
table of idle cycles among the cycles in which links 0 and 1 held uplink
writes with credit.

==============================  ==========================  ==========
Run and seeds                   Release 1.4                 Repaired
==============================  ==========================  ==========
uplink_share, simulator, 1-6    1 to 32 DW: 46 to 78;       0, 0, 0
                                1 to 8 DW: 36 to 70;
                                32 DW: 6 to 14
credits, simulator, 1-5         17, 24, 8, 13, 19 of 1,000  0
                                and 5 to 10 of 2,500
credits, Verilator, 1-6         10 to 32 of 1,000 and 3 to  0
                                11 of 2,500
==============================  ==========================  ==========

With the case folded in, the sign-off command's bench check passed 17 of 17
items on the first form of the repair, the twelve runs taking 44.6 s against
its 40 s note (45.1 s in release 1.4), and 17 of 17 on the final form at
037133b, taking 52 s while a layout ran beside it. The table above was made
on the first form; on the final form uplink_share passed at seeds 1 to 4
with no idle cycle in any watched cycle.

3 Hold buffers of the domain crossings
======================================

In shift and in the capture cycles of a scan test both trees hang off
scan_clk, and the paths between them are timed for hold. In run 23 the core
tree's sinks arrived about 40 ps after the link tree's at SS and 16 to 24 ps
at FF, and the crossings from the link tree into the core tree took 502.9
um2 of hold buffers. Two causes were found in the flow's own log. scan_clk
fed both multiplexers through one wire that timing repair buffered only after
global routing, so the hold repair after the tree saw slews of 1.45 ns at the
multiplexers' scan inputs and arrivals that the routed tile does not have;
and nothing matched the two trees' depths under scan_clk.

The flow now builds the scan clock trunk before the tree, a BUFx12f at the
centre of the core and a BUFx6f halfway to each multiplexer, whose arrivals
at the two scan inputs were within 0.2 ps of each other in a trial on the
placement of run 23. After the tree, the scan input of the link multiplexer
passes BUFx2 cells until the mean scan_clk arrival at the link tree's sinks
is within half a cell of the core tree's at SS. In trials M1 to M3 the means
at SS after the tree were 834.6 to 835.7 ps and 784.7 ps, and one cell
brought the link tree to 829.8 ps (Specification, section 11).

Trial M1 took the crossings to 189.3 um2, but the macro pins to 318.1 um2
against their budget of 300. Their 50 ps input hold applies at FF, and the
tree of M1 clocked the macros 19.9 ps after its earliest sink at SS, against
1.8 ps in run 23. The tree gives each macro clock pin a leaf buffer of its
own. M2 connected each such buffer one level up the tree, past a buffer
that clocks other branches, which took the macro-pin buffers to 192.7 um2,
but the leaf buffers lengthened the wires of the upper nets, and core_clk
insertion rose from 380.7 to 384.3 ps at SS, over the 383.9 ps of run 20.
M3 also moves each leaf buffer beside the buffer that it passes, so the
upper net gains one buffer input and no wire. M4 is M3's flow on the final
form of the share. The figures of the layout reports are listed in the
following table.

=====================================  ========  ========  ========  ========  ========
Figure                                 Run 23    M1        M2        M3        M4
=====================================  ========  ========  ========  ========  ========
core_clk insertion at SS, ps           370.3     380.7     384.3     382.8     364.2
core_clk skew at SS, ps                48.5      49.8      73.3      68.3      67.4
Macro clock pins at SS, earliest, ps   323.6     350.8     311.0     314.5     296.9
link_clk insertion at SS, ps           325.8     331.8     330.3     330.9     313.9
Setup at SS in func, ps                +32.6     +15.9     +0.5      +19.5     +39.8
Hold at FF, ps                         +9.3      +5.1      +8.8      +8.7      +8.6
Hold buffers, scan chain, um2          148.5     169.3     170.2     172.2     169.3
Hold buffers, macro pin, um2           282.0     318.1     192.7     225.2     174.0
Hold buffers, domain crossing, um2     502.9     189.3     181.4     181.9     200.4
Hold buffers, register and port, um2   541.8     352.3     430.7     405.3     400.8
All hold buffers, % of cells           3.57      2.52      2.39      2.42      2.32
=====================================  ========  ========  ========  ========  ========

The setup figure of M2 is the flow's own after its ECO stage, which found
-5.7 ps on eight uplink port registers and resized 18 cells; the others are
the layout report's. The trees of M1 to M3 lay 13 to 16 ps deeper from the
multiplexer than that of run 23, and M4's 4 ps shallower, each on its own
placement of a slightly different netlist; core_clk insertion stays listed
at 364.2 ps against 350 ps. On M4 the scan clock balance read means of
748.3 and 716.6 ps at SS after the tree and placed one BUFx2, which took
the link tree to 761.5 ps.

On M4 the floorplan check read a starting utilization of 53.1% and 54.6%
after placement, and 16 chains of 4,517 to 4,518 flops. The hand-off views
were built from M4 and committed; those of 91e23bb were M3's.

4 Bound on a waiting input's turn
=================================

The share changes the bound of the Interface Specification, section 9, and
the Specification, section 5.2: an input that waits for an output in every
cycle is granted it before 50 grants of the output to others, at most
4 x (2 passes + 7 shared cycles + 1 grant) + 9 = 49, with the beat count of
a grant left free up to 7. The proof's k-induction lemma adds to the two
passes of each turn one grant for each cycle in which the held input still
sends the TLP that it was granted before the hold, read from sched's busy,
last-grant and read-turn registers.

The first form of the share has no bound (section 2). Its proof ended
undecided, and a search for a loop of sched's whole state found the
starving loop in 7 steps. The mutant checks of release 1.4, bounded searches
for the bound, did not decide at the depth that 49 needs (56 cycles, over
20 minutes each), so they are now searches for a loop of sched's whole
state in which one input waits in every cycle, is never granted and sees
its output go to another input. The state is bound from a list that
tests/formal/write_loop_bind.py generates from sched.v, and the script stops
when a register bit of sched is missing from it, as it did with held_sent or
held_last taken out of the list. At 8 cycles the search missed the mutant
with held_ready forced low; at 10 it finds its loop at step 9 (0818ae1).

``tests/formal/run.sh`` at commit 0818ae1 ran from 02:52 to 03:41 (UTC),
48 min 29 s, one job at a time on one thread beside the sign-off run of
release 1.5, and exited 0. Its lines are listed in the following table.

==================  ======================  ========  ========  ========
Line                Check                   Result    Expected  Time
==================  ======================  ========  ========  ========
queue_tail          proof                   PASS      PASS      1 s
hold_load           proof                   PASS      PASS      8 s
header_write        proof                   PASS      PASS      1 s
fair_turns          bound of 50, k-ind.     PASS      PASS      26 s
loop                no loop in sched, 10    PASS      PASS      307 s
loop_hold           holds removed           FAIL      FAIL      77 s
loop_kept           pointer kept            FAIL      FAIL      84 s
loop_pointer        pointer at every grant  FAIL      FAIL      89 s
loop_ready          held_ready forced low   FAIL      FAIL      302 s
fair_turns_worst    49 grants reached       FAIL      FAIL      2,014 s
==================  ======================  ========  ========  ========

The worst case reaches 49 grants to others at step 51 with TLPs of 7 beats,
which the fields allow and the tile never makes; its largest TLP takes 5
uplink beats, and the smallest bound for such TLPs is not established. The
proofs run at TX_ENTRIES = 20; the turns proof also passes at 17, the
tile's own setting (26 s, outside run.sh). The scheduler unit bench
(tests/unit/sched_tb.sh, compiled on one thread) passed 80 of 80 runs on
037133b in 16 min 6 s.

5 Open
======

- core_clk insertion, 364.2 ps at SS against 350 ps, listed.
- A held input that stops waiting without a grant leaves its output idle
  for the one cycle in which the hold still acts.
- The bench's test of an idle uplink judges "holds a write" by its own
  allowance of 40 core cycles from the partner's last half, and "with
  credit" by a margin of 16 header and 136 data credits; the specification
  fixes no such latency.
- The workload run notes the uplink rate below 1000 beats per 1000 cycles
  but does not fail on it; the new case fails on any idle cycle.
