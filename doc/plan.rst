=====================
tl_tile Specification
=====================

1 Design
========

tl_tile is the transaction-layer switching tile of a CXL 2.0 switch. Eight
tiles make a switch of 32 x4 ports. Each tile switches four link ports and one
uplink into the chip's second-stage fabric through a 5x5 crossbar with a
256-bit data path. It is one flat block in ASAP7, with core_clk at 800 MHz
and link_clk at 1.0 GHz. What is seen at its ports and registers is given in
the tl_tile Interface Specification.

A TLP passes the port registers, the link clock crossing (links only), the
ingress parser, the input buffer, the ordering window, the scheduler grant,
the buffer read, the crossbar, the egress formatter and the port registers.
Each input has its own buffer of 128 slots, and each slot holds one TLP of up
to 128 bytes of payload.

2 Units
=======

The units are listed in the following table. Each is one module in one file,
and each input has its own copy of the ingress units and of the ordering
window.

================  ======  ===================  ==========================================================
Unit              Copies  Clock                Function
================  ======  ===================  ==========================================================
link_rx           4       link_clk, core_clk   Link input registers, packing of halves into 256-bit
                                               entries, 8-entry asynchronous FIFO, crossing of the
                                               partner's credit limits, linkK_rx_ready
tlp_parser        5       core_clk             Header capture, class, route lookup, removal of
                                               configuration requests to the tile, payload realignment,
                                               conversion of each ended request into its completion
slot_alloc        5       core_clk             Free bitmap of 128 slots, class minimums and shared pool,
                                               credits granted to the sender
class_queue       5       core_clk             P, NP, CPL and tile-completion (TCPL) queues as linked
                                               lists over the slots
buf_ctrl          5       core_clk             Data and header macro sequencing, write staging, read hold
                                               registers
order_window      5       core_clk             Window of the W oldest headers, age matrix, ordering rules,
                                               candidates for each output and class (stage S1)
sched             1       core_clk             Output credit counters, link TX FIFO space, 5x5 wavefront
                                               arbiter, busy tracking, grants (stage S2)
xbar              1       core_clk             5x5 crossbar of 256-bit data and 128-bit header, selects
                                               registered and replicated for each 64-bit slice
link_tx           4       core_clk, link_clk   Egress repacking into halves, 16-entry asynchronous FIFO,
                                               link output registers, crossing of the tile's limits
up_egress         1       core_clk             Uplink output registers, uplink credit beats, up_rx_ready
tile_regs         1       core_clk             Routing windows, link enables, error counters, in-band
                                               configuration access
clk_rst           1       all                  Scan clock multiplexers and reset synchronizers
================  ======  ===================  ==========================================================

Every SRAM, clock gate, clock multiplexer and synchronizer sits behind one of
the wrappers data_ram, hdr_ram, clk_gate, clk_mux and sync_2ff. The flip-flops
use a synchronous reset, because the kit has no scan flip-flop with an
asynchronous clear. Only the two reset synchronizers in clk_rst clear
asynchronously.

3 Memories and Slot Layout
==========================

Each input has two fakeram7_256x256 single-port macros as its 16 KB data
buffer and two fakeregfile_128x64 two-port macros side by side as its 128 x
128-bit header store, 20 macros in all. Slot k holds header entry k and data
lines 2k and 2k+1 in each data macro, which is 128 bytes.

The two data macros alternate write cycles and read cycles in the same phase,
and each has its own address in both kinds of cycle. Data beats of an input
take the macros in turn, counted over all its data beats, and a TLP records
the macro of its first beat. Beat n of a TLP in slot k therefore lies in
macro (n + first) mod 2 at line 2k + floor(n / 2). On a write cycle the
staging register writes up to one beat into each macro, so an input takes one
beat a cycle whatever the TLP lengths. On a read cycle each macro reads the
line of the beat it delivers next, and its output goes to the crossbar on the
next cycle or, through its read hold register, on the one after. An input
therefore delivers one beat a cycle, except where two consecutive beats lie in
the same macro, which costs one cycle. A macro's output changes on every
enabled cycle, so no output is used after the cycle that follows its read.

The kit's simulation model of fakeram7_256x256 ORs each write into the old
contents, and there is none for fakeregfile_128x64. The project has its own
model of each, with the LEF's pins, a plain write, the kit's read timing and
an unknown output when the macro is not enabled. Figures that rest on the
macro models are estimates.

4 Data Path and Latency
=======================

The parser realigns the payload of a link TLP to bit 0 of the 256-bit beats,
stores the header as 128 bits, and writes the slot through buf_ctrl. The slot
enters its class queue, and the window loads queue heads in age order. Once
granted, buf_ctrl reads the slot, the crossbar moves it, and link_tx repacks
it behind its header into halves, or up_egress drives it on the uplink.

The stages after a grant are fixed, as listed in the following table. The
read hold register absorbs whether the read falls on the first or the second
edge after the grant, so every TLP reaches the egress port register at the
same edge.

===============================================  ==================
Step                                             Edge
===============================================  ==================
Grant registered in sched                        g
Header and data macros read (next read cycle)    g+1 or g+2
buf_ctrl output register, beat n                 g+3+n
Crossbar output register, beat n                 g+4+n
Egress port register, beat or entry n            g+5+n
===============================================  ==================

The scheduler loop is two cycles. A credit registered at edge e, at the uplink
port register or at the output of a link's handshake, is in the counter at
e+1 and can be granted at e+2. The window clears a granted entry at g+1, and
the candidates registered at g+2 no longer name it.

5 Scheduler
===========

In stage S1, each order_window registers, for every output o and class c, the
up to three oldest window entries of (o, c) that the ordering rules allow once
the older ones have gone. Posted entries go in order and completions go in
order. A non-posted or completion entry is allowed only when no older posted
entry to the same output is in the window. Tile completions go in order and
only to their own output, under class CPL. Each candidate carries its entry,
slot, data beats, first macro, FIFO entries and data credits.

In stage S2, sched masks every candidate whose input and entry were granted
on either of the last two edges, busy inputs and outputs, candidates whose
header or data credit flag of (o, c) is clear, and for a link output those
whose FIFO entries exceed the space flag. For each input the class is chosen
by a rotating pointer, and within a class the oldest unmasked rank. A 5x5
wavefront arbiter with a rotating priority diagonal then registers the grants.

Three candidates are needed because the mask of the last two edges can hide
two of them. With one candidate, a stream of header-only requests from one
input to one output would be granted only once in three cycles. With three,
the third is granted on the next edge, so each output can take one TLP a
cycle.

An output is busy after a grant for the TLP's uplink beats on the uplink, and
for its FIFO entries on a link, because link_tx writes one entry a cycle and
an entry count can exceed the beat count by one behind a header. An input is
busy for the TLP's uplink beats, and one cycle more when both TLPs carry data
and the next TLP's first beat lies in the same macro as the last beat of the
previous one on the same read cycle.

The counters hold registered flags, header credit at least 1 and data credit
at least n for n from 1 to 8, updated at the register input together with the
grant. S2 is then a flag select, the masks and the arbiter, which fits the
1,210 ps left at SS after the register overheads. The ordering rules and the
credit protocol are checked by two models, one of the messages between the
tile and its partners and one of the scheduler pipeline cycle by cycle.

6 Sizes and Margins
===================

6.1 Link RX FIFO
----------------

The link side packs two halves into each 256-bit entry, and a TLP starts a
new entry. With the sop spacing of two link cycles, the fastest entry rate
comes from TLPs of three halves, which write two entries in three link
cycles, 0.67 entries per ns at 1.0 GHz. The core side reads one entry per core
cycle, 0.8 per ns, and never stalls. An entry is read at most about 5 ns after
its write, which is the Gray pointer register, two synchronizer flops of 1.25
ns and the read. In 5 ns at most four entries are written, so at most five are
in the FIFO together. Eight entries are taken as the next power of two, with a
margin of three. A testbench assertion checks that the FIFO never overflows at
the worst clock phases.

6.2 Link TX FIFO
----------------

The link side starts a TLP only when all of its halves are in the FIFO, so the
FIFO must hold one largest TLP, 9 halves in 5 entries. It must also cover the
loop from a freed entry back to a new one. That loop is about 14 ns, made of
the read pointer synchronization into the core (three core cycles), the space
flag and grant (two), grant to FIFO write (five) and the write pointer
synchronization to the link side (two link cycles). In 14 ns the link sends
14 halves. The sum of 23 halves needs about 12 entries, since a TLP starts a
new entry, and 16 entries are taken for the Gray pointers, with a margin of four.
The scheduler grants to a link only while the free space counted in sched
covers the TLP's entries, so the FIFO cannot overflow.

The four links' FIFOs and handshakes come to about 27,000 flip-flops, the
largest share of the tile's cells.

6.3 Ordering window
-------------------

The window holds W entries, 16 in the plan. Non-posted entries take at most
W - 4 and tile completions at most 2, which leaves two entries for posted
requests and completions, whose progress does not depend on any non-posted
credit. The oldest posted request and the oldest completion therefore reach
the window even when blocked non-posted requests fill it. Two tile
completions keep the diagonal path busy with one in flight and one waiting.
An entry's age is its load order, which orders a held-back non-posted request
only more strictly than its arrival would.

6.4 Credits
-----------

Each class keeps a minimum of 8 slots, and the other 104 of the 128 slots are
a shared pool. Eight slots of one class hold eight largest TLPs, 72 halves on
a link, against a credit loop through the link of about 30 to 40 link cycles
when the partner answers within 8 link cycles. A class alone on a link thus
keeps it busy with the largest TLPs from its minimum alone.

The tile keeps up to 32 header credits granted and unused in each class. The
smallest TLPs arrive at one in two link cycles, so a loop of 40 link cycles
holds 20 of them, and 32 covers that with margin. Three classes at 32 take 96
slots and leave 32 for TLPs waiting in the buffer. Each header credit is
backed by 8 data credits, 256 per class, which is one largest TLP for every
header credit. These stay far within the 128 header and 2048 data credits
that the modulo rule of the cumulative limits allows.

6.5 Port budgets
----------------

The port budgets follow from the period, the external delay and the setup
uncertainty, as listed in the following table.

==========  =======  ==============  ===========  ==================
Interface   Period   External delay  Uncertainty  Inside the tile
==========  =======  ==============  ===========  ==================
Uplink      1250 ps  810 ps          40 ps        400 ps
Link K      1000 ps  450 ps          30 ps        520 ps
==========  =======  ==============  ===========  ==================

The budget inside covers setup time, on-chip variation and the offset of the
port register from the mean clock arrival. Every port input and output is
therefore registered next to its pin, with no logic between.

6.6 Hold budget
---------------

Hold buffers stay under 10% of the standard-cell area, about 2,000 um2 at the
planned size. The budget is split by cause as listed in the following table.

===================  ========  ==========================================================
Cause                Budget    Reason
===================  ========  ==========================================================
Scan chain           900 um2   Chain crossings between the trees, which differ in insertion
                               delay off scan_clk, and short chain hops
Macro pin            300 um2   Macro input hold of 50 ps at FF, mostly met by the early
                               macro clock (section 11)
Domain crossing      200 um2   Synchronizer and FIFO data paths between the trees
Reserve              600 um2   Repair after routing
Total                2000 um2  10% of about 20,000 um2 of standard cells
===================  ========  ==========================================================

6.7 Outline
-----------

The 20 macros take 27,930 um2 (ten of 33.25 x 84.0 um) and 2,809 um2 (ten of
8.36 x 33.6 um), 30,740 um2 in all. The standard cells at the estimate of
section 7 take about 20,000 um2. At 52% utilization the core needs
(30,740 + 20,000) / 0.52 = 97,600 um2, which at 1.4:1 with the long side
north-south is about 265 x 370 um. This outline rests on the cell estimate
and is corrected from the first synthesis count, and it is fixed at RTL
freeze.

7 Window Depth and Size
=======================

The window depth W sets most of the size that is still free. W is planned at
16 and may be set from 8 to 24 after the first synthesis, to come nearest the
planned size. The cell estimate at W = 16, before scan and repair, is given in
the following table.

=======================================================  ===========  =======
Unit                                                     Cells each   Total
=======================================================  ===========  =======
link_rx                                                  3,300        13,200
link_tx                                                  6,800        27,200
tlp_parser, slot_alloc, class_queue, buf_ctrl            6,800        34,000
order_window                                             3,500        17,500
sched, xbar, up_egress, tile_regs, clk_rst                            12,000
Total                                                                 104,000
=======================================================  ===========  =======

The first synthesis gives the measured row of the following table, from which
W and the outline are set.

====================  ====  =========  ==================  ===========  ===========
Row                   W     Cells      Standard cells um2  Outline um   Utilization
====================  ====  =========  ==================  ===========  ===========
Planned               16    104,000    about 20,000        265 x 370    52%
First synthesis       16    not run    not run             not set      not set
====================  ====  =========  ==================  ===========  ===========

8 Clocks and Modes
==================

The clocks are listed in the following table.

==========  ========  =============  =====================  ===========================================
Clock       Period    Setup / hold   Source and pin         Tree
==========  ========  =============  =====================  ===========================================
core_clk    1.25 ns   40 / 10 ps     chip PLL, north edge   all core logic and all 20 macros
link_clk    1.0 ns    30 / 10 ps     quad PHY, south edge   link side of link_rx and link_tx
scan_clk    10 ns     300 / 10 ps    tester, west edge      both trees through clk_mux in shift
==========  ========  =============  =====================  ===========================================

core_clk and link_clk are asynchronous. Every crossing is either a Gray-coded
FIFO pointer that moves at most one entry per edge of its own clock, or a held
multi-bit value behind a request and acknowledge handshake. Each has a
two-flop synchronizer and a maximum delay of 1.0 ns, one link_clk period.
Credit limits are cumulative, so a handshake carries the newest limit of each
class, and an update that arrives while one is in flight replaces the waiting
value.

There are two modes. In func, scan_mode and scan_en are 0, and idle FIFO
entries, window entries, queue tables and staging registers are clock-gated.
In shift, scan_mode and scan_en are 1, scan_clk drives both trees, the reset
synchronizers are bypassed, and every flip-flop is on one of 16 balanced
chains from scan_in to scan_out. Chains may cross between the trees and run
past macro pins. Each crossing between the trees has a lockup latch, and every
clock gate takes scan_en on its test enable.

9 Resets
========

9.1 Synchronizers and handshakes
--------------------------------

core_rst_n and link_rst_n assert asynchronously and leave through a two-flop
synchronizer in their own domain. Every flip-flop resets at the first edge of
its clock while the synchronized reset is low. Each unit that spans both
domains learns of the other domain's reset through a sync_2ff.

Each FIFO between the domains is reset on both sides when either reset is
asserted, by request and acknowledge. The side in reset sends a synchronized
request that stops the other side, which acknowledges once it has stopped, and
the pointers and handshake flops of both sides clear after the acknowledge.
The TX FIFO's link side first finishes a TLP that it has started. The same
request stops the credit-limit handshakes of that link.

9.2 Core reset alone
--------------------

A core reset clears every input buffer, queue, window, counter and register.
It drops up_rx_ready and the uplink valids at the first core edge, and every
linkK_rx_ready within 4 link cycles. The link side of link_tx finishes the TLP
on its pins, and the TX FIFO is then reset, so a running link never sees a
fragment. The link sides keep running, but ignore the link input pins while
linkK_rx_ready is low. After the reset every input grants its initial credits
and raises its ready, and every link's transmit session restarts.

9.3 Link reset alone
--------------------

A link reset clears the link side of all four links, both halves of every
link FIFO and any TLP partly received. The core learns of it through a
synchronizer. From then on sched grants nothing to the links, the core half
of each TX FIFO discards writes until the next sop, and it is released only
after the egress pipeline has drained. The link credit counters and FIFO space
counters are reset with it. TLPs complete in an input buffer stay and are
forwarded when credits return. The uplink, the registers and the counters are
not affected.

9.4 Both together, and partner ready
------------------------------------

With both resets asserted, every flip-flop of both domains is reset, and the
FIFO handshakes need no answer from the other side. Each pin must still meet
its own minimum of section 9.5, so that the synchronizers of the other
domain's reset state are cleared from any start state.

linkK_tx_ready falling acts as a restart of link K alone. Grants to link K
stop, the egress path and the TX FIFO of link K are flushed, linkK_rx_ready
falls and the receive session restarts. The transmit session starts again
once linkK_tx_ready is high and the flush is complete.

9.5 Minimum lengths
-------------------

Each minimum is the sum of the steps that the reset must clear, taken at
their worst clock phase. The structure of each sum is given in the following
table. The planned figure follows from the synchronizer depth of two flops
plus one edge of phase uncertainty and from the pipeline of section 4.

=================  =====================================================  ==================
Reset              Steps to clear                                         Planned bound
=================  =====================================================  ==================
core_rst_n         request into the link domain (3 link cycles), a        17 ns, 14 core
                   started TLP finished on the pins (9 link cycles),      cycles
                   acknowledge into the core domain (3 core cycles),
                   pointer clear (1 core cycle). This also covers the
                   partner's last update of the ended session, at most
                   8 link cycles after the reset asserts.
link_rst_n         reset into the core domain (3 core cycles), egress     17.5 ns, 18 link
                   pipeline drain from the last grant (10 core cycles),   cycles
                   pointer clear (1 core cycle)
Both together      the longer of the two above, each pin held to its      as above
                   own minimum
linkK_tx_ready     sampled in the link domain and seen by a two-flop      4 link cycles
low                synchronizer in the core, which needs a pulse longer
                   than one core period of 1.25 ns, doubled for margin
=================  =====================================================  ==================

The final figures come from the RTL of link_rx and link_tx, and are entered
in the following table, which the testbench uses for its reset lengths. Until
they are entered the planned bounds above apply.

====================================================  ===========  ==========
Quantity                                              Planned      From RTL
====================================================  ===========  ==========
Minimum core_rst_n low, core cycles                   14           not entered
Minimum link_rst_n low, link cycles                   18           not entered
linkK_rx_ready low after linkK_tx_ready low, link     4 at most    not entered
cycles
linkK_rx_ready low after core_rst_n low, link cycles  4 at most    not entered
Transmit session start after linkK_tx_ready rises     64 at most   not entered
or a reset ends, link cycles
Minimum linkK_tx_ready low, link cycles               4            not entered
====================================================  ===========  ==========

10 Floorplan
============

The outline is about 265 x 370 um, long side north-south, fixed at RTL
freeze. The regions follow the data flow from the link ports in the south and
the uplink in the north to the scheduler in the centre, as listed in the
following table.

==================  ==========================================  ====================================================
Region              Place                                       Contents
==================  ==========================================  ====================================================
West macro column   x 0 to 36 um, 336 um of macros              link0 data pair in the south, link1 data pair in the
                                                                north, pins facing east
East macro column   east edge, 36 um wide                       link3 data pair in the south, link2 data pair in the
                                                                north, pins facing west
North centre        below the uplink register band              uplink data pair side by side, pins facing out to
                                                                both sides
Header stores       beside the scheduler, on the side of        10 fakeregfile_128x64, one back-to-back pair per
                    their input                                 input
South band          between the columns, about 120 um tall      link_rx, link_tx and the link port registers, about
                                                                27,000 flip-flops at about 60% density
Centre              between the columns                         order_window x5, sched, xbar
North band          full width, a few um tall                   uplink port registers, up_egress
==================  ==========================================  ====================================================

The link pins take M5 and M7 on the south edge between the macro columns,
link0 at the west end. The uplink pins take the north edge, and the test,
static and reset pins the west edge. Staging and read hold registers sit
against the macro pin edges, and each macro has a placement halo of about 5
um. Signals route on M1 to M7, and M8 and M9 carry power.

11 Clock Trees and Hold
=======================

Each tree is built from its root multiplexer with a skew target of 80 ps and
an insertion target of 350 ps, counted over every sink including the macro
clock pins. The macros' timing views are typical only, so their 50 ps input
hold applies at FF too, where the clock-to-output of a register beside the pin
is only 45 to 55 ps. Each macro clock pin is therefore driven one buffer level
above the leaf buffers of its registers. It arrives about 30 ps early at FF
and 50 ps at SS, which meets the macro input hold without buffers and gives
the read paths the time that the write paths, with over 300 ps to spare, give
up. Register-to-register skew is held to about 30 ps so that the total stays
within 80 ps.

In shift, the two trees hang off scan_clk with different insertion delays,
which the lockup latches at the chain crossings absorb. The hold report gives
the count and area of inserted hold buffers by cause (domain crossing, macro
pin, scan chain) for each corner and mode, against the budget of section 6.6.

12 Power Grid and IR Drop
=========================

The grid uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh. Each
macro gets its own grid onto its M4 power pins. Static IR drop is analysed
with 6 mW for each fakeram7_256x256 and 2 mW for each fakeregfile_128x64 at
800 MHz, 80 mW for the 20 macros. The standard-cell power comes from the
activity of the sustained workload. The supply enters at source points on the
M9 straps at the chip's bump sites, as the integration notes give them. The
limit of 2% per rail holds for the drop inside the tile from those source
points, and the chip's own grid adds its drop above them.

13 Sign-off Targets
===================

The targets are listed in the following table. They hold in both modes at
every corner on the routed tile, and figures that rest on the macro models
are marked as estimates.

=====================================  ==========================================
Target                                 Limit
=====================================  ==========================================
Setup and hold                         SS, 0.63 V, 100 C, 5% OCV, both modes
Hold                                   also TT and FF, both modes
Skew within core_clk and link_clk      80 ps or less
Insertion delay on each tree           350 ps or less
Hold buffers                           under 10% of standard-cell area
SLVT                                   25% of instances or less
Static IR drop                         2% or less per rail
Utilization                            52% at the start
Uplink throughput                      1000 beats per 1000 cycles in the workload
=====================================  ==========================================

The project's own scripts measure skew and insertion delay over all sinks,
utilization, SLVT share and hold-buffer area by cause.
