.. ----------------------------------------------------------------------------
.. six_repairs.rst    Runs 21 and 22: six RTL repairs
.. ----------------------------------------------------------------------------

==========================================
Runs 21 and 22: six RTL repairs
==========================================

1 What was run
==============

Six defects were found at the ports of release 1.2 and repaired in the RTL,
each with a test in the testbench that fails before its repair. A review of
the changed architecture then found nine faults (tl_tile Design Review,
section 3), of which one, B5, changed the scheduler again. Two layouts were
built, each with ``make synth layout final-files`` in one piece inside the
frozen outline, on a machine with 15 cores and 47 GB:

- Run 21, at commit 1567cd5 (the six repairs), 10 min 1 s.
- Run 22, at commit ef2ae2e (with B5), about 10 min. Its layout report, the
  floorplan check and the hand-off views were made on the same build.

The whole sign-off run was not made for either layout. Of the sign-off
command's checks only design and bench ran on the RTL of run 22, and slack,
electrical and crossings on its layout (section 4). So none of the RTL of this round
is signed off.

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
   * - A request held for a down link both answered with UR and sent
       (link_down)
     - sched recorded the diagonal that carries an answered request as the
       group granted on the last edge, so on the next edge the entry was
       still a head of its own group (K, NP) and was sent when link K was
       up again
     - sched records the granted entry's own group; an assertion checks
       that no entry is granted on two edges in a row
   * - An input starved under paced uplink credit (credits)
     - the priority diagonal moved with time alone, 30 steps in 25 cycles
     - each output keeps the turn of one input and claims for it; the
       least recently chosen claiming output picks the wavefront copy; at
       most 24 grants to others, proved at W = 2
   * - Uplink data credits lost after a malformed TLP (config)
     - the credit beat carried at most 8 data credits, and the rest of a
       refund of up to 248 was dropped
     - data-only beats, up_tx_cr_data 9 to 15 for 1 to 7 credits, in the
       cycles without a header beat
   * - A link output idle about one cycle in 55 with largest TLPs
       (uplink_to_link)
     - 16 TX FIFO entries left out whole-TLP storage and the 5-entry grant
       rule from the loop of at most 23 ns
     - 20 entries with a 40-state Gray pointer, sized in the Specification,
       section 6.2
   * - link_rx's pointer assertion on a legal pair of minimum resets
       (reset_core)
     - the forced clear follows the other domain's release by up to three
       synchronizer edges, which the check did not allow
     - the checks in link_rx and link_tx judge a clear that changes a
       published pointer
   * - Nonzero Lower Address in completions of non-memory requests
       (config)
     - tlp_parser and buf_ctrl took the address of every request that is
       not a configuration request
     - Lower Address only for MRd and MRdLk, 0 in every other completion

The bench of the final commit was run on the RTL before the repairs (commit
49651dc) and on the RTL of run 22, under the sign-off command's bench check.
The first failure of each run is listed in the following table.

================  ================================================  ==========
Run               RTL before the repairs                            Run 22
================  ================================================  ==========
link_down         answered and forwarded: MRd from link2 answered   pass
                  with UR at link2 and then sent to link3
credits           link0 waits for 2 TLPs of others at a 25-cycle P  pass
                  credit, at most 1 (grants 0/8)
config            P credits 32/8 at idle after an MWr with Length   pass
                  0, expected 32/256; Lower Address 40 on an IORd
                  completion
uplink_to_link    link2 idle in 18 of 1000 link cycles with         pass
                  largest TLPs
reset_core        link_rx: write pointer cleared while the reader   pass
                  runs
other seven runs  pass                                              pass
================  ================================================  ==========

Under the other simulator all 12 runs of run 22's RTL passed as well. The
runs took under 40 s together in the check (no note), and the fastest of
three serial passes took 28.2 s. The unit benches passed (ingress 8 of 8,
link 60 of 60, scheduler 80 of 80, down-link 8 of 8), and so did the
proofs of tests/formal, the fairness proof in 8 s and its mutant failing in
40 s as it must.

Two bench changes came out of the runs. A paced single-beat write could carry
an address above 4 GB in a 3 DW header, which drops the upper bits, so it
went to a link and crossed the paced case; such writes now take a 4 DW
header. With writes of any size a link idled for 1 to 5 link cycles within
the first 5 link cycles of a stream, when a longer TLP follows a short one
into the empty TX FIFO and waits until it is whole. The first 20 link
cycles of each stream are now counted apart as a figure (0 in run 22), and
the rate is judged over the 1000 link cycles after them, where the RTL
before the repairs still fails.

The bench also measures the first half of a new transmit session after R
rises, with TLPs waiting and the partner's limits known. Over 48 sessions
it came 26 to 31 link cycles after R in Verilator at seed 1 and 26 to 32 in
the other simulator, and over 16 sessions 26 to 33 at seed 3. The
specifications give 26 to 33, where they gave about 15.

3 Review
========

The review's B5 was the turn passing back to the input just granted out of
turn, which let it win twice while another input waited. It was mended in
commit ef2ae2e: each output claims in every cycle with a request, for the
first requester at or after its pointer. B1 is open: the UR of a request
held for a down link can starve while the uplink is saturated at a fixed
phase of the down-link turn, which the 24-grant bound does not cover. It
needs a per-input answer turn, which this round does not make, and it has
no test yet.

4 Layout figures
================

The flow's ECO report and the project's layout report of both runs are
listed in the following table, against run 20 (release 1.2).

==============================  ============  ============  ============
Figure                          Run 20        Run 21        Run 22
==============================  ============  ============  ============
ECO setup, flow extraction      +15.3 ps      +1.5 ps       +1.1 ps
ECO hold, flow extraction       +6.3 ps       +6.8 ps       +5.5 ps
Router violations               0             0             0
core_clk insertion, SS          383.9 ps      390.6 ps      420.6 ps
link_clk insertion, SS          341.7 ps      315.8 ps      325.9 ps
Skew, core_clk / link_clk       47.0 / 34.3   52.0 / 41.2   46.4 / 33.7
Hold, SS / TT / FF              +29.7 /       +23.8 /       +24.5 /
                                +18.4 / +6.2  +15.3 / +8.7  +14.8 / +5.6
Hold buffers                    1,299.2 um2   1,470.5 um2   1,089.2 um2
Hold buffers, macro pin         279.1 um2     325.2 um2     218.7 um2
                                              (over 300)
Hold buffers, domain crossing   431.2 um2     441.7 um2     468.5 um2
SLVT share                      5.51%         7.89%         6.25%
Utilization, cells and macros   56.0%         58.0%         57.6%
Starting utilization            52.4%         54.1%         54.1%
Flip-flops (synthesis)          70,824        75,259        75,279
==============================  ============  ============  ============

The sign-off command's slack and electrical checks ran on the layout of
run 22 alone (``signoff run ... --only slack,electrical -j 6``, 41 min on a
busy machine) and passed, 39 of 39 and 13 of 13 items. Setup at SS is
+10.2 ps in func, from an uplink data input port into its port register in
the uplink parser, and +4,461.9 ps in shift. Hold is +21.4, +13.1 and +4.5
ps at SS, TT and FF in func, and +24.3, +15.6 and +5.7 ps in shift; the
paths through the macro pins are estimates. The worst S2 path, from a window entry of the uplink input into
sched's grant registers (gnt_dbeats_q), has +98.2 ps at SS in func.

The crossings check also ran on run 22 alone (``--only crossings -j 4``,
264 s) and passed all 8 items, with the TX FIFO's 40-state Gray pointers
behind their synchronizers; it judges structure only and leaves the Gray
coding to the bench's one-bit assertion.

The setup margin of the flow fell from +15.3 to about +1 ps. The claim
choice lengthens S2 by about three gate levels, and the deeper TX FIFO
lengthens the link side's read loop.

The core_clk tree of run 22 is 30 ps later than run 21's from its root
multiplexer (397.1 against 366.6 ps to the latest sink, 374.2 against
338.6 ps to the earliest), on a placement that differs only by the
scheduler change of B5; the multiplexer itself is unchanged (23.5 ps). The
insertion target stays open in signoff/pending with both figures.

The starting utilization, 54.1% against 52% within 1.5 points, is the
other open target. The four added TX FIFO entries of each link are 4,224
flip-flops; at the size of the scan twins the netlist of run 22 takes
37,714 um2 with 30,739 um2 of macros in the frozen core of 126,461 um2.
The floorplan check lists it as open at its figure, and fails on the bad
input that adds 5% of the cell area (55.6%).

5 What was not run
==================

The whole sign-off run of the RTL of this round was not made, so rtl,
equiv, gatesim, drc, lvs, ir, power and the port audits have not judged
it; mutants and coverage ran in the continuous integration. On run 22 the scan shift bench passed on the
routed netlist, with 16 chains of 4,704 to 4,705 flops, and the four-state
reset check passed on the head's RTL; the clock power was not measured. The protocol models were not rerun for
the scheduler's turns, since their ordering and credit properties do not
rest on the arbiter's priority. B1 and B4 of the review have no test yet.

The continuous integration at commit 920f5aa passed all six steps in 16 min
21 s from a clean clone with an empty HOME, with lines and branches covered
at 99.7% and 99.3% and mutants caught at 90% (27 of 30) and 95% (19 of 20).
Its survivors are 6, 13 and 15, answered by the proofs of release 1.2, and
a new one, 102, an inverted bit 6 of the 8-bit repeat count in link0's
transmit unit. With that bit inverted at the adder's input the count still
runs through all 256 values, 0, 65, 2, 67 and so on, so the limits are
still repeated once in every 256 link cycles, only at another phase after
the link reset. The Interface Specification (section 4.1) asks for a repeat
at least once in every 512 link cycles and leaves the phase free, so no
test at the ports can fail on it without checking a phase that the
specification does not give. This answer is by reasoning; no proof was run.
