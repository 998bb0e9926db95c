.. ----------------------------------------------------------------------------
.. release_1_3.rst    Run 22: release 1.3
.. ----------------------------------------------------------------------------

==========================================
Run 22: release 1.3
==========================================

1 What was run
==============

Release 1.3 is commit b1c2e12: the RTL of run 22 (commit ef2ae2e, the six
repairs and the review's scheduler mend, runs/, six repairs) with the
hand-off views of run 22 and the documents and run records since. Its
layout is run 22's, built again from the sources.

``make signoff`` ran at commit b1c2e12 from a fresh clone with an empty
build folder, under ``/usr/bin/time -v``, in one piece, on a machine with 15
cores and 47 GB, from 08:58:13 (UTC, 2026-12-26). A sampler logged the
memory in use on the machine and the largest process every 15 s. Beside the
run, one-thread simulations of the testbench and of the unit benches ran in
other folders, at most one at a time; no synthesis, layout or other sign-off
run.

The rebuilt layout equals run 22: the same 171,561 synthesized cells, the
flow's ECO report before its repair at setup +1.1 ps and hold +5.5 ps, the
same cell area (42,072.2 um2) and the same clock tree figures in the layout
report. The sign-off run recorded its figures (``--record``), and
runs/signoff.csv is committed from it.

2 Verdict
=========

The whole sign-off run ended in SIGNOFF PASS: 29 checks passed, five had
nothing to judge. Both port audits ended inside the time-out of 300 minutes
(patience 5): the four checks that read them, exceptions, constrained,
clocks and sdc, passed at 11,004 to 11,012 s. The status lines, as the
sign-off command printed them (notes left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 7 s
   PASS  size         2 of 2 items passed, 55 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    7 of 7 items passed, 138 s
   PASS  bench        17 of 17 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  grid         7 of 7 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 1248 s
   PASS  rtl          6 of 6 items passed, 1992 s
   PASS  lvs          7 of 7 items passed, 2228 s
   PASS  gatesim      24 of 24 items passed, 2280 s
   PASS  mutants      2 of 2 items passed, 2300 s
   PASS  crossings    8 of 8 items passed, 2458 s
   PASS  drc          3 of 3 items passed, 2975 s
   PASS  power        5 of 5 items passed, 3140 s
   PASS  placement    4 of 4 items passed, 3150 s
   PASS  macros       11 of 11 items passed, 3150 s
   PASS  electrical   13 of 13 items passed, 3844 s
   PASS  parasitics   3 of 3 items passed, 3848 s
   PASS  slack        39 of 39 items passed, 3868 s
   PASS  corners      11 of 11 items passed, 3868 s
   PASS  ir           2 of 2 items passed, 3900 s
   PASS  exceptions   3 of 3 items passed, 11004 s
   PASS  constrained  19 of 19 items passed, 11010 s
   PASS  clocks       13 of 13 items passed, 11010 s
   PASS  sdc          24 of 24 items passed, 11012 s
   PASS  routing      6 of 6 items passed, 13276 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tl_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures of the checks, from their reports, are listed in the following
table. The timing through the macro pins, the power and the IR drop rest on
the SRAM models' typical views and are estimates.

==================================  ==============================================
Figure                              Run 22, whole sign-off run
==================================  ==============================================
Setup, func, SS / TT / FF           +10.2 / +145.3 / +205.0 ps
Setup, shift, SS / TT / FF          +4,461.9 / +4,547.4 / +4,581.7 ps
Hold, func, SS / TT / FF            +21.4 / +13.1 / +4.5 ps
Hold, shift, SS / TT / FF           +24.3 / +15.6 / +5.7 ps
Output setup and hold, func, SS     +74.5 and +118.4 ps
Recovery of core_rst_n, func, SS    +692.5 ps
Slew and capacitance                0 pins over; worst slew 263.9 ps of 320 at SS
Static IR drop                      1.654% on VDD and 1.645% on VSS, 11.6 and
                                    11.5 mV, at input 1's high header store
                                    (estimate)
Power, workload at TT               197.4 mW (estimate)
drc                                 258 rules on 267 of the die's 1,333 windows;
                                    no marker beyond the 15 rules that stock
                                    blocks break
routing                             0 of 220,087 signal nets open, 0 shorts,
                                    0 violations, no net above M7
Mutants, all and control            90% (27 of 30, 1 proved equivalent) and
                                    95% (19 of 20)
Coverage, lines and branches        99.7% (1,444 of 1,448) and 99.3% (672 of 677)
Timed endpoints, exceptions         316,026 endpoints; 14 exceptions over 6,188
==================================  ==============================================

3 Figures of the project's own checks
=====================================

The recipe ran the project's checks after the sign-off run, on the same
build. The layout report listed one missed target, core_clk insertion in
func at SS, 420.6 ps against 350 ps, so ``make signoff`` exited with status
2. Its figures equal run 22's (runs/, six repairs) and are listed below, at
SS unless a column says otherwise.

==========  ==========  ==========  ===========  ===============  ===========
Tree        Insertion   TT / FF     Skew         Hold buffers     SLVT share
==========  ==========  ==========  ===========  ===============  ===========
core_clk    420.6 ps    336.0 /     46.4 ps      1,089.2 um2,     6.25%
                        292.4 ps                 2.59%
link_clk    325.9 ps    259.3 /     33.7 ps
                        225.0 ps
==========  ==========  ==========  ===========  ===============  ===========

Hold in the layout report is +24.5, +14.8 and +5.6 ps at SS, TT and FF in
func, and +25.3, +16.5 and +5.6 ps in shift. The hold buffers by cause are
60.2 um2 on scan chains (budget 900), 218.7 on macro pins (300), 468.5 on
domain crossings (500) and 341.8 on register and port paths (600).
Utilization is 57.6% for standard cells and macros. The scan shift bench on
the routed netlist passed, with 16 chains of 4,704 to 4,705 flops and the
four reset-synchronizer flops on chains 5 and 7. The four-state reset check
passed.

The clock network took 15.24 mW of 197.41 mW at TT on the sustained
workload (7.72%), against 15.27 of 196.23 mW (7.78%) in release 1.2:
core_clk's buffers 10.04 mW and gates 2.05 mW, link_clk's 2.86 and 0.28 mW.
Every figure resting on the macros' power is an estimate. The clock wire of
the upper core_clk levels is 11,512 um, 8,090 um of it on M6 and M7, at
214 kohm and 1,889 fF summed over the nets; the leaves have 144,836 um, at
3.90 Mohm and 24,898 fF (``make clock-wire-rc``, the platform's layer
values).

4 Time and memory
=================

``make signoff`` ran from 08:58:13 to 13:08:48 (UTC), 4 h 10 min 34 s under
``/usr/bin/time -v``, and exited with status 2 on the layout report's
missed insertion. Synthesis took 39 s and the layout stages about 6
minutes; with the files for sign-off and the hand-off views the sign-off
run started at 09:17:26. The sign-off run took 3 h 41 min (13,276 s to its
routing check), and the project's checks after it about 10 minutes. The
two port audits ran from about 10:22 to 12:21, about two hours each, on
cores that were otherwise almost idle, against three hours and more in run
20. The largest process held 23.39 GB (``time -v``), the sign-off
command's own, which the sampler logged at up to 21.5 GB. The machine
peaked at 40.5 GB in use at 09:34, while the sign-off run's simulations
compiled beside its timing sessions.

5 Worst paths
=============

The worst paths of sign-off's timing in run 22 are excerpted below, from
build/signoff/tl_tile/timing/MODE/CORNER/ (times in ns, the clock paths cut
to the multiplexer and the clock pins).

Setup at SS in func, +10.2 ps, an uplink data input port into its port
register of the uplink parser (tlp_parser, input 4). The port's input delay
counts from the reference register that the constraints pick, here a
register of input 4's class queue clocked at 403.5 ps; the hold pads on the
input take 278 ps of the path:

.. code-block:: text

   Startpoint: up_rx_data[88] (input port clocked by core_clk)
   Endpoint: g_input[4].u_parser.g_uplink.port_data[88]$_DFF_P_
        0.0232 ^ u_clk_rst.u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        0.4035 ^ g_input[4].u_class_queue.recent[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        1.2135 v input external delay
        1.5399   data arrival time
        1.6041 ^ g_input[4].u_parser.g_uplink.port_data[88]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
        1.5502   data required time
        0.0102   slack (MET)

Hold at FF in func, +4.5 ps, a link1 receive data port into its input
register of link1's receive unit (link_rx, link tree):

.. code-block:: text

   Startpoint: link1_rx_data[116] (input port clocked by link_clk)
   Endpoint: g_link[1].u_link_rx.in_data[116]$_DFF_P_
        0.1871 ^ g_link[1].u_link_rx.g_store[5].lo[74]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.1871 v input external delay
        0.2319 v g_link[1].u_link_rx.in_data[116]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        0.2107 ^ g_link[1].u_link_rx.in_data[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.2274   data required time
        0.0045   slack (MET)

6 Mutant survivors
==================

Four mutants of the draw survive the testbench, the same four as in the
continuous integration at commit 920f5aa: 6, 13 and 15, answered as in
runs/, release 1.2, section 6, and 102, bit 6 of link0's limit repeat
count inverted (link_tx), answered by reasoning in runs/, six repairs: it
only moves the phase of the repeat, which the specification leaves free.
Mutant 5 was proved equivalent by the sign-off command.

7 What was not run
==================

- The protocol models (``make model``) and the formal proofs were not run
  on release 1.3; the proofs last passed on run 22's RTL (runs/, six
  repairs).
- The testbench run +test=down_answer, added after release 1.3 (commit
  31c83fc), was not part of this sign-off run. It fails on this RTL (design
  review finding B1) and is listed in signoff/pending.
- Nothing was measured on silicon; all figures come from the models and
  views of the kit and of the SRAM models.
