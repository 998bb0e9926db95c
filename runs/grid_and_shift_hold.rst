.. ----------------------------------------------------------------------------
.. grid_and_shift_hold.rst    Runs 9 and 10, supply mesh and shift hold
.. ----------------------------------------------------------------------------

==============================================
Supply mesh and shift hold (runs 9 and 10)
==============================================

1 Runs
======

Runs 9 and 10 take the misses of the sign-off run on run 7 and the layout
report of run 8 as their work list. Run 9 is the whole layout from the
floorplan with the grid, scan and cell changes below. Run 10 repeats it
from the clock tree with the reset constraints of commit 4532c89 added, and
it is the layout that the whole sign-off run judged, with the sign-off
configuration of commit 0cb5e6a. Both were made on eight threads, which
commit fe01bd8 pins.

2 Causes and fixes
==================

**IR drop.** Run 7 dropped 31.1 mV (4.44%) on VDD. The cells in the middle
of the tile were 21 mV down and the central header stores 10 mV further.
M8 and M9 have a sheet resistance of about 0.4 ohm, so 1.6 um straps at
10.8 um set most of the first part. The LEF allows those layers 2 um at
most, 1 um apart over the die's length, so the mesh is now 2.0 um straps at
6.0 um, 2.25 times the metal. A header store is 8.36 um wide and was crossed
by one or two core M5 straps of each net; its macro grid now adds three M5
straps of each net at 2.7 um, 1.3 um in from the pin edges, joined to M4
and M6. The feed points follow the straps: 95 on each net under the same 35
and 35 bumps.

**Clock multiplexer select.** The placer had pulled each multiplexer's
select inverter towards the scan_mode pin and the multiplexer to the middle
of its tree, 150 um apart, and the INVx1 between them gave 0.46 ns of slew
at SS. The inverter is now moved beside its multiplexer before the tree.

**HB cells.** With the HB delay cells free for every step, buffer_ports and
the repairs took HB1xp67 as their smallest buffer: the scan_clk and
scan_mode pins got one each, and hold buffers drove long wires to 0.34 ns
of slew. They are now barred but for the hold repair after the tree.

**Scan ports and shift hold.** func.sdc bounds scan_in, scan_out and the
resets with no hold check, and flow.sdc sourced it unchanged, so the flow
never padded the first flop of each chain (run 7: -69.9 ps at SS) or the
reset synchronizers' removal in shift (run 9: -10.4 ps at SS, two ends).
flow.sdc now gives the tester pins shift.sdc's budgets against scan_clk,
with hold, and the resets a minimum input delay against scan_clk, while the
bound of func.sdc stays for setup. Each chain also starts behind a buffer
of its own at its scan_in pin, since scan_in[9] had been wired straight to
a flop.

**Crossings.** The crossing check on run 8 found the reading side's stop
state clearing the Gray pointer synchronizers of the link FIFOs. These
clears are named under gated_by of the synchronizer entry.

3 Before and after
==================

The figures below come from the project's layout report (flow extraction),
except the IR drop, which is sign-off's. The report now gives insertion from
each tree's root multiplexer, as the plan defines it, and the arrival from
the clock pin beside it.

===================================  ===============  ===============  ===============
Figure                               Run 8            Run 9            Run 10
===================================  ===============  ===============  ===============
Static IR drop, VDD / VSS            4.44 / 3.82%     not run          1.66 / 1.65%
                                     (run 7)
core_clk from the pin, SS            454.4 ps         425.8 ps         431.6 ps
core_clk insertion from the root,    not measured     319.9 / 243.5 /  326.0 / 248.2 /
SS / TT / FF                                          206.2 ps         210.1 ps
link_clk insertion from the root,    not measured     301.1 ps         302.4 ps
SS
Skew, core_clk / link_clk, SS        60.3 / 33.9 ps   55.8 / 37.2 ps   61.3 / 37.8 ps
Setup slack, func, SS                +77.5 ps         not kept         +39.9 ps
Hold slack, func, SS / TT / FF       +11.7 / +6.7 /   +12.1 / +9.7 /   +11.0 / +8.8 /
                                     +1.8 ps          +2.5 ps          +3.6 ps
Hold slack, shift, SS / TT / FF      -17.3 / -15.1 /  -10.4 / -9.7 /   +25.0 / +16.1 /
                                     -17.6 ps         -10.0 ps         +6.4 ps
Hold buffers                         48,505,          43,920,          43,879,
                                     3,208.2 um2      3,008.7 um2      3,000.9 um2
                                     (7.76%)          (7.33%)          (7.31%)
Of which scan chain / macro pin      2,336.4 /        2,165.5 /        2,186.2 /
                                     351.2 um2        402.9 um2        387.9 um2
SLVT share of instances              5.68%            5.13%            5.23%
Instances, taps and fill aside       237,047          233,236          233,015
===================================  ===============  ===============  ===============

The trunk from the core_clk pin on the north edge to its multiplexer near
the middle of the tile takes about 105 ps at SS, which is why the arrival
from the pin stays over 350 ps. The CTS step's own tries on run 9's
placement with a looser slew aim (70 ps) or skew bound (60 ps) moved the
tree's latency by 10 to 40 ps, and neither was kept.

Setup slack at SS fell from +77.5 to +39.9 ps in the flow's extraction. Its
cause was not traced. Two changes lie on the way: the hold repair at global
route now pads with buffers where the HB cells had served (11,782 of them
at that step), and the repair there moves cells off the rails that sag
most, which follows the new grid.

4 Checks
========

The scan shift bench on the routed netlist of run 10 loaded and unloaded
all 16 chains (4,328 and 4,329 flops) and passed. The four-state reset
check passed. The results of the whole sign-off run are given in the
following section.

5 Sign-off run
==============

The whole sign-off run on run 10 was started alone on the machine with ten
jobs and three times the usual time-outs. The checks that had reported when
these results were first recorded, after 2 hours 40 minutes, are listed in
the following table; the rest are given below it. It read the pending list as it stood for run 7, so each
check that now passes also fails one item, pending/*, for the row that no
longer covers a miss. That item is left out of the table.

===========  =======  ===============================================================
Check        Result   Figure or cause
===========  =======  ===============================================================
lock         pass     \-
size         open     158,060 cells without buffers and ties, against 150,000
design       pass     \-
bench        pass     all 17 items
structure    pass     19 lockup latches listed
coverage     pass     \-
mutants      pass     survivors as in continuous integration
placement    pass     \-
equiv        pass     routed netlist against the RTL, scan_en and scan_mode at 0
rtl          pass     \-
gatesim      pass     every netlist run
lvs          pass     metal and vias traced to the cells' pins
grid         pass     \-
drc          pass     267 of the die's 1,333 windows; 317,804 markers in the 16 rules
                      that stock blocks break too
crossings    pass     the pointer synchronizers' clears under gated_by
macros       pass     \-
power        pass     activity from the workload run
ir           pass     1.66% on VDD (11.6 mV), 1.65% on VSS (11.5 mV), estimates
electrical   pass     \-
parasitics   pass     \-
slack        pass     every mode and corner
corners      pass     \-
===========  =======  ===============================================================

Setup slack is +48.7 ps at SS, +163.8 ps at TT and +218.1 ps at FF in func,
and over 4.4 ns in shift. Hold slack is +10.8, +8.8 and +2.4 ps at SS, TT
and FF in both modes. Routing, clocks, sdc, constrained, exceptions,
goals and record reported later, after the timing audit of the 2,073 ports
(about 20 to 45 ports a minute), and all passed but for their pending/*
items. The run ended after 5 hours 25 minutes with SIGNOFF FAIL: 15 checks
passed, size was open, and the 13 failures were each only the pending/*
item of a row written for run 7. Its figures are in runs/signoff.csv.

The worst path of each mode, corner and check in sign-off's reports is
listed in the following table.

=====  ======  =====  ===========  =============================================  ==================================================
Mode   Corner  Check  Slack (ps)   Startpoint                                     Endpoint
=====  ======  =====  ===========  =============================================  ==================================================
func   SS      setup  +48.7        u_tile_regs.base_low[2][0]                     g_input[2].u_parser.r2_mem_hit[2]
func   TT      setup  +163.8       up_rx_cr_class[1]                              u_sched.cr_class_q[1]
func   FF      setup  +218.1       up_rx_cr_class[1]                              u_sched.cr_class_q[1]
func   SS      hold   +10.8        u_sched.gnt_dbeats_q[3]                        g_input[4].u_window.g_entry[1].entry_data[0]
func   TT      hold   +8.8         u_sched.gnt_dbeats_q[3]                        g_input[4].u_window.g_entry[1].entry_data[0]
func   FF      hold   +2.4         g_link[2].u_link_tx.g_store[6].lo[111]         g_link[2].u_link_tx.g_store[11].hi[79]
shift  SS      setup  +4,445.1     scan_lockup_1_1                                g_link[0].u_link_tx.stage_data[91]
shift  TT      setup  +4,504.3     scan_lockup_1_1                                g_link[0].u_link_tx.stage_data[91]
shift  FF      setup  +4,536.0     scan_lockup_1_1                                g_link[0].u_link_tx.stage_data[91]
shift  SS      hold   +10.8        u_sched.gnt_dbeats_q[3]                        g_input[4].u_window.g_entry[1].entry_data[0]
shift  TT      hold   +8.8         u_sched.gnt_dbeats_q[3]                        g_input[4].u_window.g_entry[1].entry_data[0]
shift  FF      hold   +2.4         g_link[2].u_link_tx.g_store[6].lo[111]         g_link[2].u_link_tx.g_store[11].hi[79]
=====  ======  =====  ===========  =============================================  ==================================================

The same hold paths are worst in both modes, because both launch and capture
on one tree, whose root multiplexer passes core_clk or scan_clk alike. The
func hold slack at FF, +2.4 ps, leaves little room: the flow's repair aims
at 10 ps and its extraction read +3.6 ps there.
