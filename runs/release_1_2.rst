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

The whole sign-off run of run 20 passed every check up to ir, crossings
among them with 8 of 8 items. Then the port audit of shift at SS ran into
the sign-off command's time-out of 180 minutes (its configured patience of
3 triples each time-out), and the four checks that read it, sdc,
exceptions, constrained and clocks, ended in ERROR after 17,461 s. So run
20 cannot give SIGNOFF PASS, and release 1.2 is not signed off. The audit
of func at SS, started at 16:02, ended just inside the limit; the shift
audit, started at 16:15, had checked 1,064 of its 2,066 ports a second
time when it was stopped. In run 17 each audit took about two hours; in
run 20 they took half as long again, for a cause not yet found. The
status lines, as the sign-off command printed them (notes left out):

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
   ERROR sdc          0 of 1 items passed, 17461 s
   ERROR exceptions   0 of 1 items passed, 17461 s
   ERROR constrained  0 of 1 items passed, 17461 s
   ERROR clocks       0 of 1 items passed, 17461 s

The figures of the checks that had ended, from their reports: setup +16.5 ps at SS in func and +4,432.6
ps in shift, hold +29.1, +17.9 and +5.6 ps at SS, TT and FF in both modes,
a static drop of 1.65% on VDD and on VSS (an estimate, since the macros'
power rests on their typical views), drc on 267 of the die's 1,333 windows
with no marker beyond the 15 rules that stock blocks break, mutants 90% (27
of 30) and 95% (19 of 20), and the rtl check with every compare point
proved. The crossings check, which failed one item in run 19, passed all 8
items: no synchronizer's first stage feeds a lockup latch, so the crossings
row has left signoff/pending.

3 Worst paths
=============

The worst paths of sign-off's timing in run 20 are excerpted below, from
build/signoff/tl_tile/timing/MODE/CORNER/ (times in ns, the clock paths cut
to the multiplexer and the clock pins).

Setup at SS in func, +16.5 ps, an uplink header input port into its port
register of the uplink parser (tlp_parser, input 4). The port's input delay
counts from the reference register that the constraints pick near the mean
clock arrival, here a data register of input 4's buffer control clocked at
362.9 ps; the hold pad on the input takes 303.6 ps of the path:

.. code-block:: text

   Startpoint: up_rx_hdr[78] (input port clocked by core_clk)
   Endpoint: g_input[4].u_parser.g_uplink.port_hdr[78]$_DFF_P_
        0.0224 ^ u_clk_rst.u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        0.3629 ^ g_input[4].u_buf_ctrl.bo_data[241]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        1.1729 v input external delay
        1.4801   data arrival time
        1.5545 ^ g_input[4].u_parser.g_uplink.port_hdr[78]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
        1.4966   data required time
        0.0165   slack (MET)

Setup at SS in shift, +4,432.6 ps, from a stage register of link0's
transmit unit (link_tx, link tree) into the lockup latch of chain 5.

.. code-block:: text

   Startpoint: g_link[0].u_link_tx.stage_data[88]$_DFF_P_ (clocked by scan_clk)
   Endpoint: scan_lockup_5_5 (negative level-sensitive latch clocked by scan_clk)
        0.7986 ^ g_link[0].u_link_tx.stage_data[88]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
        1.0521   data arrival time
        5.6947 v scan_lockup_5_5/CLK (DLLx2_ASAP7_75t_R)
        5.4847   data required time
        4.4326   slack (MET)

Hold at FF, +5.6 ps in func and in shift, the same path: a slot register
of input 3's parser (tlp_parser) into the write address of input 3's low
header store macro (buf_ctrl, hdr_ram). The macro's clock pin hangs 47.7
ps after the register's, and its hold time of 50 ps comes from the model's
typical view, so the figure is an estimate:

.. code-block:: text

   Startpoint: g_input[3].u_parser.hw_slot[4]$_SDFFE_PP0P_
   Endpoint: g_input[3].u_buf_ctrl.u_hdr_ram.u_macro_lo
        0.2159 ^ g_input[3].u_parser.hw_slot[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
        0.3096 v g_input[3].u_buf_ctrl.u_hdr_ram.u_macro_lo/waddr_in[4] (fakeregfile_128x64)
        0.2636 ^ g_input[3].u_buf_ctrl.u_hdr_ram.u_macro_lo/wclk (fakeregfile_128x64)
        0.3039   data required time
        0.0056   slack (MET)

4 Mutant survivors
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

5 What was not run
==================

At the time of this record run 20's sign-off run had not ended, so the
following are not yet measured for release 1.2: the verdict, the checks
routing, goals and record,
runs/signoff.csv, the wall time and largest process of ``make signoff``
under ``/usr/bin/time -v`` and the machine's peak memory, make's exit
status, and the steps that the recipe runs after the sign-off run: the
layout report at SS, TT and FF in func and shift, the clock wire table, the
clock network's share of the power at TT, the scan shift bench and the
four-state reset check. The continuous integration was not run at commit
b74a8ff. Trial T10 is recorded in runs/, clock tree trials.
