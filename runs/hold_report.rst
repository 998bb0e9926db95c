===================
tl_tile Hold Report
===================

1 Layout
========

This report covers the hold buffers that the layout flow inserted into the
routed tile of run 24. The tile holds 12,248 of them in 8,293 chains, 984.7
um2, which is 2.42% of its 40,712.4 um2 of standard cells (taps, fill and
decap cells left out). The limit is 10%, 4,071.2 um2. The worst hold slack of
each mode and corner, with the sign-off constraints and the flow's extraction,
is given in the following table.

======  ==========  ==========  ==========
Mode    SS          TT          FF
======  ==========  ==========  ==========
func    +30.6 ps    +17.5 ps    +8.7 ps
shift   +30.6 ps    +17.5 ps    +8.7 ps
======  ==========  ==========  ==========

2 Method
========

A chain is a hold buffer whose driver is not a hold buffer, together with
every hold buffer behind it. The flow names each buffer of its hold repair
hold<n>. A chain takes its cause from the pins that it feeds, in this order: a
macro input (macro pin), a register whose clock comes from the other root
multiplexer than one of the registers that feed the chain's first buffer,
through up to eight levels of logic (domain crossing), a scan input or lockup
latch (scan chain), and otherwise a register or port path. The tree of a
register is found by following its clock net back through buffers and clock
gates to the core_clk or link_clk multiplexer, so the cause does not depend on
the mode. The kit's scan flop checks its scan input whatever its scan enable,
so the scan inputs are timed in func as well as in shift.

The layout holds one set of buffers for every corner and mode. Each mode and
corner is timed with the sign-off constraints (func.sdc or shift.sdc), the
corner's libraries alone and the flow's parasitics. A chain is needed in a
mode and corner when, at one of the pins that it feeds, the hold slack less
the chain's own early delay to that pin is negative, that is, when that check
would fail without the chain. A chain counts whole where it is needed,
although part of it may suffice, and the estimate leaves out the change of
load and transition that removing it would bring. A chain that no mode and
corner needs pads a check above zero only, which the flow's hold margin of 10
ps and the difference between its estimates and the final extraction explain.

3 Inserted buffers by cause
===========================

The inserted buffers are listed by cause in the following table, against the
budget of the tl_tile Specification, section 6.6.

=======================  =======  ========  =========  ==========  ======
Cause                    Chains   Buffers   Area um2   Budget um2  Budget
=======================  =======  ========  =========  ==========  ======
Scan chain               1,725    2,446     172.2      900         within
Macro pin                2,541    2,796     225.2      300         within
Domain crossing          1,858    2,144     182.0      500         within
Register and port paths  2,169    4,862     405.3      600         within
All                      8,293    12,248    984.7      4,071       within
=======================  =======  ========  =========  ==========  ======

4 Buffers needed by corner and mode
===================================

The buffers of the chains that each mode and corner needs are listed by cause
in the following table, as count and area in um2.

=======================  =====  ===============  ===============  ===============
Cause                    Mode   SS               TT               FF
=======================  =====  ===============  ===============  ===============
Scan chain               func   0 / 0.0          22 / 1.8         685 / 52.0
                         shift  4 / 0.4          26 / 2.2         689 / 52.4
Macro pin                func   2 / 0.2          677 / 59.3       2,284 / 192.6
                         shift  2 / 0.2          677 / 59.3       2,284 / 192.6
Domain crossing          func   0 / 0.0          0 / 0.0          0 / 0.0
                         shift  0 / 0.0          37 / 2.8         642 / 55.9
Register and port paths  func   2,629 / 228.5    2,686 / 233.4    2,994 / 258.4
                         shift  2,888 / 250.2    2,934 / 254.1    3,122 / 269.6
All                      func   2,631 / 228.6    3,385 / 294.5    5,963 / 503.0
                         shift  2,894 / 250.8    3,674 / 318.3    6,737 / 570.4
=======================  =====  ===============  ===============  ===============

The chains are summed over every mode and corner in the following table. A
chain that no mode and corner needs is listed by the least slack that its
checks would keep without it: under 10 ps, the flow's hold margin, or more.

=======================  ================  ================  ================
Cause                    Needed somewhere  Margin only       Over the margin
=======================  ================  ================  ================
Scan chain               689 / 52.4        1,316 / 88.2      441 / 31.7
Macro pin                2,284 / 192.6     300 / 19.0        212 / 13.6
Domain crossing          642 / 55.9        772 / 72.1        730 / 54.0
Register and port paths  3,122 / 269.6     510 / 39.1        1,226 / 96.2
=======================  ================  ================  ================

Chains that feed only pins that a mode leaves untimed give no verdict there:
110 in func SS, 110 in func TT, 110 in func FF, 1 in shift SS, 1 in shift TT,
1 in shift FF.

5 Notes
=======

The figures rest on the macros' typical-only timing views where a chain feeds
a macro pin, so the macro pin rows are estimates. The area of a buffer is that
of its cell outline. This report is generated by flow/hold_report.tcl and
scripts/hold_report.py.
