===================
tl_tile Hold Report
===================

1 Layout
========

This report covers the hold buffers that the layout flow inserted into the
routed tile of run 24. The tile holds 12,103 of them in 8,430 chains, 944.5
um2, which is 2.32% of its 40,789.4 um2 of standard cells (taps, fill and
decap cells left out). The limit is 10%, 4,078.9 um2. The worst hold slack of
each mode and corner, with the sign-off constraints and the flow's extraction,
is given in the following table.

======  ==========  ==========  ==========
Mode    SS          TT          FF
======  ==========  ==========  ==========
func    +25.6 ps    +16.2 ps    +8.7 ps
shift   +25.6 ps    +16.2 ps    +8.7 ps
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
Scan chain               1,914    2,437     169.3      900         within
Macro pin                2,408    2,420     174.0      300         within
Domain crossing          1,978    2,495     200.4      500         within
Register and port paths  2,130    4,751     400.7      600         within
All                      8,430    12,103    944.5      4,079       within
=======================  =======  ========  =========  ==========  ======

4 Buffers needed by corner and mode
===================================

The buffers of the chains that each mode and corner needs are listed by cause
in the following table, as count and area in um2.

=======================  =====  ===============  ===============  ===============
Cause                    Mode   SS               TT               FF
=======================  =====  ===============  ===============  ===============
Scan chain               func   0 / 0.0          10 / 0.7         487 / 37.1
                         shift  2 / 0.2          14 / 1.1         491 / 37.5
Macro pin                func   0 / 0.0          58 / 5.3         1,960 / 145.4
                         shift  0 / 0.0          58 / 5.3         1,960 / 145.4
Domain crossing          func   0 / 0.0          0 / 0.0          0 / 0.0
                         shift  0 / 0.0          0 / 0.0          221 / 20.1
Register and port paths  func   2,406 / 215.0    2,559 / 228.8    2,843 / 253.3
                         shift  2,829 / 252.3    3,007 / 267.7    3,232 / 286.5
All                      func   2,406 / 215.0    2,627 / 234.8    5,290 / 435.8
                         shift  2,831 / 252.5    3,079 / 274.1    5,904 / 489.5
=======================  =====  ===============  ===============  ===============

The chains are summed over every mode and corner in the following table. A
chain that no mode and corner needs is listed by the least slack that its
checks would keep without it: under 10 ps, the flow's hold margin, or more.

=======================  ================  ================  ================
Cause                    Needed somewhere  Margin only       Over the margin
=======================  ================  ================  ================
Scan chain               491 / 37.5        1,473 / 97.6      473 / 34.2
Macro pin                1,960 / 145.4     301 / 18.6        159 / 10.0
Domain crossing          221 / 20.1        993 / 80.2        1,281 / 100.1
Register and port paths  3,232 / 286.5     432 / 31.5        1,075 / 81.8
=======================  ================  ================  ================

Chains that feed only pins that a mode leaves untimed give no verdict there:
109 in func SS, 109 in func TT, 109 in func FF, 4 in shift SS, 4 in shift TT,
4 in shift FF.

5 Notes
=======

The figures rest on the macros' typical-only timing views where a chain feeds
a macro pin, so the macro pin rows are estimates. The area of a buffer is that
of its cell outline. This report is generated by flow/hold_report.tcl and
scripts/hold_report.py.
