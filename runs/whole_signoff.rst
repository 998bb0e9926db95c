.. ----------------------------------------------------------------------------
.. whole_signoff.rst    Run 17: make signoff in one piece from a clean checkout
.. ----------------------------------------------------------------------------

==========================================
Run 17: make signoff in one piece
==========================================

1 What was run
==============

Run 17 is ``make signoff`` at commit 3c8157e, in a fresh clone whose build
folder was empty, on a machine with 15 cores and 47 GB of memory, with
``SIGNOFF_JOBS`` at its default of 10 and nothing else running. The make
command ran under ``/usr/bin/time -v``; the time of each line of its output
and the memory in use on the whole machine, sampled every 15 s, were logged
beside it. It started at 18:55:49 and ended at 22:39:16 (UTC, 2026-12-24).

Commit 3c8157e differs from commit 5515b95 of run 16 only in documents, the
run records and the continuous integration script.

2 The flow repeats exactly
==========================

The synthesized netlist, the final netlist and the final DEF of run 17 have
the same checksums as those of run 16, and so of run 15. The timing ECO
stage found setup (+12.1 ps) and hold (+6.2 ps) met in the flow's
extraction and changed nothing. The built LEF and both Liberty views equal
the committed ones byte for byte, and so do the four generated tables of
the tl_tile Integration Notes (pins, clocks, power, scan).

3 Verdict
=========

The whole sign-off run gave SIGNOFF PASS: 29 checks passed, and frozen,
antenna, levels, faults and record had nothing to judge. The run used
``--record`` and not ``--release``. Its status lines, as the sign-off
command printed them (notes left out), are quoted below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 10 s
   PASS  size         2 of 2 items passed, 78 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 134 s
   PASS  bench        17 of 17 items passed, 174 s
   PASS  structure    7 of 7 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  crossings    8 of 8 items passed, 693 s
   PASS  equiv        6 of 6 items passed, 1463 s
   PASS  grid         7 of 7 items passed, 2408 s
   PASS  mutants      2 of 2 items passed, 2749 s
   PASS  gatesim      24 of 24 items passed, 2800 s
   PASS  rtl          7 of 7 items passed, 3276 s
   PASS  drc          3 of 3 items passed, 3662 s
   PASS  parasitics   3 of 3 items passed, 4055 s
   PASS  electrical   13 of 13 items passed, 4055 s
   PASS  slack        39 of 39 items passed, 4073 s
   PASS  corners      11 of 11 items passed, 4073 s
   PASS  power        5 of 5 items passed, 4202 s
   PASS  lvs          7 of 7 items passed, 4372 s
   PASS  ir           2 of 2 items passed, 4956 s
   PASS  macros       11 of 11 items passed, 9878 s
   PASS  placement    4 of 4 items passed, 9889 s
   PASS  exceptions   3 of 3 items passed, 10940 s
   PASS  clocks       13 of 13 items passed, 10944 s
   PASS  constrained  19 of 19 items passed, 10944 s
   PASS  sdc          24 of 24 items passed, 10946 s
   PASS  routing      6 of 6 items passed, 11428 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tl_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are those of run 16's two runs: setup +9.1 ps at SS in func
(+4,430.4 ps in shift), hold +24.5, +17.1 and +3.8 ps at SS, TT and FF in
both modes, IR drop 1.66% on VDD and 1.65% on VSS (estimates), mutants 90%
(27 of 30) and 95% (19 of 20) with the same four survivors, drc on 267 of
the die's 1,333 windows with no marker beyond the rules that stock blocks
break, and 195.9 mW at TT on the sustained workload (an estimate, of which
the macros take 148.4 mW). The figures that it records are in
runs/signoff.csv, which this run wrote; against the file of run 10 it
changes the synthesized cells (163,610), the cell area (39,763.3 um2), the
timed and excepted ends, setup and hold slack, power and wire length.

The project's own checks that ``make signoff`` runs after it:

- The layout report listed one missed target, core_clk insertion in func at
  SS (379.5 ps against 350), and its other figures equal those of run 16:
  skew 54.9 and 43.6 ps at SS, hold buffers 2.64% of the standard-cell area,
  SLVT 6.86% of the instances.
- The scan shift bench on the routed netlist passed: 16 chains of 4,427 to
  4,428 flops, the four reset-synchronizer flops included.
- The four-state reset check passed.

The layout report's make target exited 0 although a target was missed,
since its recipe piped the summary through tee, and make therefore ended
run 17 with exit 0. Commit 0fde9bc makes the target exit with the
summary's status; on the same build folder its fixed target then exited 1
on the insertion miss (section 5). With it, ``make signoff`` fails while
core_clk insertion is missed, although the sign-off run passes. Its recipe
then ends with status 1, and make itself exits with status 2, its status
for a failed recipe.

4 Stage times and memory
========================

The figures below come from the make output of run 17. Peak memory is that
of the whole machine, less the 0.6 GB in use before the run.

============================  ============  ===========  =================================
Stage                         Wall time     Peak memory  Note
============================  ============  ===========  =================================
synthesis                     40 s          4.2 GB       with the layout stages below
layout, floorplan to the      6 min 31 s                 the post-tree step 79 s, detailed
final report, with the ECO                               routing 51 s
final files for sign-off      4 s           \-
hand-off views                16 min 23 s   3.8 GB       one at a time; the four arc
                                                         comparisons take 12 minutes
sign-off run, -j 10           3 h 10 min    35.7 GB      the port audits of func and
                              50 s                       shift at SS set its length
layout report, -j 6           8 min 13 s    27.8 GB      six sessions side by side
scan shift bench              45 s          \-
reset check                   1 s           \-
``make signoff`` in all       3 h 43 min    35.7 GB
                              27 s
============================  ============  ===========  =================================

The largest single process, as ``time -v`` gives it (the largest resident
set of any one process that the run started), held 25.8 GB. Neither that
figure nor the machine's memory in use, sampled every 15 s, measures the
sign-off process alone, so the figure of about 16 GB given for it rests on
no measurement of run 17. Run 18 logs the largest process by name with
each sample.

5 The layout report's exit status
=================================

After commit 0fde9bc the layout report was run again on run 17's build
folder (``make -j 6 layout-report``). Its summary is the same as in section
3, and the target exited 1, listing ``insertion core_clk func SS 379.5 ps``
as its missed target.

6 What the run leaves open
==========================

- core_clk insertion at SS, 379.5 ps against 350 ps: the pending row
  insertion_delay, with three attempts recorded in runs/ (insertion from
  the clock pins).
- The layout report gives hold in shift at TT and FF as +11.4 and +3.3 ps,
  below the +17.1 and +3.8 ps of the sign-off run and the +17.2 and +6.2 ps
  of the hold report, which time the same mode; all are met. The report's
  worst shift hold ends are uplink input-port registers
  (g_input[4].u_parser.g_uplink.port_data[123] at +3.25 ps at FF). Their
  input delay counts from the reference register that the constraints
  choose as nearest the mean clock arrival over the corners loaded: one
  corner in each report session, all three in the sign-off session. That is
  the likely cause, not confirmed by a run.
