===================
tl_tile Hold Report
===================

1 Layout
========

This report covers the hold buffers that the layout flow inserted into the
routed tile of run 19. The tile holds 16,911 of them in 9,516 chains, 1,385.8
um2, which is 3.45% of its 40,196.9 um2 of standard cells (taps, fill and
decap cells left out). The limit is 10%, 4,019.7 um2. The worst hold slack of
each mode and corner, with the sign-off constraints and the flow's extraction,
is given in the following table.

======  ==========  ==========  ==========
Mode    SS          TT          FF
======  ==========  ==========  ==========
func    +27.2 ps    +16.9 ps    +9.3 ps
shift   +27.2 ps    +16.9 ps    +9.3 ps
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
Scan chain               1,586    2,313     166.6      900         within
Macro pin                2,987    3,461     284.2      300         within
Domain crossing          2,066    4,670     418.2      500         within
Register and port paths  2,877    6,467     516.7      600         within
All                      9,516    16,911    1,385.8    4,020       within
=======================  =======  ========  =========  ==========  ======

4 Buffers needed by corner and mode
===================================

The buffers of the chains that each mode and corner needs are listed by cause
in the following table, as count and area in um2.

=======================  =====  ===============  ===============  ===============
Cause                    Mode   SS               TT               FF
=======================  =====  ===============  ===============  ===============
Scan chain               func   0 / 0.0          9 / 0.7          675 / 53.1
                         shift  2 / 0.2          11 / 0.9         677 / 53.3
Macro pin                func   135 / 11.3       2,129 / 188.8    2,925 / 249.6
                         shift  135 / 11.3       2,129 / 188.8    2,925 / 249.6
Domain crossing          func   0 / 0.0          0 / 0.0          0 / 0.0
                         shift  1,477 / 138.2    2,984 / 272.7    3,908 / 358.8
Register and port paths  func   1,244 / 98.4     1,980 / 162.2    2,391 / 197.2
                         shift  2,759 / 224.0    3,333 / 265.7    4,481 / 360.7
All                      func   1,379 / 109.6    4,118 / 351.8    5,991 / 499.9
                         shift  4,373 / 373.7    8,457 / 728.2    11,991 / 1,022.4
=======================  =====  ===============  ===============  ===============

The chains are summed over every mode and corner in the following table. A
chain that no mode and corner needs is listed by the least slack that its
checks would keep without it: under 10 ps, the flow's hold margin, or more.

=======================  ================  ================  ================
Cause                    Needed somewhere  Margin only       Over the margin
=======================  ================  ================  ================
Scan chain               677 / 53.3        1,247 / 85.1      389 / 28.3
Macro pin                2,925 / 249.6     332 / 21.2        204 / 13.4
Domain crossing          3,908 / 358.8     2 / 0.2           760 / 59.2
Register and port paths  4,481 / 360.7     877 / 69.2        1,107 / 86.6
=======================  ================  ================  ================

Chains that feed only pins that a mode leaves untimed give no verdict there:
63 in func SS, 63 in func TT, 63 in func FF, 1 in shift SS, 1 in shift TT, 1
in shift FF.

5 Notes
=======

The figures rest on the macros' typical-only timing views where a chain feeds
a macro pin, so the macro pin rows are estimates. The area of a buffer is that
of its cell outline. This report is generated by flow/hold_report.tcl and
scripts/hold_report.py.
