.. ----------------------------------------------------------------------------
.. release_1_1.rst    Runs 18 and 19: release 1.1
.. ----------------------------------------------------------------------------

==========================================
Runs 18 and 19: release 1.1
==========================================

1 What was run
==============

Release 1.1 changes release 1.0 in four ways: the parser reads the tile
flag through UPLINK (review row A6), the clock trees are built without
BUFx4f and with BUFx24, the flow repairs setup to 12 ps and the routed ECO
to 3 ps, and the hold reports class chains by the registers behind them,
with the budgets of the tl_tile Specification, section 6.6, corrected. The
H-tree and the wide clock routing rule are in the flow but off (runs/,
clock tree trials).

Run 18 was ``make signoff`` at commit 896c0c5 from a clean clone. It was
stopped during the hand-off views, once its layout was measured: the tree
step had built the new placement's core_clk tree from BUFx4f cells, and the
latest sink came at 428.9 ps at SS. Run 19 is ``make signoff`` at commit
225d0b8, with the buffer list of trial R5, from a clean clone with an empty
build folder, on a machine with 15 cores and 47 GB and nothing else
running. It ran under ``/usr/bin/time -v`` from 07:35:11 (UTC, 2026-12-25)
through synthesis, layout and the hand-off views, 39 min 29 s in all.

The built LEF and Liberty views then differed from the committed views of
release 1.0, which sign-off's rebuilt check holds equal to a fresh build,
so the run was stopped as its sign-off run began. The views and the four
integration tables were committed from that build (aa57b06), and the
whole sign-off run and the other steps of the recipe ran on the same build
folder at aa57b06, whose flow inputs equal those of 225d0b8. The scan shift
bench, the reset check and the clock wire table ran before the sign-off
run, the clock power table after it. The layout report ran on the build
between 07:49 and 08:02, beside the hand-off views, with the scripts of
225d0b8, which aa57b06 does not change.

2 The flow repeats exactly
==========================

Trial R5 and run 19 built the same tree from the same placement, with the
same figures at the ECO stage (setup +16.4 ps and hold +9.3 ps in the
flow's extraction, nothing changed). Detailed routing ended with no
violation.

3 Verdict
=========

The whole sign-off run failed on one item of the crossings check, and every
other check that had ended by 12:25 UTC passed; ir, macros, exceptions,
clocks, constrained, sdc, routing and goals were still running then, and
their verdicts are not recorded here (section 11). On chain 6 the scan
output of g_link[3].u_link_tx.u_wr_ptr_sync.meta[1], the first stage of the
write pointer's synchronizer in link3's transmit FIFO, went to the lockup
latch where the chain leaves the link tree, so the stage fed that latch
beside its second stage:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 7511 s
         fail synchroniser/g_link[*].u_link_rx.fc_ack: g_link[3].u_link_tx.wr_gray[1] to
         g_link[3].u_link_tx.u_wr_ptr_sync.meta[1]: stage 1 of 2 (g_link[3].u_link_tx.
         u_wr_ptr_sync.meta[1]) must feed one flip-flop of its own clock and nothing else,
         and feeds g_link[3].u_link_tx.u_wr_ptr_sync.sync[1], scan_lockup_6_6

The stitching kept a chain from ending on a synchronizer's first stage, but
not from leaving its tree on one, and the new placement put meta[1] last
on the link tree's part of chain 6; release 1.0's placement had not. Commit
c52dd09 moves such a stage ahead of the nearest flop of its own tree that
is no such stage and has no clear. Trial P1 built the layout again with it
from run 19's floorplan: meta[1] then feeds meta[2] on the chain, no lockup
latch follows a first stage, the chains keep their lengths and 16 lockup
latches, routing ended clean with setup +15.3 ps and hold +6.3 ps at the
ECO stage, and sign-off's crossings check alone passed 8 of 8 items on it.
No whole sign-off run includes the fix, so the item stays in
signoff/pending. The status lines of run 19, as the sign-off command
printed them (notes left out), are quoted below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 19 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 146 s
   PASS  design       14 of 14 items passed, 195 s
   PASS  bench        17 of 17 items passed, 247 s
   PASS  structure    7 of 7 items passed, 259 s
   PASS  placement    4 of 4 items passed, 473 s
   PASS  coverage     3 of 3 items passed, 497 s
   PASS  grid         7 of 7 items passed, 901 s
   PASS  mutants      2 of 2 items passed, 1154 s
   PASS  equiv        6 of 6 items passed, 1808 s
   PASS  lvs          7 of 7 items passed, 2136 s
   PASS  rtl          6 of 6 items passed, 3208 s
   PASS  gatesim      24 of 24 items passed, 3295 s
   PASS  power        5 of 5 items passed, 5365 s
   PASS  drc          3 of 3 items passed, 5452 s
   PASS  electrical   13 of 13 items passed, 6881 s
   PASS  parasitics   3 of 3 items passed, 6899 s
   PASS  slack        39 of 39 items passed, 6924 s
   PASS  corners      11 of 11 items passed, 6925 s
   FAIL  crossings    7 of 8 items passed, 7511 s

Its figures, from the reports of the checks that ended: setup +24.2 ps at SS
in func (+4,480.5 ps in shift), hold +27.0, +16.2 and +8.1 ps at SS, TT and
FF in both modes, drc on 267 of the die's 1,333 windows with no marker
beyond the rules that stock blocks break, mutants 90% (27 of 30, one hung
mutant counted as caught) and 95% (19 of 20) with survivors 6, 13, 15 and
100, and the rtl check with every compare point proved. The IR analysis of
VDD had written a drop of 1.65% to its log (an estimate) before the run's
cut-off; the check's verdict was not out. runs/signoff.csv was not written,
since the record is written at the end of the run.

4 Figures of the project's own checks
=====================================

The layout report listed one missed target, core_clk insertion in func at
SS, 377.4 ps against 350 ps. Its other figures are listed below, at SS
unless a column says otherwise.

==========  ==========  ==========  ===========  ===============  ===========
Tree        Insertion   TT / FF     Skew         Hold buffers     SLVT share
==========  ==========  ==========  ===========  ===============  ===========
core_clk    377.4 ps    299.3 /     52.4 ps      1,385.8 um2,     7.08%
                        261.7 ps                 3.45%
link_clk    319.3 ps    254.4 /     50.5 ps
                        221.0 ps
==========  ==========  ==========  ===========  ===============  ===========

Hold in the layout report is +27.2, +16.9 and +9.1 ps at SS, TT and FF, the
same in func and shift, and the hold report of the hand-off views gives
+27.2, +16.9 and +9.3 ps (runs/, hold report). The scan shift bench on the
routed netlist passed, with 16 chains of 4,426 to 4,427 flops and the four
reset-synchronizer flops on chains 1, 5 and 7. The four-state reset check
passed.

5 Worst paths
=============

The worst paths of sign-off's timing in run 19 are excerpted below, from
build/signoff/tl_tile/timing/MODE/CORNER/ (times in ns, the clock paths
cut to the multiplexer and the clock pins).

Setup at SS in func, +24.2 ps, an uplink input port into its port register
of the uplink parser (tlp_parser, input 4). The port's input delay counts
from the reference register that the constraints pick near the mean clock
arrival, here a window register of input 3 clocked at 351.8 ps:

.. code-block:: text

   Startpoint: up_rx_data[176] (input port clocked by core_clk)
   Endpoint: g_input[4].u_parser.g_uplink.port_data[176]$_DFF_P_
        0.0255 ^ u_clk_rst.u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        0.3518 ^ g_input[3].u_window.age[46]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        1.4607   data arrival time
        1.5462 ^ g_input[4].u_parser.g_uplink.port_data[176]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
        1.4849   data required time
        0.0242   slack (MET)

Setup at SS in shift, +4,480.5 ps, from the lockup latch of chain 1 on the
link tree into a crossbar word register of output 3 (xbar) on the core
tree.

.. code-block:: text

   Startpoint: scan_lockup_1_1 (negative level-sensitive latch clocked by scan_clk)
   Endpoint: u_xbar.g_out[3].word_q[3]$_DFF_P_
        5.8498 v scan_lockup_1_1/CLK (DLLx1_ASAP7_75t_R)
       10.7643 ^ u_xbar.g_out[3].word_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        4.4805   slack (MET)

Hold at FF, +8.1 ps in func and in shift, a scan-chain hop from a word of
link1's transmit FIFO (link_tx, core tree) into the scan input of a
first-stage address register of input 3's parser (tlp_parser). Both clock
pins hang on the same leaf buffer clkbuf_leaf_6__11302_, behind different
clock gates:

.. code-block:: text

   Startpoint: g_link[1].u_link_tx.g_store[12].lo[107]$_DFF_P_
   Endpoint: g_input[3].u_parser.r1_address[11]$_DFF_P_
        0.2044 ^ g_link[1].u_link_tx.g_store[12].lo[107]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.2506 v g_input[3].u_parser.r1_address[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        0.2479 ^ g_input[3].u_parser.r1_address[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.2425   data required time
        0.0081   slack (MET)


6 Hold buffers by cause
=======================

The hold buffers on register and port paths exceeded their budget in
release 1.0, 732.8 um2 against 600, with the gate copies of trial T4 named
as their source. Each chain was traced on the release 1.0 layout at FF in
shift, where they were needed most (589.7 um2 against 193.2 um2 in func).
Of the 398.5 um2 needed in shift alone, the chains fall into these groups:

===========================================================  ======  =======  =========
Paths, launched and captured by scan_clk                     Chains  Buffers  Area um2
===========================================================  ======  =======  =========
link receive FIFO words g_store[].lo/hi (link tree) to       1,026   3,176    288.3
rx_data D (core tree)
held_data and held_hdr (link tree) to fc_data_limit and      238     520      51.0
fc_hdr_limit D (core tree)
Gray pointers and handshakes (link tree) to synchronizer     about   about    about 18
first stages, rx_sop and rx_eop D (core tree)                60      200
link transmit port registers (link tree) to the              346     430      39.4
linkK_tx output ports
uplink input ports to the uplink port registers (core tree)  6       11       1.0
===========================================================  ======  =======  =========

Every register end is a functional D input, not a scan input. In func the
paths between the trees are not timed for hold. In shift, and in the
capture cycles of a scan test, both trees hang off scan_clk, and at FF the
core tree arrives 35 to 40 ps after the link tree, so the word multiplexers
of the receive FIFOs fail hold without padding. The timer checks the scan
flop's D input in shift as well, since the kit's cell has a hold arc on D
beside those conditioned on the scan enable. A constraint that dropped
these checks in shift would leave capture untimed, so the buffers stay.
Two lines of the traced paths, with the shift slack at FF with and without
the chain:

.. code-block:: text

   g_link[0].u_link_rx.g_store[4].lo[63]/QN -> g_link[0].u_link_rx.rx_data[63]/D     +61.7  without -21.3
   g_link[3].u_link_rx.held_hdr[10]/QN -> g_link[3].u_link_rx.fc_hdr_limit[10]/D      +60.7  without -20.3

These are domain crossings by the specification's own description, but
both reports took a chain's source from the cell that drives its first
buffer, a multiplexer or gate that belongs to no tree, so no chain was ever
a domain crossing. The reports now take the trees of the registers behind
the first buffer. The gate copies are not the source: of the shift-only
chains that end on a register, 898 end behind a gate copy and 128 behind a
gate's first group, the share of registers that the copies clock. The
specification's budget for domain crossings was set for the synchronizer
stages alone, and is now 500 um2, with 600 um2 for register and port paths.
In run 19 every cause is within its budget (section 4 and runs/, hold
report).

7 Shift hold in the layout report
=================================

In run 17 the layout report gave +11.4 and +3.3 ps of hold at TT and FF in
shift, below the sign-off run's +17.1 and +3.8 ps and the hold report's
+17.2 and +6.2 ps, and the corners loaded were thought to choose the port
budgets' reference register. That was refuted: sign-off also times each
mode and corner in a session of its own ('signoff help timing'). The cause
was the kit's clock gate, whose falling arc is conditioned on ENA and SE.
With scan_en held at 1 the timer passed no rising edge through any gate, so
every gated register was without a clock in shift, for hold and for the
mean arrival from which the tester ports' budgets count, and the report
chose its reference register among the ungated ones alone. On the release
1.0 layout the shift session at FF gave +3.25 ps, at the uplink port
register g_input[4].u_parser.g_uplink.port_data[123], as the Makefile ran
it, and +6.34 ps, at a header store's read address, with the gates read
from a copy without that condition. The report now reads them so (commit
f7b639d). In run 19 it gives the same hold in both modes.

8 Clock power and wire
======================

The clock network took 14.52 mW of 195.94 mW at TT on the sustained workload
in release 1.0 (7.41%; sign-off's power check alone on the release 1.0
layout, with ``make clock-power``): core_clk's buffers 9.88 mW and gates
1.67 mW, link_clk's 2.60 and 0.36 mW. The power check of run 19 passed, but
``make clock-power`` takes the total from the run's report.json, which is
written at the end of the run, so the share for release 1.1 was not
measured.

The clock wire of run 19, from ``make clock-wire-rc`` with the platform's
layer values, is summed below against release 1.0.

==========  ======  ===========  ===================  ===========
Tree        Level   Release      Length (um), of it   Resistance
                                 on M6 and M7         and C
==========  ======  ===========  ===================  ===========
core_clk    upper   1.0          12,298, 9,558        203 kohm,
                                                      2,004 fF
core_clk    upper   1.1          12,240, 9,547        210 kohm,
                                                      1,994 fF
core_clk    leaf    1.0          130,870, 14,561      3.77 Mohm,
                                                      22,462 fF
core_clk    leaf    1.1          135,421, 27,196      3.50 Mohm,
                                                      23,210 fF
link_clk    upper   1.0          3,185, 2,310         51 kohm,
                                                      523 fF
link_clk    upper   1.1          3,134, 2,554         48 kohm,
                                                      510 fF
==========  ======  ===========  ===================  ===========

The wide rule is off in release 1.1, so every clock wire has its layer's
default width, and the upper levels run mostly on M6 and M7 in both
releases.

9 The rtl check
===============

In runs 16 and 17 the rtl check passed, with 7 of 7 items, one of which
noted that 4 of 217,691 compare points rested on 20,000 random cycles:
r2_tile in the parsers of inputs 0 to 3. Only the uplink parser ends
requests to the tile, so in the link parsers r2_tile could only ever load
0. It has no reset and keeps its power-up value until the first header,
and synthesis kept it, because the register policy keeps constant
registers; the uplink parser's r2_tile, which does change, was proved.
Synthesis merged, copied or re-encoded nothing there, and it has no way to
free single registers from the policy: without the policy it merged 238
registers, link synchronizer stages among them. The parser now reads the
flag through UPLINK (commit 3cc8d12, review row A6), so that synthesis
leaves out r1_tile and r2_tile in the link parsers. The testbench passes
its 17 runs, and synthesis gives 163,766 cells and 70,824 flops against
163,610 and 70,834. In run 19 the rtl check passed with 6 of 6 items and
no point left to random cycles.

10 Stage times and memory
=========================

``make signoff`` at 225d0b8 ran from 07:35:11 to 08:14:40 (UTC), 39 min 29 s
for synthesis, layout and the hand-off views; the layout stages took about
12 minutes and the hand-off views about 27. The sign-off run at aa57b06
started at 08:51:42 at 10 jobs. While it ran alone the machine peaked at
34.8 GB, 2 h 8 min in, and the largest process was the sign-off command's
own, at up to 20.9 GB (a sampler of the memory in use and the largest
process by name, every 15 s). From 11:10 a placement, a layout and the
crossings check of trial P1 ran beside it, under 5 GB, and the machine
reached 35.1 GB. ``/usr/bin/time -v`` gave no figure for the layout part,
whose command was stopped. The layout report, run beside the hand-off views,
took 13 min 23 s for six sessions.

11 What was not run
===================

The release run is not ``make signoff`` in one piece: it was stopped before
its sign-off run, for the committed views, as section 1 says. Its sign-off
run had not ended when this record was written, at the cut-off of the
session: ir, macros, exceptions, clocks, constrained, sdc, routing and
goals had given no verdict, and the port audits of func and shift at SS,
which set the run's length in run 17, were still running. runs/signoff.csv
was therefore not written, ``time -v`` gave no figure for it, and the clock
power share of release 1.1 was not measured. No whole sign-off run includes
the stitching fix of c52dd09; trial P1 ran the crossings check alone. The
sign-off run used ``--record``, not ``--release``.
