.. ----------------------------------------------------------------------------
.. release_1_4.rst    Run 23: release 1.4
.. ----------------------------------------------------------------------------

==========================================
Run 23: release 1.4
==========================================

1 What was run
==============

Release 1.4 is commit 072f418: the RTL, flow and hand-off views of run 23
(runs/, held turns) with the documents and run records since. Its layout is
run 23's, built again from the sources.

``make signoff`` ran at commit 072f418 from a fresh clone with an empty
build folder, under ``/usr/bin/time -v``, in one piece, on a machine with 15
cores and 47 GB, from 17:38:31 (UTC, 2026-12-26). A sampler logged the
memory in use on the machine and the largest process every 15 s. For its
first minutes the layout report of run 23 finished in another folder; once
the sign-off run had started, only one-thread simulations of the testbench
ran beside it, at most one at a time, in other folders, and no synthesis,
layout or other sign-off run.

The rebuilt layout equals run 23: the flow's ECO report before its repair at
setup +23.2 ps and hold +9.3 ps with no failing end, the same cell area and
the same clock tree figures in the layout report. The sign-off run recorded
its figures (``--record``), and runs/signoff.csv is committed from it.

2 Verdict
=========

The whole sign-off run ended in SIGNOFF PASS: 29 checks passed, five had
nothing to judge. Both port audits ended inside the time-out of 300 minutes
(patience 5): the four checks that read them, exceptions, constrained,
clocks and sdc, passed at 12,886 to 12,894 s. The status lines, as the sign-off command printed them (notes
left out):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 10 s
   PASS  size         2 of 2 items passed, 65 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 138 s
   PASS  structure    7 of 7 items passed, 154 s
   PASS  bench        17 of 17 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 365 s
   PASS  grid         7 of 7 items passed, 394 s
   PASS  placement    4 of 4 items passed, 440 s
   PASS  equiv        6 of 6 items passed, 1956 s
   PASS  rtl          6 of 6 items passed, 2616 s
   PASS  gatesim      24 of 24 items passed, 2969 s
   PASS  mutants      2 of 2 items passed, 3250 s
   PASS  power        5 of 5 items passed, 3761 s
   PASS  lvs          7 of 7 items passed, 3892 s
   PASS  drc          3 of 3 items passed, 3895 s
   PASS  crossings    8 of 8 items passed, 4163 s
   PASS  electrical   13 of 13 items passed, 4850 s
   PASS  parasitics   3 of 3 items passed, 4862 s
   PASS  corners      11 of 11 items passed, 4891 s
   PASS  slack        39 of 39 items passed, 4893 s
   PASS  ir           2 of 2 items passed, 5084 s
   PASS  macros       11 of 11 items passed, 11978 s
   PASS  exceptions   3 of 3 items passed, 12886 s
   PASS  clocks       13 of 13 items passed, 12891 s
   PASS  constrained  19 of 19 items passed, 12891 s
   PASS  sdc          24 of 24 items passed, 12894 s
   PASS  routing      6 of 6 items passed, 13774 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tl_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures of the checks, from their reports, are listed in the following
table. The timing through the macro pins, the power and the IR drop rest on
the SRAM models' typical views and are estimates.

==================================  ==============================================
Figure                              Run 23, whole sign-off run
==================================  ==============================================
Setup, func, SS / TT / FF           +34.4 / +152.7 / +213.5 ps
Setup, shift, SS / TT / FF          +4,485.1 / +4,536.8 / +4,568.5 ps
Hold, func, SS / TT / FF            +24.7 / +16.4 / +8.8 ps
Hold, shift, SS / TT / FF           +24.7 / +16.4 / +8.8 ps
Static IR drop                      1.67% on VDD and 1.66% on VSS, 11.7 and
                                    11.6 mV (estimate)
Slew and capacitance                0 pins over, 13 of 13 items
Power, workload at TT               200.8 mW, of it 148.4 mW in the macros and
                                    18.1 mW in the clock network (estimate)
drc                                 no marker beyond the rules that stock
                                    blocks break
routing                             0 router violations, no wire above M7,
                                    2,424,011 um of wire
Timed endpoints, exceptions         306,016 endpoints; 14 exceptions over 6,236
Mutants, all and control            86.7% (26 of 30, 1 proved equivalent) and
                                    95% (19 of 20)
Coverage, lines and branches        99.7% and 99.4%
==================================  ==============================================

3 Figures of the project's own checks
=====================================

The recipe ran the project's checks after the sign-off run, on the same
build. The layout report listed two missed targets, core_clk insertion in
func at SS, 370.3 ps against 350 ps, and the hold buffers of the domain
crossings, 502.9 um2 against their budget of 500 um2, so ``make signoff``
exited with status 2. Both are listed in signoff/pending. Its figures equal
run 23's (runs/, held turns) and are listed below, at SS unless a column
says otherwise.

==========  ==========  ==========  ===========  ===============  ===========
Tree        Insertion   TT / FF     Skew         Hold buffers     SLVT share
==========  ==========  ==========  ===========  ===============  ===========
core_clk    370.3 ps    292.3 /     48.5 ps      1,475.2 um2,     6.60%
                        251.5 ps                 3.57%
link_clk    325.8 ps    265.8 /     35.8 ps
                        235.2 ps
==========  ==========  ==========  ===========  ===============  ===========

Hold in the layout report is +25.5, +17.1 and +9.3 ps at SS, TT and FF in
both modes. The hold buffers by cause are 148.5 um2 on scan chains (budget
900), 282.0 on macro pins (300), 502.9 on domain crossings (500) and 541.8
on register and port paths (600). The scan shift bench on the routed
netlist passed, with 16 chains of 4,515 flops. The four-state reset check
passed.

The clock network took 18.06 mW of 200.82 mW at TT on the sustained
workload (8.99%), against 15.24 of 197.41 mW (7.72%) in release 1.3:
core_clk's buffers 10.96 mW and gates 3.17 mW, link_clk's 3.15 and 0.77 mW.
The gates' share grew with the 3,440 ICGx5 gates and copies of core_clk. Every figure resting
on the macros' power is an estimate.

4 Time and memory
=================

``make signoff`` ran from 17:38:31 to 22:00:34 (UTC), 4 h 22 min 3 s under
``/usr/bin/time -v``, and exited with status 2 on the layout report's two
listed misses. Synthesis, the layout stages, the files for sign-off and the
hand-off views took until about 18:01, when the sign-off run started. The
sign-off run took 3 h 50 min (13,774 s to its routing check), and the
project's checks after it about 10 minutes. The two port audits ran from
19:24 to about 21:35, against about two hours each in release 1.3. The
largest process held 23.13 GB (``time -v``), the sign-off command's own.
The machine peaked at 37.5 GB in use at 21:20, while the routing check ran
beside the shift audit.

5 Worst paths
=============

The worst paths of sign-off's timing in run 23 are excerpted below, from
build/signoff/tl_tile/timing/MODE/CORNER/ (times in ns, the clock paths cut
to the multiplexer and the clock pins).

Setup at SS in func, +34.4 ps, an uplink data input port into its port
register of the uplink parser (tlp_parser, input 4), as in run 22. The
port's input delay counts from the reference register that the constraints
pick, here a register of the scheduler clocked at 345.1 ps:

.. code-block:: text

   Startpoint: up_rx_data[151] (input port clocked by core_clk)
   Endpoint: g_input[4].u_parser.g_uplink.port_data[151]$_DFF_P_
        0.0270 ^ u_clk_rst.u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        0.3451 ^ u_sched.hdr_used[12]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
        1.1551 v input external delay
        1.4574   data arrival time
        1.5440 ^ g_input[4].u_parser.g_uplink.port_data[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        1.4918   data required time
        0.0344   slack (MET)

Hold at FF in func, +8.8 ps, a scan input of link0's parser, from the
register beside it on the chain:

.. code-block:: text

   Endpoint: g_input[0].u_parser.g_link.open$_SDFFE_PP0P_
        0.1955 ^ g_input[0].u_parser.g_link.head_hold[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.2352 v g_input[0].u_parser.g_link.open$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
        0.2352   data arrival time
        0.2351 ^ g_input[0].u_parser.g_link.open$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
        0.2264   data required time
        0.0088   slack (MET)

6 Mutant survivors
==================

Five mutants of the draw survived the testbench of release 1.4. Mutants 6,
13 and 15 are answered as in runs/, release 1.2, section 6, and 102, bit 6
of link0's limit repeat count inverted (link_tx), by reasoning in runs/, six
repairs. Mutant 28 is new to the draw: the CPL bit of the scheduler's
per-output credit class stuck at 0 for completions from another input, so
that the CPL flags registered at a grant's own edge do not count that grant.
The testbench after release 1.4 has a case for it (commit 343f8d0): the
credits run uses up the CPL header credits of the uplink and of link1 and
returns one, and with the mutant applied by hand to a copy of the RTL two
completions leave on it at seeds 1 to 4. The sign-off command's mutation
check judges mutant 28 on the config run alone, so in the continuous
integration at commit 2bd2597 it still survives; the case would have to
move into that run for the check to see it.
Mutant 5 was proved equivalent by the sign-off command.

7 What was not run
==================

- The protocol models (``make model``) were not run on release 1.4. The
  formal proofs passed on its scheduler (tests/formal/run.sh, 9 min 17 s,
  and again at commit 39ea6e3).
- The testbench case for mutant 28 came after release 1.4 and was not part
  of this sign-off run.
- Nothing was measured on silicon; all figures come from the models and
  views of the kit and of the SRAM models.
