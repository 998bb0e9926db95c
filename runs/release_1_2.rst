.. ----------------------------------------------------------------------------
.. release_1_2.rst    Run 20: release 1.2
.. ----------------------------------------------------------------------------

==========================================
Run 20: release 1.2
==========================================

1 What was run
==============

Release 1.2 is release 1.1 with the scan stitching fix of commit c52dd09,
which keeps a synchronizer's first stage from feeding a lockup latch, and
with the flow cleaned of the H-tree and the wide clock routing rule, which
the release never ran (commit fe05a69; runs/, clock tree trials, names the
commit that rebuilds each trial). The RTL, the constraints and the
testbench are those of release 1.1.

Run 20 was made in two parts, each from an empty build folder on a machine
with 15 cores and 47 GB:

- The views. ``make synth layout final-files handoff`` at commit 411d84b,
  under ``/usr/bin/time -v``, from 13:13 to 13:48 (UTC, 2026-12-25): 34 min
  45 s, the largest process 4.97 GB. ``make handoff-commit`` copied the
  built Liberty views and integration tables, which differed from run 19's,
  and they were committed (1153100), with the floorplan picture drawn from
  the same layout (b74a8ff). The LEF did not change.
- The release run. ``make signoff`` at commit b74a8ff, from a fresh clone
  with an empty build folder and nothing else on the machine, under
  ``/usr/bin/time -v``, in one piece, from 13:54:21. Its whole sign-off
  run records its figures (``--record``); runs/signoff.csv is committed from
  it. A sampler logged the memory in use on the machine and the largest
  process by name every 15 s.

The layout of both parts is the one that trial P1 built from commit
c52dd09: the same netlist, the same clock trees (3,085 core_clk and 544
link_clk buffers) and the same ECO report, setup +15.3 ps and hold +6.3 ps
in the flow's extraction with nothing changed.

2 State at the time of this record
==================================

At 18:30 UTC the whole sign-off run of run 20 had passed every check that
had ended, crossings among them with 8 of 8 items, and the port audits of
func and shift at SS were still running; exceptions, clocks, constrained,
sdc, routing, goals and record had no verdict yet. The status lines so far,
as the sign-off command printed them (notes left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 10 s
   PASS  size         2 of 2 items passed, 80 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 143 s
   PASS  structure    7 of 7 items passed, 184 s
   PASS  bench        17 of 17 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  grid         7 of 7 items passed, 476 s
   PASS  mutants      2 of 2 items passed, 1017 s
   PASS  equiv        6 of 6 items passed, 1692 s
   PASS  lvs          7 of 7 items passed, 1788 s
   PASS  rtl          6 of 6 items passed, 2577 s
   PASS  gatesim      24 of 24 items passed, 2710 s
   PASS  crossings    8 of 8 items passed, 2954 s
   PASS  macros       11 of 11 items passed, 3300 s
   PASS  drc          3 of 3 items passed, 4275 s
   PASS  placement    4 of 4 items passed, 4418 s
   PASS  power        5 of 5 items passed, 5649 s
   PASS  electrical   13 of 13 items passed, 5930 s
   PASS  parasitics   3 of 3 items passed, 5948 s
   PASS  corners      11 of 11 items passed, 5968 s
   PASS  slack        39 of 39 items passed, 5973 s
   PASS  ir           2 of 2 items passed, 6676 s

3 Mutant survivors
==================

Four mutants of the latest draw survive the testbench, the same in runs 19
and 20 (the mutant check). Each is listed in the following table with the test, proof or
reason that answers it. The proofs are in tests/formal
(tests/formal/run.sh).

======  ==========================================  =================================================
Number  Mutant                                      Answer
======  ==========================================  =================================================
6       hold_load of input 3's data macro 1 stuck   Proof hold_load: the read hold register feeds the
        at 1 (buffer control)                       output only at the edge after it is loaded
                                                    anyway.
13      scan_mode stuck at 0 at the clear hold of   The clock and reset unit bench
        the core reset synchronizer (clk_rst)       (tests/unit/clk_rst_tb.sh) fails on it on every
                                                    seed, and with the link clear hold tied low.
                                                    The sign-off bench cannot catch it: at the
                                                    tile's pins it only holds the core in reset for
                                                    up to two more core_clk edges when the tile
                                                    returns to func within two scan_clk edges of a
                                                    reset in scan mode, which the tl_tile Interface
                                                    Specification does not bound, and the bench may
                                                    not look inside the design.
15      hw_valid of input 1's parser stuck at 1 at  Proof header_write: rewriting the last committed
        the header store's write enable             header puts the same word into a live slot, or
                                                    any word into a free slot that is written again
                                                    before it is read.
100     bit 6 of link0's periodic credit-update     The tile still sends the limits of every class
        counter inverted (link_tx)                  once in every 256 link cycles, 64 cycles earlier
                                                    in each period counted from the end of the link
                                                    reset, which a partner does not see. Both meet
                                                    the interface's bound of one update of each
                                                    class in every 512 link cycles, which the link
                                                    partner model checks.
======  ==========================================  =================================================

The proof queue_tail, that a class queue reads its tail only after an
enqueue has set it since reset, answers no survivor of this draw; the class
queue mutants now drawn are caught by the testbench. Which mutants are
drawn changes with the RTL.
