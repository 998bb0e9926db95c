.. ----------------------------------------------------------------------------
.. runs.rst    Table of the implementation runs of tl_tile
.. ----------------------------------------------------------------------------

==============
tl_tile runs
==============

1 Run table
===========

Each row below is one run of the flow on the full tile. Slack is setup slack
at the SS corner in func mode, with ideal clocks and placement parasitics
until a clock tree exists. Hold, overflow and DRC stay empty until the run
reaches the stage that measures them. Areas are standard cells without taps
and fill.

====  =================  =====  ===========  ==============  =========  ==========  ====  =========  ===========
Run   Stage reached      W      Cells        core_clk WNS    link_clk   TNS (ps)    Hold  Overflow   Cell area
                                             (ps)            WNS (ps)                                 (um2)
====  =================  =====  ===========  ==============  =========  ==========  ====  =========  ===========
1     synthesis          16     171,416      -63 (estimate)  \-         \-          \-    \-         31,435
2     placement          16     171,416      -17.1           +29.2      -20.3       \-    27 edges   36,573
3     synthesis          8      155,960      \-              \-         \-          \-    \-         29,460
4     placement          8      155,960      -8.7            -102.2     -308.4      \-    not run    34,475
5     placement          8      156,384      -236.9          -12.6      -816.1      \-    not run    34,513
6     placement          8      158,208      +17.3           +34.3      0           \-    not run    34,758
7     routed, sign-off   8      158,208      +90.2 (sign-    met in     0           met,  0.4% of    41,074
                                             off, both)      func                   func  die >100%
8     routed             8      158,208      +77.5 (flow     met        0           met,  0.4% of    41,317
                                             extraction)                            func  die >100%
9     routed             8      158,208      not kept        not kept   0           func  not kept   41,065
                                                                                    only
10    routed, sign-off   8      158,208      +48.7 (sign-    met        0           met,  33 tracks  41,061
                                             off, both)                             both
T1    routed (trial)     8      158,208      +51.6 (flow     met        \-          met,  not kept   not kept
                                             report)                                func
T2    routed (trial)     8      158,208      +46.7           met        \-          met   not kept   40,028
T3    routed (trial)     8      158,208      +1.0            met        \-          met   not kept   not kept
T4    routed (trial)     8      158,208      -50.5 at        met        \-          met   not kept   not kept
                                             scan_out
T5    routed (trial)     8      158,208      -139.6 at       met        \-          met   not kept   not kept
                                             scan_out
11    routed             8      163,580      +45.1           met        0           func  not kept   39,810
                                                                                    only
12    routed             8      163,580      +11.5           met        0           met,  not kept   39,893
                                                                                    both
13    routed, partial    8      163,610      +6.6 (flow      met        0           met,  not kept   39,739
      sign-off                               report)                                both
14    routed, partial    8      163,610      +1.9 (flow      met        0           met,  not kept   39,985
      sign-off                               report)                                both
15    routed, partial    8      163,610      +9.1 (sign-     met        0           met,  not kept   39,763
      sign-off                               off)                                   both
16    routed, sign-off   8      163,610      +9.1 (sign-     met        0           met,  not kept   39,763
      stopped                                off)                                   both
17    routed, sign-off   8      163,610      +9.1 (sign-     met        0           met,  not kept   39,763
      pass                                   off)                                   both
18    routed, stopped    8      163,766      +15.9 (flow     met        0           met,  not kept   \-
      in hand-off                            ECO)                                   both
19    routed, sign-off   8      163,766      +24.2 (sign-    met        0           met,  not kept   40,197
      fail, crossings                        off)                                   both
20    routed, sign-off   8      163,766      +16.5 (sign-    met        0           met,  not kept   40,069
      fail, time-out                         off)                                   both
21    routed             8      171,635      +1.5 (flow      met        0           met,  not kept   42,626
                                             extraction)                            both
22    routed, sign-off   8      171,561      +10.2 (sign-    met        0           met,  not kept   42,072
      pass                                   off)                                   both
L1    routed (trial)     8      not kept     +3.3 (layout    met        0           met,  not kept   42,827
                                             report)                                both
L2    routed (trial)     8      167,728      +10.5 (layout   met        0           met,  not kept   41,066
                                             report)                                both
L3    routed (trial)     8      167,728      +32.6 (layout   met        0           met,  not kept   41,312
                                             report)                                both
L4    routed (trial)     8      167,728      +26.5 (layout   met        0           met,  not kept   41,489
                                             report)                                both
23    routed, sign-off   8      167,728      +34.4 (sign-    met        0           met,  not kept   41,312
      pass                                   off)                                   both
M1    routed (trial)     8      168,507      +15.9 (layout   met        0           met,  not kept   40,760
                                             report)                                both
M2    routed (trial)     8      168,507      +0.5 (flow      met        0           met,  not kept   40,805
                                             ECO)                                   both
M3    routed (trial)     8      168,507      +19.5 (layout   met        0           met,  not kept   40,712
                                             report)                                both
M4    routed (trial)     8      168,125      +39.8 (layout   met        0           met,  not kept   40,789
                                             report)                                both
24    routed, sign-off   8      168,125      +45.2 (sign-    met        0           met,  not kept   40,789
      pass                                   off)                                   both
====  =================  =====  ===========  ==============  =========  ==========  ====  =========  ===========

Detailed routing ended with no violation in runs 7 to 19. Run 18 is
``make signoff`` at commit 896c0c5, stopped during the hand-off views, and
run 19 is release 1.1: ``make signoff`` at commit 225d0b8 through the
hand-off views, then the whole sign-off run at commit aa57b06 on the same
build, which failed on one crossings item (runs/, release 1.1). Run 20 is
release 1.2: ``make signoff`` at commit b74a8ff from a clean clone, in one
piece, whose sign-off run failed when its shift port audit ran into the
time-out (runs/, release 1.2). Runs 21 and 22 are ``make synth layout
final-files`` after the six RTL repairs, run 22 with the review's
scheduler mend (runs/, six repairs). Run 22 is also release 1.3: ``make
signoff`` at commit b1c2e12 from a clean clone, in one piece, rebuilt the
same layout, and its whole sign-off run gave SIGNOFF PASS (runs/, release
1.3). Trials L1 to L4 and run 23 are the layouts of the held-turn
repairs (runs/, held turns); L3 and L4 start from L2's placement. Run 23 is
also release 1.4: ``make signoff`` at commit 072f418 from a clean clone, in
one piece, rebuilt it, and its whole sign-off run gave SIGNOFF PASS (runs/,
release 1.4). Run 16 is
``make signoff`` from a clean checkout at commit 5515b95, with the same
databases as run 15. Run 17 is ``make signoff`` from a clean checkout at
commit 3c8157e, with the same databases again, and its whole sign-off run
gave SIGNOFF PASS. Trials T1 to T7 took the RTL of run 10 and the flow
changes of their record; T6 and T7 were stopped after the clock tree. In
the sign-off runs of runs 10, 16, 17, 20, 22 and 23, drc found no marker beyond
the rules that stock blocks break, in 267 of the die's 1,333 windows.

The records of the runs that decided something are listed below.

=====  ===================================  ==========================================
Runs   Record                               Decision
=====  ===================================  ==========================================
1, 3   Window depth and size                W = 8, corrected planned size
2, 4   First placement                      floorplan kept, link transmit read path
5, 6   Placement timing closed              credit flag update, link read stage
7, 8   First routed tile and sign-off run   SLVT tree, macro pins balanced, store shift
9, 10  Supply mesh and shift hold           2 um mesh at 6 um, scan and reset hold in the flow
T1-15  Insertion from the clock pins        multiplexers at the pins, gate copies, chains
                                            reordered by leaf, tester hold in the flow
16     Rebuild from a clean checkout        the flow repeats exactly; nothing may run
                                            beside a whole sign-off run
17     make signoff in one piece            SIGNOFF PASS; 3 h 43 min and 35.7 GB for
                                            the whole of make signoff
H1-R5  Clock tree trials                    H-tree and wide clock rule off; no BUFx4f
                                            in the tree
18-19  Release 1.1                          parser flag, tree cells without BUFx4f, 12 ps
                                            setup margin; crossings failed, stitching
                                            fixed
T10    Clock tree trials                    tree step priced for the wide rule: not
                                            routed, the flow cleaned of both trials
20     Release 1.2                          crossings fixed and passed; flow cleaned;
                                            shift port audit timed out
21-22  Six repairs                          six RTL defects repaired with tests, TX FIFO
                                            of 20 entries, claims from the pointer;
                                            starting utilization 54.1%, open
22     Release 1.3                          SIGNOFF PASS; 4 h 11 min and 23.4 GB for
                                            the whole of make signoff
L1-23  Held turns                           turn held for a waiting input, bound 15
                                            proved; 17-entry TX FIFO with two-entry
                                            start; ICGx5 gates copied for 24 registers
23     Release 1.4                          SIGNOFF PASS; 4 h 22 min and 23.1 GB for
                                            the whole of make signoff
M1-M4  Shared holds                         held output lent while its input sends,
                                            bound 50 proved; scan clock trunk and
                                            balance; macro clocks one level up
24     Release 1.5                          SIGNOFF PASS; 4 h 49 min and 26.2 GB for
                                            the whole of make signoff
=====  ===================================  ==========================================

Run 6 is the placement of the continuous integration at commit a5a9737,
from a clean checkout. Its shift-mode setup slack at SS is +4,469.9 ps, on a
path from an uplink port register into a lockup latch.
