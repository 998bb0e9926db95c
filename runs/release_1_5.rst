.. ----------------------------------------------------------------------------
.. release_1_5.rst    Run 24: release 1.5
.. ----------------------------------------------------------------------------

==========================================
Run 24: release 1.5
==========================================

1 What was run
==============

Release 1.5 is commit 0e116d2: the RTL, flow and hand-off views of run 24
(runs/, shared holds) with the documents and run records since. Its layout
is run 24's, built again from the sources.

``make signoff`` ran at commit 0e116d2 from a fresh clone with an empty
build folder, under ``/usr/bin/time -v``, in one piece, on a machine with 15
cores and 47 GB, from 01:32:03 (UTC, 2026-12-27). A sampler logged the
memory in use on the machine and the largest process every 15 s. Beside it
ran only single-threaded jobs, one or two at a time, in other folders: the
formal proofs (tests/formal/run.sh and two loop searches), the scheduler
unit bench compiled on one thread, and no synthesis, layout or other
sign-off run.

The rebuilt layout equals trial M4: the DEF and netlist under build/final
are byte for byte those of M4, and the flow's ECO report before its repair
read setup +34.9 ps and hold +8.7 ps with no failing end. The sign-off run
recorded its figures (``--record``), and runs/signoff.csv is committed from
it.

2 Verdict
=========

The whole sign-off run ended in SIGNOFF PASS: 29 checks passed, five had
nothing to judge. Both port audits ended inside the time-out of 300 minutes
(patience 5): the four checks that read them, exceptions, constrained,
clocks and sdc, passed at 14,369 to 14,378 s. The status lines, as the
sign-off command printed them (notes left out):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 10 s
   PASS  size         2 of 2 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 134 s
   PASS  structure    7 of 7 items passed, 185 s
   PASS  bench        17 of 17 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  grid         7 of 7 items passed, 531 s
   PASS  crossings    8 of 8 items passed, 1298 s
   PASS  equiv        6 of 6 items passed, 1342 s
   PASS  mutants      2 of 2 items passed, 2885 s
   PASS  rtl          6 of 6 items passed, 3066 s
   PASS  placement    4 of 4 items passed, 3272 s
   PASS  gatesim      24 of 24 items passed, 3638 s
   PASS  drc          3 of 3 items passed, 4524 s
   PASS  power        5 of 5 items passed, 4540 s
   PASS  macros       11 of 11 items passed, 4660 s
   PASS  lvs          7 of 7 items passed, 5240 s
   PASS  ir           2 of 2 items passed, 5594 s
   PASS  electrical   13 of 13 items passed, 5900 s
   PASS  parasitics   3 of 3 items passed, 5910 s
   PASS  slack        39 of 39 items passed, 5940 s
   PASS  corners      11 of 11 items passed, 5940 s
   PASS  exceptions   3 of 3 items passed, 14369 s
   PASS  constrained  19 of 19 items passed, 14375 s
   PASS  clocks       13 of 13 items passed, 14375 s
   PASS  sdc          24 of 24 items passed, 14378 s
   PASS  routing      6 of 6 items passed, 15147 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tl_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures of the checks, from their reports, are listed in the following
table. The timing through the macro pins, the power and the IR drop rest on
the SRAM models' typical views and are estimates.

==================================  ==============================================
Figure                              Run 24, whole sign-off run
==================================  ==============================================
Setup, func, SS / TT / FF           +45.2 / +166.5 / +206.7 ps
Setup, shift, SS / TT / FF          +4,456.3 / +4,517.5 / +4,557.6 ps
Hold, func, SS / TT / FF            +24.7 / +15.4 / +8.2 ps
Hold, shift, SS / TT / FF           +24.7 / +15.4 / +8.2 ps
Static IR drop                      1.66% on VDD and 1.65% on VSS, 11.6 mV each
                                    (estimate)
Slew and capacitance                0 pins over, 13 of 13 items
Power, workload at TT               200.4 mW, of it 148.4 mW in the macros and
                                    18.3 mW in the clock network (estimate)
drc                                 no marker beyond the rules that stock
                                    blocks break
routing                             0 router violations, no wire above M7,
                                    2,425,473 um of wire
Timed endpoints, exceptions         306,156 endpoints; 14 exceptions over 6,236
Mutants, all and control            86.7% (26 of 30, 1 proved equivalent) and
                                    95% (19 of 20)
Coverage, lines and branches        99.7% and 99.3%
==================================  ==============================================

3 Figures of the project's own checks
=====================================

The recipe ran the project's checks after the sign-off run, on the same
build. The layout report listed one missed target, core_clk insertion in
func at SS, 364.2 ps against 350 ps, listed in signoff/pending, so ``make
signoff`` exited with status 2. Its figures equal trial M4's (runs/, shared
holds) and are listed below, at SS unless a column says otherwise.

==========  ==========  ==========  ===========  ===============  ===========
Tree        Insertion   TT / FF     Skew         Hold buffers     SLVT share
==========  ==========  ==========  ===========  ===============  ===========
core_clk    364.2 ps    282.2 /     67.4 ps      944.5 um2,       6.00%
                        241.0 ps                 2.32%
link_clk    313.9 ps    249.1 /     31.1 ps
                        216.6 ps
==========  ==========  ==========  ===========  ===============  ===========

Hold in the layout report is +25.6, +16.2 and +8.6 ps at SS, TT and FF in
both modes. The hold buffers by cause are 169.3 um2 on scan chains (budget
900), 174.0 on macro pins (300), 200.4 on domain crossings (500) and 400.8
on register and port paths (600). The scan shift bench on the routed netlist
passed, with 16 chains of 4,517 to 4,518 flops. The four-state reset check
passed.

The clock network took 18.30 mW of 200.44 mW at TT on the sustained
workload (9.13%), against 18.06 of 200.82 mW (8.99%) in release 1.4:
core_clk's buffers 11.36 mW and gates 3.18 mW, link_clk's 3.06 and 0.70 mW.
Every figure resting on the macros' power is an estimate.

4 Time and memory
=================

``make signoff`` ran from 01:32:03 to 06:20:57 (UTC), 4 h 48 min 53 s under
``/usr/bin/time -v``, and exited with status 2 on the layout report's listed
miss. Synthesis, the layout stages, the files for sign-off and the hand-off
views took until about 01:56, when the sign-off run started. The sign-off
run took 4 h 12 min (15,147 s to its routing check), and the project's
checks after it about 9 minutes. The two port audits ran from about 03:34
to about 05:55, against about two hours and ten minutes in release 1.4. The
largest process held 26.24 GB (``time -v``), the sign-off command's own.
The machine peaked at 37.3 GB in use at 05:40, while the port audits ran.

5 Worst paths
=============

The worst paths of sign-off's timing in run 24 are excerpted below, from
build/signoff/tl_tile/timing/MODE/CORNER/ (times in ns, the clock paths cut
to the multiplexer and the clock pins).

Setup at SS in func, +45.2 ps, an uplink header input port into its port
register of the uplink parser (tlp_parser, input 4), through four HB cells
of the hold repair for the tester's budget. The port's input delay counts
from the reference register that the constraints pick, here a register of
link2's TX FIFO clocked at 335.9 ps:

.. code-block:: text

   Startpoint: up_rx_hdr[121] (input port clocked by core_clk)
   Endpoint: g_input[4].u_parser.g_uplink.port_hdr[121]$_DFF_P_
        0.0251 ^ u_clk_rst.u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        0.3359 ^ g_link[2].u_link_tx.g_store[4].hi[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        1.1459 v input external delay
        1.4318   data arrival time
        1.5327 ^ g_input[4].u_parser.g_uplink.port_hdr[121]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
        1.4770   data required time
        0.0452   slack (MET)

Hold at FF in func, +8.2 ps, a scan input of a TX FIFO entry of link2, from
a register of another entry beside it on the chain:

.. code-block:: text

   Startpoint: g_link[2].u_link_tx.g_store[3].hi[53]$_DFF_P_
   Endpoint: g_link[2].u_link_tx.g_store[10].lo[53]$_DFF_P_
        0.1941 ^ g_link[2].u_link_tx.g_store[3].hi[53]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.2318 v g_link[2].u_link_tx.g_store[10].lo[53]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        0.2318   data arrival time
        0.2318 ^ g_link[2].u_link_tx.g_store[10].lo[53]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.2236   data required time
        0.0082   slack (MET)

6 Mutant survivors
==================

Five mutants of the draw survived the testbench of release 1.5, the same
five as in release 1.4: 6, 13, 15 and 102, answered as in runs/, release
1.4, section 6, and 28, the CPL bit of the scheduler's per-output credit
class stuck at 0 for completions from another input, which the credits run
catches when the mutant is applied by hand but the sign-off command's
mutation check judges on the config run alone. The bench's new case of an
idle uplink sits in the credits run, which the check did not pair with any
surviving mutant. Mutant 5 was proved equivalent by the sign-off command.

7 What was not run
==================

- The protocol models (``make model``) were not run on release 1.5.
- The continuous integration (``.ci/run``) was not run at commit 0e116d2.
  It passed at commit d596e41, which adds only records and the README to
  it, from a clean clone with an empty HOME: 6 of 6 steps in 1,257 s, after
  the sign-off run had ended.
- Nothing was measured on silicon; all figures come from the models and
  views of the kit and of the SRAM models.
