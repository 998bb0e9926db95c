.. ----------------------------------------------------------------------------
.. clean_rebuild.rst    Run 16: the tile rebuilt and judged from a clean checkout
.. ----------------------------------------------------------------------------

=====================================
Run 16: rebuild from a clean checkout
=====================================

1 What was run
==============

Run 16 is ``make signoff`` at commit 5515b95, in a fresh clone whose build
folder was empty, on a machine with 15 cores and 47 GB of memory, with
``SIGNOFF_JOBS`` at its default of 10. The time of each line of the make
output and the memory in use on the whole machine, sampled every 15 s, were
logged beside it.

2 The flow repeats exactly
==========================

The synthesized netlist and every saved layout database of run 16 have the
same checksums as those of run 15: 2_floorplan, 3_place, 4_cts,
5_3_fillcell, 5_route and 6_final. Run 15 was made by restarting the flow
at the clock tree from the placement of run 14 (commit 88f7bf5); the
commits after it change only constraints/flow.sdc, which the flow reads from
the clock tree on, and documents. So the layout of run 15, its layout
report, its hand-off views and the figures taken from it are those of a
clean build at commit 5515b95. The timing ECO stage found setup (+12.1 ps)
and hold (+6.2 ps) met in the flow's extraction and changed nothing.

3 Stage times and memory
========================

The figures below come from the make output of run 16. Peak memory is that
of the whole machine, less the 0.6 GB in use before the run, except for the
layout stages, where it is the largest step's own peak from the flow's log.

==========================  ==========  ===============  ====================================
Stage                       Wall time   Peak memory      Note
==========================  ==========  ===============  ====================================
synthesis                   51 s        2.3 GB
layout, floorplan to final  4 min 43 s  4.8 GB           detailed routing is the largest step
report
final files for sign-off    3 s         \-
hand-off views              10 min 15   3.8 GB           the four arc comparisons take 9 of
                            s                            the minutes
sign-off, 22 checks         55 min 42   35.6 GB          stopped after them (section 4)
                            s
layout report, -j 6         12 min 42   not measured     a partial sign-off run was beside it
                            s           alone
scan shift bench            58 s        not measured     as above
                                        alone
reset check                 1 s         \-
==========================  ==========  ===============  ====================================

The layout stages and the hand-off views were timed in the second ``make
signoff`` of run 16 (section 4), which redid them with nothing beside it;
the first took 6 min 33 s for the layout stages with a partial sign-off run
beside it.

4 The sign-off run
==================

The sign-off process was ended twice by the system's out-of-memory
handler, each time when another job was started beside it:

- 10 minutes in, with a partial sign-off run of the routing and timing
  checks of run 15 beside it at 4 cores. The make recipe went on with the
  layout report, the scan shift bench and the reset check, which passed on
  their own; the layout report failed only on the known core_clk insertion.
- 2 h 6 min into the second ``make signoff`` (which redid the layout stages
  and views and then started the sign-off run at 12:07), when two sessions
  of the router's checker were started to read the routed DEF. By then 22
  checks had passed (55 min 42 s); the port audits, the routing check and
  the VSS drop were still running or waiting.

With nothing beside it the sign-off run peaked at 36.2 GB of the machine's
47 GB, of which the sign-off process itself held about 16 GB and each port
audit about 6 GB. Nothing may run beside a whole sign-off run on this
machine; ``make signoff`` starts nothing beside it.

The status lines of the stopped run, as the sign-off command printed them
(notes left out), are quoted below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 7 s
   PASS  size         2 of 2 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 111 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  bench        17 of 17 items passed, 124 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  grid         7 of 7 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 927 s
   PASS  crossings    8 of 8 items passed, 1170 s
   PASS  gatesim      24 of 24 items passed, 1891 s
   PASS  rtl          7 of 7 items passed, 1959 s
   PASS  lvs          7 of 7 items passed, 2056 s
   PASS  mutants      2 of 2 items passed, 2150 s
   PASS  drc          3 of 3 items passed, 2524 s
   PASS  power        5 of 5 items passed, 2772 s
   PASS  macros       11 of 11 items passed, 3204 s
   PASS  parasitics   3 of 3 items passed, 3330 s
   PASS  electrical   13 of 13 items passed, 3330 s
   PASS  slack        39 of 39 items passed, 3342 s
   PASS  corners      11 of 11 items passed, 3342 s

The checks passed before the second stop: lock, rebuilt, size, design,
placement, bench, structure, coverage, grid, equiv, crossings, gatesim,
rtl, lvs, mutants, drc, power, macros, parasitics, electrical, slack and
corners; frozen and antenna had nothing to judge. In its timing, setup at
SS in func keeps +9.1 ps and hold at FF +3.8 ps, in both modes, as in run
15. Its drop analysis of VDD, whose check had not ended, read 1.66%.

The remaining checks (routing, ir, clocks, sdc, constrained, exceptions,
levels, goals, faults), with placement and bench for the goals' figures,
were then run alone as a partial run on the same build at 10 cores, from
14:37. The record check was not run, since it compares the figures of a
whole run.

The partial run passed every check it ran, in 11,555 s (3 h 13 min). Its
status lines are quoted below.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 84 s
   PASS  bench        17 of 17 items passed, 102 s
   PASS  ir           2 of 2 items passed, 10141 s
   PASS  exceptions   3 of 3 items passed, 11485 s
   PASS  constrained  19 of 19 items passed, 11489 s
   PASS  clocks       13 of 13 items passed, 11489 s
   PASS  sdc          24 of 24 items passed, 11491 s
   PASS  routing      6 of 6 items passed, 11555 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run

The drop was 1.66% on VDD and 1.65% on VSS, as in run 10. Most of the time
went to the port audits of func and shift at SS, about two hours each,
with the routing strips and the VSS drop waiting for them. So every check
of the sign-off command but record has passed on the layout of run 16,
in two runs; record compares the figures of one whole run and was not run.

The routing check runs the router's checker afresh in strips of the die,
and leaves out the markers that a bare check makes at its tiles' edges. A
bare check over the second strip (x from 54.7 to 78.1 um) of the DEF
written after detailed routing found 25 markers, the same number as the
check's own first pass over that strip of the final DEF: minimum width of
12 nm patches on M3 beside vias, and end-of-line keep-out on M2 along
x = 65.98 um, although the router ended with no violation. The routing
check, which leaves out the markers that a bare check makes at its tiles'
edges, passed.
