.. ----------------------------------------------------------------------------
.. clock_tree_trials.rst    H-tree, clock routing and buffer trials H1 to T10
.. ----------------------------------------------------------------------------

==================================================
Clock tree trials H1 to H7, R1 to R5 and T10
==================================================

1 Runs
======

Release 1.0 misses the core_clk insertion target, 379.5 ps at SS against
350 ps. Two levers were left after the attempts of runs 11 to 15 (runs/,
insertion from the clock pins): a placed tree of the project's own for the
upper levels, and routing rules that keep the upper levels on M6 and M7 at a
wider width. Trials H1 to H7 tried the first and R1 to R4 the second, and
R5 the tree's own cells. H1 to H7, R1 and R2 start from the placed database
of release 1.0, rebuilt from commit 276a3fe on this machine, whose layout
report gives exactly the figures of run 17. R3 to R5 start from the
placement of the netlist with the parser change of review row A6. Every trial ran on eight threads from
the clock tree step on, with flow/clock_htree.tcl or flow/clock_routing.tcl
as committed and the trial's settings on the command line.

Unless a column says otherwise, the insertion is the latest sink arrival
that the timer gives from the routed layout's extraction at SS in func,
derates included, the figure behind the layout report's insertion. On the
release 1.0 layout it reads 378.8 ps where the layout report reads 379.5.

2 H-tree
========

flow/clock_htree.tcl places a root buffer beside the core_clk multiplexer,
a branch buffer at the centre of the core_clk sinks and, level by level,
buffers at the centres of a grid of 4^levels cells over them, each cell's
sinks moved to its tap. Every tap lies the same wire length from the
centre. The nets above the taps are kept to M6 and M7 and carry a rule of
0.16 um width and 0.072 um spacing. The tree step then builds the rest.

=====  ============================================  ==============  ===========
Trial  Change                                        core_clk (ps)   link_clk
=====  ============================================  ==============  ===========
1.0    tree step from the multiplexer                378.8           324.5
H1     16 taps, tree step on the tap nets and on     skew 196.3 at   skew 172.3
       every gated net (-clk_nets)                   the tree step
H2     16 taps, tree step on the tap nets, the       skew 128.7 at   skew 171.4
       gates driving their registers                 the tree step
H3     16 taps of BUFx16f, tree step from the        401.0 (402.0    319.3
       multiplexer over the placed levels            in the report)
H4     H3 with BUFx24 branches                       394.9           319.7
H5     H4 with the wide rule on the trunk and the    395.3           319.5
       centre net only
H6     64 taps, gates copied to 16 registers         400.0           314.5
H7     16 taps in two-way levels of BUFx16f          413.4           321.7
=====  ============================================  ==============  ===========

Listing the tap nets in place of the clock sources, as H1 and H2 did, keeps
the tree step from balancing one listed net against another, and also took
the balance of the link tree's gates. Both were stopped after the tree. From
H3 on the tree step builds from the multiplexers as before, keeps the
placed levels as they are and balances below them.

The placed levels were not faster than the tree step's own. In H3 a tap
buffer switches at 246.8 ps at SS, against 256.5 ps for the last tree
buffer ahead of a late gate copy in release 1.0, but below each tap the
tree step still builds two to four levels to the gates, and two more under
each gate, for 120 to 150 ps. The wide upper nets are heavy: the centre net
of H3 loads its BUFx16f with 135.7 fF at a 117 ps edge (71.0 ps), and a
branch of H5 takes 64.5 ps at 43.6 fF. Two-way levels (H7) shorten each net
but add two buffer levels, and 64 taps (H6) add one level for one saved
below the taps.

3 Routing rules
===============

flow/clock_routing.tcl gives the same wide rule and the M6 and M7 layers
to the nets of the tree step's own tree after it is built.

=====  ============================================  ==============  ===========
Trial  Nets with the wide rule                       core_clk (ps)   link_clk
=====  ============================================  ==============  ===========
R1     every clock net whose loads are all tree      571 router      \-
       buffers, 2,779 nets                           violations
R2     those spanning 60 um or more, both trees,     367.4           332.9, and
       102 nets                                                      1 violation
R3     core_clk nets spanning 60 um or more, 107     496 router      \-
       nets, new netlist                             violations
R4     ungated core_clk nets spanning 60 um or       454 at one      \-
       more, 30 nets                                 sink
=====  ============================================  ==============  ===========

R2 shortened core_clk by 11 ps but moved link_clk from 324.5 to 332.9 ps and
left one Rect Only marker on a wide M7 wire of the link tree. In R3 the
nets below the clock gates of the link transmit FIFOs, which span over 60
um between the registers of one gate copy, took the rule, and detailed
routing stopped with 496 violations on M6 and M7. R4 left those nets out
and routed clean, but the tree step had sized the trunk for narrow wires,
and on the wide ones its edges slowed to 90 ps:

.. code-block:: text

      1   32.4   92.2   51.0   77.3 ^ clkbuf_0__11302_/Y (BUFx4f_ASAP7_75t_SL)
      1   25.5   45.8   56.9  134.2 ^ clkbuf_2_0_0__11302_/Y (BUFx8_ASAP7_75t_SL)
      2   60.0   91.9   65.7  199.8 ^ clkbuf_3_0_0__11302_/Y (BUFx8_ASAP7_75t_SL)
      3   79.4   72.0   55.5  255.3 ^ clkbuf_4_1_0__11302_/Y (BUFx16f_ASAP7_75t_SL)

A class queue register of input 2 was then clocked at 454 ps, and setup at
SS stayed at +0.7 ps after the routed ECO. The rule is therefore off in the
flow (TL_CLOCK_ROUTING = 0). In release 1.0 the tree's upper nets already
run mostly on M6 and M7 at the default width, 9,558 of their 12,298 um
(make clock-wire-rc), so the wide rule changes their resistance, not their
layers. The wire script stops on the wide rows, since the kit's LEF gives
no area capacitance for a wider wire, so the trials' wire table is not
given.

4 What limits the tree
======================

In release 1.0 a first-stage header register of input 3's parser is
clocked through the multiplexer (27.8 ps), six tree levels to its gate copy
(256.5 ps), the gate (279.9 ps) and two BUFx4f levels under it (354.5 ps).
The latest sink, the second-stage register of the same bit, comes at 378.8
ps.

.. code-block:: text

      2   12.4   23.2   75.3  124.7 ^ clkbuf_2_0_0__11303_/Y (BUFx12f_ASAP7_75t_SL)
      3   10.4   18.6   48.5  202.2 ^ clkbuf_4_2_0__11303_/Y (BUFx12f_ASAP7_75t_SL)
      1    1.1   10.6   23.4  279.9 ^ g_input[3].u_parser.u_r1_gate.u_icg_clone_6/GCLK (ICGx3_ASAP7_75t_SL)
      3   21.7   62.5   37.3  317.2 ^ clkbuf_0_g_input_3__u_parser_u_r1_gate_u_icg_clone_6_gclk/Y (BUFx4f_ASAP7_75t_SL)
      9    8.7   29.0   36.3  353.5 ^ clkbuf_leaf_2_g_input_3__u_parser_u_r1_gate_u_icg_clone_6_gclk/Y (BUFx4f_ASAP7_75t_SL)

Two long north-to-south nets take 124 ps of the 256, and the two weak
levels under the gate 74 ps. Neither lever of this record reaches those two
parts: a placed upper tree moves the long nets into its own levels, and the
wide rule speeds them only where the tree step sizes its buffers for it.
One untried lever is a tree step that sees the wide rule while it sizes
(the rule given before the tree is built, with the trunk priced on M6 and
M7).

5 Tree cells
============

Run 18, ``make signoff`` at commit 896c0c5 with the parser change, was
stopped during the hand-off views once its layout was measured: the latest
core_clk sink came at 428.9 ps at SS, 50 ps later than in release 1.0. The
tree step had built the new placement's trunk from a BUFx4f at the root and
BUFx8 cells, with 50 to 90 ps edges, and put BUFx4f below the gates:

.. code-block:: text

      1   18.6   56.9   32.0   58.2 ^ clkbuf_0__11302_/Y (BUFx4f_ASAP7_75t_SL)
      1   15.0   32.3   55.1  113.2 ^ clkbuf_2_0_0__11302_/Y (BUFx8_ASAP7_75t_SL)
      2   35.4   59.0   53.5  166.7 ^ clkbuf_3_0_0__11302_/Y (BUFx8_ASAP7_75t_SL)
      1    1.2   10.5   20.5  377.8 ^ u_xbar.g_out[1].u_word_gate.u_icg_clone_10/GCLK (ICGx3_ASAP7_75t_SL)
     24   19.3   55.0   35.9  413.7 ^ clkbuf_0_u_xbar_g_out_1__u_word_gate_u_icg_clone_10_gclk/Y (BUFx4f_ASAP7_75t_SL)

Trial R5 built the tree of the same placement with BUFx4f left out of the
tree's buffer list and BUFx24 added. Its tree step estimated 317.9 to 354.7
ps on core_clk against 383.1 to 417.0 ps, and the routed layout is listed
below. The buffer list of R5 is that of release 1.1.

=====  ============================================  ==============  ===========
Trial  Buffer list                                   core_clk (ps)   link_clk
=====  ============================================  ==============  ===========
18     BUFx4f, BUFx8, BUFx12f, BUFx16f               428.9           313.6
R5     BUFx8, BUFx12f, BUFx16f, BUFx24               376.6           318.4
=====  ============================================  ==============  ===========

R5 routed without a violation and had setup +16.4 ps and hold +9.3 ps at the
ECO stage, which changed nothing.

6 What limits the tree in run 19
================================

Run 19, release 1.1, has its latest core_clk sink at 376.6 ps at SS in func
from the flow's extraction (377.4 ps in the layout report): bit 354 of the
word register of crossbar output 0. Its clock comes through the multiplexer
(25.6 ps), five tree levels to a leaf buffer (275.6 ps), the word gate's
copy (318.7 ps) and two levels below the gate (376.6 ps):

.. code-block:: text

      1   16.2   21.6   19.4   45.1 ^ clkbuf_0__11302_/Y (BUFx12f_ASAP7_75t_SL)
      1   17.5   24.0   34.5   79.6 ^ clkbuf_2_0_0__11302_/Y (BUFx12f_ASAP7_75t_SL)
      6   82.0   71.8   46.9  126.5 ^ clkbuf_3_0_0__11302_/Y (BUFx16f_ASAP7_75t_SL)
      3   36.6   46.1   62.5  189.0 ^ clkbuf_4_4_0__11302_/Y (BUFx12f_ASAP7_75t_SL)
      5   34.0   40.7   41.0  229.9 ^ clkbuf_5_10__f__11302_/Y (BUFx12f_ASAP7_75t_SL)
     20   68.6   75.0   45.7  275.6 ^ clkbuf_leaf_130__11302_/Y (BUFx12f_ASAP7_75t_SL)
      1    2.5   17.0   43.1  318.7 ^ u_xbar.g_out[0].u_word_gate.u_icg_clone_7/GCLK (ICGx3_ASAP7_75t_SL)
      3   16.9   22.2   21.5  340.2 ^ clkbuf_0_u_xbar_g_out_0__u_word_gate_u_icg_clone_7_gclk/Y (BUFx12f_ASAP7_75t_SL)
      8   11.7   23.9   34.2  374.3 ^ clkbuf_leaf_1_u_xbar_g_out_0__u_word_gate_u_icg_clone_7_gclk/Y (BUFx8_ASAP7_75t_SL)

The three levels whose nets cross the tile from north to south take 144
ps, from 45.1 to 189.0 ps. The leaf buffer drives 20 loads at a 75 ps edge,
so the gate copy takes 43.1 ps, and the gate and the two levels below it
take 101 ps together. No single level is slow; the depth is: nine cells
from the multiplexer to the register at 20 to 63 ps each.

7 Trial T10: the tree step priced for the wide rule
===================================================

T10 tried the lever that section 4 leaves: a tree step that sizes its upper
levels for the wide rule on M6 and M7. It starts from the placement of trial
P1, which is run 19's netlist with the scan stitching of commit c52dd09,
built on this machine on eight threads. P1 routed gives 382.4 ps on core_clk
and 340.8 ps on link_clk at SS in func from the flow's extraction, 5.8 ps
later on core_clk than run 19, since the new stitching moved the placement.

T10a gave the tree step the wide rule's wire values before the tree was
built: 2.37 ohm/um, the platform's M6 figure scaled from 0.032 to 0.16 um,
and 0.29 fF/um, an estimate from the extraction rules' M6 table at 0.072 um
spacing with the plate part scaled by the width, since the rules hold one
width only (commit 0ca7742, TL_CLOCK_TRUNK_RC = 1 and TL_CLOCK_ROUTING = 1).
The tree step built the same tree as P1, cell for cell: 3,085 core_clk
buffers and a latency of 331.5 to 373.7 ps in its own report. It sizes its
cells without the clock wire values given to it, so this way to the lever
does not exist. T10a was stopped in the timing repair after the tree.

T10b and T10c therefore give the wide rule to the tree as built and let
the estimates see it (the trial script of commit 375c2fa, on P1's database
after the tree step). T10b gives the rule and the M6 and M7 layers to the
19 ungated core_clk nets whose loads are all tree buffers and which span 60
um or more, as R4 did. T10c then has the router's tree evening step resize
and balance the tree on the wide nets, the nearest thing to a tree step
that sizes for them. The figures are the latest sink at SS in func.

================================  ==========  ==========  ==========  ==========
Step                              T10b core   T10b link   T10c core   T10c link
================================  ==========  ==========  ==========  ==========
Tree step, placement estimate     392.5       341.5       392.5       341.5
Wide rule, placement estimate     348.9       341.5       348.9       341.5
Tree evened on the wide nets      \-          \-          363.4       364.6
Global routing                    397.1       382.6       425.2       401.3
================================  ==========  ==========  ==========  ==========

P1 without the rule reads 414.8 and 377.0 ps at its global routing stage
and 382.4 and 340.8 ps routed. The placement estimate prices every clock
wire at M5's values, so it reads the wide nets well but the leaves and
gated nets on lower layers too fast; at global routing, where each net has
its layers, the rule saves 17.7 ps on core_clk against P1, which with P1's
32.4 ps from global routing to the routed extraction points to about 365
ps routed, not 350. The evening step of T10c put a BUFx8 at the root
where P1 has a BUFx12f and made both trees later. At global routing the
latest core_clk sink of T10b comes through the root BUFx8 (35.8 ps), a
BUFx24 loaded with 106.7 fF (54.4 ps), a BUFx16f with 79.3 fF (63.7 ps),
and a leaf, a gate and two levels under it (183.3 ps): the wide nets
shorten the wire part of the upper levels, but their capacitance loads the
same buffers, and the levels at and below the gates stay as they were.

T10 was not routed: at global routing neither variant puts core_clk near
350 ps, and link_clk moved later in both. It is the tenth recorded attempt
on core_clk insertion, which stays open (signoff/pending).

8 Rebuilding the trials
=======================

The flow of release 1.2 holds neither the H-tree nor the wide rule (commit
fe05a69). Each trial is rebuilt from the commit below with its settings on
the make command line, from the placement named in section 1 or 7, on eight
threads.

=========  =====================================================================
Trials     Commit and settings
=========  =====================================================================
H1 to H7   2594e7b, TL_HTREE_LEVELS, TL_HTREE_FANOUT, TL_HTREE_BRANCH_CELL,
           TL_HTREE_WIDE_LEVELS, TL_HTREE_GATED and TL_HTREE_CLOCK_NETS as in
           section 2
R1 to R3   7b701ab, TL_CLOCK_TRUNK_SPAN = 0 for R1, TL_CLOCK_TRUNK_TREES =
           "core_clk link_clk" for R1 and R2
R4         896c0c5, TL_CLOCK_ROUTING = 1
R5         225d0b8, the buffer list of the release
T10a       0ca7742, TL_CLOCK_TRUNK_RC = 1 and TL_CLOCK_ROUTING = 1
T10b, c    375c2fa, the trial script in the tool notes' folder with T10_EVEN 0
           or 1, on the database after the tree step
=========  =====================================================================

9 What was not run
==================

H1 and H2 were stopped after the clock tree, R1 and R3 after detailed
routing, T10a in the repair after the tree, and T10b and T10c after global
routing. Only H3 was measured by the layout report. No trial had a sign-off
run, a scan shift bench or a power figure.
