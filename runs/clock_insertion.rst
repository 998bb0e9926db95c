.. ----------------------------------------------------------------------------
.. clock_insertion.rst    Trials T1 to T7 and runs 11 to 14, clock insertion
.. ----------------------------------------------------------------------------

============================================================
Insertion delay from the clock pins (T1 to T7, runs 11 to 14)
============================================================

1 Runs
======

The insertion target counts from the clock pins, where the chip's tree hands
over, to every sink, macro clock pins included. Run 10 gave 431.6 ps on
core_clk and 407.7 ps on link_clk at SS, and about 105 ps of each lay ahead
of the tree's root multiplexer. Trials T1 to T7 took the RTL of run 10
(commit bf5ae7f), synthesized once with the clock pins driven by a clock
buffer, and changed the flow from the placement or the clock tree on, one
set of causes at a time. Run 11 is the whole flow at commit 3ccc099 with
the RTL fixes of the architecture review and the reset synchronizers on the
chains, with the clock gate cell of T4 (see section 4); runs 12 to 14
follow from it (sections 4 and 5). All were made on eight threads. The figures below come from the project's layout report at
SS in func unless a column says otherwise.

2 Where the time went
=====================

In run 10 the latest core_clk sink was a link TX FIFO flop of link1. Its
clock passed two trunk buffers and the multiplexer (105.6 ps), three tree
levels to its clock gate (250.6 ps), the gate, an ICGx1 RVT cell placed 87
um from the centre of its 265 registers (31.5 ps), and three more levels
under the gate to the register (431.6 ps). The slew at the first buffer
under the gate was 72 ps. Of the 896 gates, 116 clocked 265 to 384
registers each, spread over up to 250 um, and the tree balanced every other
branch to these, for a depth of 9 to 13 levels. The clock pins were driven
by BUFx2 in the constraints, which took 11.9 ps to drive the port net.

After the trunk was removed (T3), the latest path in T4 ran from the
multiplexer (24.8 ps) through seven buffer levels to a gate copy (270.9 ps),
the gate (18.2 ps) and two levels under it (372.8 ps). Four of the seven
upper levels drive one to three loads and serve as repeaters on the way from
the north edge to the south band, so the remaining time lies in the
distance from the core_clk pin to the far registers and in the two levels
that the tree step still builds under each gate.

3 Trials
========

Each trial and its change are listed in the following table.

=====  ===================================================================
Trial  Change
=====  ===================================================================
T1     Clock pins driven by BUFx12f; tree slew aim 70 ps at SS in place of
       55 (the 60 ps limit applies at TT); every clock gate moved to the
       centre of its registers and given ICGx3 SLVT
T2     T1, gates of more than 32 registers copied by location, scan chains
       reordered by clock leaf after the tree, ECO stage
T3     T1, multiplexer beside its pin, kept from copies and resizing;
       chains reordered, ECO stage; no gate copies
T4     T3 with gate copies of at most 32 registers
T5     T4, but the tree built from the multiplexers alone and each gate,
       copied to at most 16 registers within 20 um, driving them itself
T6     T4 with a skew limit of 60 ps for the tree step: the same tree
T7     T4 with core_clk at the middle of the west edge and BUFx24 added
=====  ===================================================================

The results are listed in the following table. Root is the arrival at the
multiplexer output; the insertion counts from the pin.

=====  ==============  ==============  =========  ==========  ===========  ========  ========  =========
Trial  core_clk        link_clk        Root       Skew core   Hold buffer area (um2)           func setup
       insertion (ps)  insertion (ps)  (ps)       / link      scan chain   macro pin register  at SS (ps)
=====  ==============  ==============  =========  ==========  ===========  ========  ========  =========
10     431.6           407.7           105.6      61.3 / 37.8 2,186        388       427       +39.9
T1     404.3           312.9           154.5      56.6 / 31.5 2,803        340       940       +51.6
T2     430.9           374.9           194.6      65.4 / 39.9 338          395       909       +46.7
T3     401.5           341.5           22.3       85.8 / 38.8 171          243       2,544     +1.0
T4     372.8           312.7           24.8       78.6 / 29.9 124          44        2,600     -50.5
T5     382.9           325.5           24.9       47.7 / 36.8 126          284       2,264     -139.6
T6     not routed, tree equal to T4
T7     not routed, tree latency at placement 316 to 361 ps against 306 to 352 in T4
=====  ==============  ==============  =========  ==========  ===========  ========  ========  =========

T1 cut the tree below the multiplexer from 326 to 250 ps on core_clk and
from 302 to 140 ps on link_clk, but the tree step then copied each
multiplexer into up to 19 weak copies behind a trunk of its own, and the
root arrival rose to 155 and 173 ps. From T3 on the multiplexer stands at
its pin and the root arrival is 22 to 25 ps. The gate copies of T4 took
core_clk from 401.5 to 372.8 ps and the macro-pin hold buffers from 243 to
44 um2, but the skew at SS rose to 78.6 ps, and the register-to-register
hold buffers grew from about 430 to 2,600 um2. T5's gates drove their
registers directly, which halved the skew but left the insertion 10 ps
later and the upper tree one level deeper. The reordered chains cut the
scan-chain hold buffers from 2,186 to 124 to 338 um2 in every trial.

The setup misses of T4 and T5 lay at scan_out, which func bounds to 1,000
ps. Each chain ended on the link tree, and with the multiplexers at the
north and south edges scan_clk reached the two trees at different times in
shift, so the hold repair put up to six HB cells ahead of scan_out. Run 11
therefore runs each chain from the link tree to the core tree, whose
arrival lies nearest the mean arrival that the scan port budgets count
from, and places scan_clk at the middle of the west edge, equally far from
both multiplexers.

4 Run 11
========

The clock gate copies of run 11 were first made with ICGx3 RVT, whose model
the scan shift bench has in the kit's Verilog. The tree step then built 6,045
buffers on core_clk instead of 3,308 and estimated a latency of 418 to 460
ps, so the flow was stopped after the tree and the SLVT cell of T4 restored,
with a model of it for the scan shift bench (tests/scan/clock_gate_cells.v).
Run 11 kept hold in func at every corner, but missed it in shift by up to
10.0 ps at SS and 8.2 ps at FF (299 ends at FF), at the uplink port
registers. shift.sdc has the tester drive and sample every port but the
clocks, while the flow's constraints gave shift budgets to the scan ports
and the resets alone, so the repair never padded those registers for shift.
The flow's constraints now give every other port the tester's hold budget
beside its functional one (commit 7eb88f2). A first try also gave the
resets the tester's 4,000 ps setup budget, which met func.sdc's 1,000 ps
bound on them and made 7,170 false setup misses; it was stopped after the
tree. Run 12 is the layout with the corrected constraints, from the clock
tree of run 11.

In run 12 hold met in both modes at every corner, but the insertion on
core_clk came to 435.7 ps at SS, against 372.8 ps in T4 with the same flow:
the new RTL placed differently, and the tree step's latency estimate after
the tree rose from 306 to 352 ps to 369 to 403 ps. A probe of the
down-link logic then found requests held for a down link0 never answered
(review finding A5), and run 13 is the whole flow from synthesis at commit
917deff with that fix. It placed nearer to T4, with a latency estimate of
318 to 362 ps after the tree.

5 Results of runs 12 to 14
==========================

The figures of the project's layout report are listed in the following
table, at SS unless the column says otherwise.

=====  ==============  ==============  ===========  ===========  ===========  ===========  ===========
Run    core_clk        link_clk        Skew core /  Hold func    Hold buffer  Scan chain   Macro pin
       insertion (ps)  insertion (ps)  link (ps)    SS/TT/FF     area (um2)   (um2)        (um2)
=====  ==============  ==============  ===========  ===========  ===========  ===========  ===========
12     435.7           334.7           53.2 / 52.6  +24.4,       1,239.0      154.2        259.7
                                                    +16.2, +8.3
13     373.4           329.6           51.6 / 46.7  +16.3,       1,043.3      81.1         206.0
                                                    +16.6, +5.8
14     378.4           326.2           56.6 / 44.5  +22.3,       1,250.5      140.6        265.9
                                                    +14.9, +3.8
=====  ==============  ==============  ===========  ===========  ===========  ===========  ===========

At TT and FF run 13's core_clk insertion is 294.5 and 255.0 ps, and
link_clk's 263.7 and 229.5 ps. The hold buffers take 2.6% of the
standard-cell area, against 7.31% in run 10.

The early sign-off run of the continuous integration then refused the
BUFx12f that drove the clock pins, since a port's driver must be of mid-size
drive, and the limits give scan_clk in shift the BUFx2 of the other tester
pins. Run 14 is the whole flow at commit 88f7bf5 with BUFx8 on core_clk and
link_clk. Its hold in shift is +24.1, +16.7 and +3.8 ps at SS, TT and FF,
and its setup at SS in func +1.9 ps in the flow's extraction; its core_clk
insertion at TT and FF is 298.8 and 264.7 ps.

Sign-off's own timing of run 14 then missed hold in shift by 4.5, 5.1 and
6.3 ps at SS, TT and FF, on paths from tile_id to the parsers' header
registers. The tester drives tile_id in shift like every other port, but
the flow's constraints had left it without a hold check because it is
strapped in func, and the flow's extraction had these paths met. Run 15
repeats run 14 from the clock tree with tile_id given the tester's hold
budget (commit 6f1b9dd); its chains were reordered from the stitched order
that the reordering now keeps. In sign-off's timing, run alone, run 15
passes slack and electrical in both modes at SS, TT and FF: setup +9.1 ps at
SS in func, hold +3.8 ps at FF. In the layout report its core_clk insertion
is 379.5, 301.7 and 267.7 ps at SS, TT and FF, link_clk's 325.4 ps at SS,
skew 54.9 and 43.6 ps, and the hold buffers 1,048.5 um2 (2.64%; scan chain
77.6, macro pin 238.1 um2).

6 Attempts on core_clk insertion
================================

core_clk still misses 350 ps at SS, by 29.5 ps in run 15. Three different
attempts, each at a cause found in the paths, have been made:

1. The trunk (T3): the multiplexer beside its pin, kept from copies, and a
   clock buffer driving the pin. The multiplexer output now arrives 25 ps
   after the pin, against 105.6 ps.
2. The clock gates (T1, T4): every gate moved to the centre of its
   registers, given ICGx3 SLVT and copied by location above 32 registers.
   The core_clk insertion fell from 401.5 to 372.8 ps.
3. The tree's structure (T5, T7): gates driving their registers without a
   tree under them, and core_clk at the middle of the west edge with
   BUFx24 in the tree. Neither shortened the tree.

What limits it is the distance from the north edge to the link transmit
units and the parsers in the south half (up to 570 um along the wires) at
SS, where the tree step builds eight to twelve levels, four of them
repeaters on the way south, and the spread of about 50 ps between
placements of the same flow. The remaining levers are a tree of the
project's own (a placed H-tree of strong buffers to the gate copies, with
-clk_nets on its taps) and a placement that keeps the link transmit units in
the south band, as the floorplan intends.

7 Setup at SS between runs 8 and 10
===================================

The flow's extraction gave +77.5 ps of setup at SS in run 8 and +39.9 ps in
run 10. Between them came the HB cells barred from all but hold repair
(commits 61c766b and 9f19d33), the wider supply mesh with the header stores'
M5 straps (6efc1bb) and the shift hold constraints (4532c89). The flow was
run again at 9f19d33 and at 6efc1bb, both on eight threads, and measured
with the layout report of each commit.

=========  ==========================================  ===============
Commit     Change                                      Setup at SS
=========  ==========================================  ===============
9f19d33    HB cells barred, scan_in buffered           +74.0 ps
6efc1bb    2.0 um M8 and M9 mesh, header store straps  +34.1 ps
=========  ==========================================  ===============

The grid change alone took 39.9 ps. Its three M5 straps of each net over
every header store, with their vias to M4 and M6, take routing tracks from
the middle of the tile, where the header stores stand among the parsers and
the tile registers, and the worst path of run 10 runs from the tile
registers to a parser's address match (u_tile_regs.base_low[2][0] to
g_input[2].u_parser.r2_mem_hit[2]). The worst paths of the two trial runs
were not compared in detail.

8 What was not run
==================

No whole sign-off run was made on runs 11 to 15; the partial sign-off runs
are listed in the README. Trials T1 to T7 were measured by the layout
report only, on the previous RTL. T6 and T7 were stopped after the clock
tree. The scan shift bench and the four-state reset check ran on runs 13
to 15 and passed.
