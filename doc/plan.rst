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
                                               registers, UR completion header for a request held for a
                                               down link
order_window      5       core_clk             Window of the W oldest headers, age matrix, ordering rules,
                                               candidate and rank bits of each entry (stage S1)
sched             1       core_clk             Output credit counters and flags, link TX FIFO space, 5x5
                                               wavefront arbiter, busy tracking, grants (stage S2), link
                                               down state
xbar              1       core_clk             5x5 crossbar of 256-bit data and 128-bit header, selects
                                               registered and replicated for each 64-bit slice
link_tx           4       core_clk, link_clk   Egress repacking into halves, 17-entry asynchronous FIFO,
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
asynchronously, and they reach the scan chains as section 8 describes.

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
enters its class queue, and the window loads queue heads in arrival order
(section 6.3). Once granted, buf_ctrl reads the slot, the crossbar moves it,
and link_tx repacks it behind its header into halves, or up_egress drives it
on the uplink.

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
port register or at the output of a link's handshake, is in the credit flags
at e+1 and can be granted at e+2. On the uplink the first beat of that TLP
then leaves at e+7, which the testbench measures in +test=credits. The window
clears a granted entry at g+1 and already leaves it out of the candidates
that it registers at g+1.

5 Scheduler
===========

5.1 Stage S1
------------

In stage S1, each order_window marks its entries rather than building a list
of candidates. For every entry it registers a candidate bit and a rank bit.
Rank 0 is the oldest entry of its output and class in the window, and rank 1
the next one. The candidate bit is set on these two when the ordering rules
allow the entry. Posted entries go in order and completions go in order. A
non-posted or completion entry is allowed only when no older posted entry to
the same output is in the window. Tile completions form a class of their own,
go in order, take their own input port as output and use the CPL credits of
that output.

sched reads each entry's output, class, slot, data beats, first macro, FIFO
entries and data credits straight from the window's entry registers. A list
of 48 registered candidates in each window, three for each of its 16 output
and class groups, with W-to-1 selects would have cost about 28,000 cells.

The window computes S1 without the entry granted on the last edge. The
candidates registered at the grant edge g still name that entry, as rank 0 of
its group, and S2 uses them at g+1. In the group that was granted on the last
edge, S2 therefore takes rank 1, and in every other group rank 0. sched
records that group from the granted entry itself, its output and class,
which for an answered request (section 5.5) is (K, NP) and not the diagonal
that carries the grant. An assertion in sched checks that no entry is granted
on two edges in a row. An entry granted two edges back is no longer a candidate, so no mask by entry index is
needed. Two ranks let one input send one single-beat TLP a cycle to one
output.

Only the head rank of a group, rank 1 in the group granted on the last edge
and rank 0 in every other, may be granted. The credit flags, the FIFO space
and the macro check apply to the head alone, and when it fails no entry of
that group is granted on that edge. A younger entry that fits the credits
therefore never passes an older one of its group that does not, which the
pipeline model showed to happen under the rule of taking the oldest rank that
passes every mask.

5.2 Stage S2
------------

In stage S2, sched drops every entry whose header or data credit flag of (o,
c) is clear, busy inputs and outputs, and link outputs whose transmit session
is not running or whose TX FIFO lacks space. A link that is down is the
exception of section 5.5. For each input and output, the
class is chosen by a rotating pointer of the input, which moves past the
class last granted, and the entry by its rank. A 5x5 wavefront arbiter then
registers the grants. The crossbar holds each route from the TLP's first beat
at the buffer outputs to its last.

The arbiter is five copies of the wavefront, one for each diagonal that it
serves first, and the grants are those of one copy. For each input and
output, sched also forms whether the input waits, from the head's credit
flags and order alone, without the busy terms, the FIFO space and the macro
check. Each output keeps a pointer, and its turn is the first waiting input
from the pointer. It claims for the first requesting input from the
pointer, which is the input of the turn whenever that input requests. Of
the claiming outputs, the one chosen least recently is chosen, and S2 takes
the copy whose first diagonal holds its claim, so that claim is always
granted and the matching is that of a whole wavefront. Without a claim S2
takes copy 0. At a grant to the claimed input of the turn the pointer moves
to the first waiting input after it. Otherwise the pointer takes the turn,
so it moves only forward, and an input that stops waiting without a grant
passes the turn on. The chosen output becomes the most recent. The
pointers, the turns, the choice order of the outputs and the last claims are
registers, which take the last edge's grant at the start of the next cycle,
so nothing follows the grant. The choice reads the requests of the cycle beside the five copies,
and the copy select follows it. An assertion in sched checks that the
chosen claim is granted.

An output that is held for no input and is granted to another input while
the input of its turn waits is held for that input. The hold register is
set at the edge after the grant from the grant registers, and two mask
registers formed with it gate the requests from the second edge on. The
held input requests only the outputs held for it. While that input is
ready, the held output takes its requests alone. The input is ready when it
sends no TLP and no read turn of the macros stops it, and also from the
edge after any grant that it receives while held until no output is held
for it. While it is not ready, it still sends a TLP granted before its hold
acted, up to the cycle of that TLP's last beat, and the held output then
takes the requests of the inputs for which no output is held, so that it
does not idle behind that TLP. The readiness is read from the input's own
registers and the grant registers, so the request path gains no logic
level. The hold ends at the edge after the grant to the input, and in the
cycle between, the output takes the requests of other inputs too. It also
ends when the input no longer waits. A waiting input therefore loses its
turn to at most two grants before the output is held for it, and to the
grants that fit while it finishes the TLP that it was sending, and it then
takes the output. An assertion in sched checks that a held output is
granted to no other input while its input is ready.

An input that waits for an output in every cycle is granted it before the
output has been granted 50 times to other inputs. The pointer moves only to
the turn or, at a grant to the input of the turn, to the first waiting input
after it, so it never passes the waiting input. Each of the at most four
inputs ahead of the waiting input takes at most one turn, because an input
that stops waiting passes the turn on and waits behind the pointer when it
waits again. In each such turn the output can go to other inputs twice
before the hold acts, in the cycle of the pass and in the next one. The
input of the turn can have been granted another TLP up to the cycle after
the pass, and the output can go to another input in each cycle in which
that TLP keeps it not ready, at most 7 cycles for the largest beat count
that a grant can carry. The output then goes to the input of the turn. Each
turn ahead therefore costs at most 10 grants and the waiting input's own
turn 9, which gives at most 4 x 10 + 9 = 49 grants to other inputs. The
bound holds for every pattern of waits and requests, and so for every timing
of credits and every load of the other outputs. When every waiting input is
ready at each grant and no other output is granted in the same cycles, the
claim of the output is always chosen and its inputs take exact turns.

A k-induction proof of sched at W = 8 shows the bound for every input and
output, with the lemma that the grants to other inputs so far, 10 for each
step from the turn to the waiting input and the grants still open in the
turn add up to at most 49. The grants still open are 9 while no hold forms,
8 while it forms, and while the input of the turn is held, its cycles not
ready, or none once it is ready. The proof lets every field of a TLP take
each value of its width. A bounded search reaches 49 grants to other inputs
in cycle 51 after reset with TLPs of 7 beats, so 49 is the smallest bound
for such fields; the tile's TLPs take at most 5 uplink beats, and the
smallest bound for them is not established. A search for a loop of the whole
state of sched, whose registers are listed by a generator that reads the
RTL, in which an input waits in every cycle, is never granted and sees its
output go to another input, finds none within 10 cycles of reset. It finds
one within 5 cycles with the holds removed, with a pointer that stays put
when the turn moves on and with a pointer that moves at every grant, and
within 9 with a held output that takes every other request.

An output is busy after a grant for the TLP's uplink beats on the uplink, and
for its FIFO entries on a link, because link_tx writes one entry a cycle and
an entry count can exceed the beat count by one behind a header. An input is
busy for the TLP's uplink beats. When the last and the next TLP of an input
both carry data and the next one's first beat lies in the macro of the last
one's last beat, the next grant waits one cycle more. This rule is applied
whatever the phase of the read cycles.

5.3 Credits and FIFO space
--------------------------

Each output and class keeps its consumed counts, a registered header flag and
the data credit left, clamped to 8. Both are computed at the register input
from the limits, the counts and the grant of the last edge, so the counts
take a grant's needs one edge after it. The header flag is set when at least
one header credit is left, which is exact. For a group that is granted at the
edge at which the flags are registered, both are computed for one header
credit and 8 data credits less. This is exact for headers and conservative
for data only where back-to-back grants of one group leave fewer than the
next need plus 8 data credits. S2 is then a flag select, the rank and class
choice and the arbiter.

To keep the update short, the room ahead of the last grant's debit is formed
from registers alone, beside the debit select. For a link, the upper bits of
the limit are compared with the consumed count and with the count plus one,
and the borrow out of the low bits picks the result, so no carry runs through
the upper bits. The debit of 0 to 8 then reaches only a narrow subtract and
the clamp. The scheduler with this update was proved equal to the one with
full-width subtracts, cycle by cycle at every port, by k-induction at W = 8
and W = 16.

A header limit more than 129 credits ahead of the consumed count, or a data
limit more than 2048 credits ahead, counts as no credit. The partners and the
fabric must stay within 128 header and 2048 data credits (tl_tile Interface
Specification, section 5.3). The uplink keeps one room register per class,
the credits given less those consumed, which the credit beats raise and the
grants lower, and which stays at zero while up_rx_ready is low. A link's
consumed counts and flags restart when its transmit session starts.

For a link output, sched counts the free entries of the TX FIFO, from 17 at
the start of the transmit session, less the entries of each grant and plus
the entries that link_tx reports released. The output takes a grant only
while at least 5 entries are free, which holds a largest TLP, or at least 10
on the edge right after a grant to it. link_tx reports the count from its
copy of the release pointer without a register, so a release is in the space
count one edge after it leaves the synchronizer. Section 6.2 derives the FIFO
depth from this rule.

The ordering rules and the credit protocol are checked by two models, the
message model of the messages between the tile and its partners and the
pipeline model of the scheduler pipeline cycle by cycle.

5.4 Protocol models
-------------------

The ordering and credit rules were checked by two Murphi models before the
window and scheduler RTL was written, at the smallest sizes at which requests
collide, and the models were later brought to the scheduler as built.
``make model`` runs them with rumur, outside CI. The message model covers one
input with its partner, the slot allocator, the class queues and the window
with its caps, and a restart of flow control with slots still occupied. Its
run arrival_numbers adds the arrival numbers of section 6.3, modulo twice the
slot count, with the shift register, the old counts and the window loading
before the next TLP arrives. The pipeline model covers stages S1 and S2 cycle
by cycle as the RTL has them: a candidate bit and a rank bit for each entry,
S1 without the entry granted on the last edge, rank 1 as the head of the
group granted on the last edge, the checks on the head alone, and an entry
cleared one edge after its grant and loaded younger than every entry present.
Each check below passed, and each has a failure run of a known-bad variant
that fails with a named error. The figures are those of ``make model`` with
4 threads, listed in the following table.

==============================================  ==========  ========
Run                                             States      Time (s)
==============================================  ==========  ========
messages, restart with 4 slots, credits free    240,928     7
messages, restart, NP and TCPL credit held      213,016     7
messages, window with 6 slots, credits free     1,346,760   61
messages, window, NP and TCPL credit held       939,256     39
messages, arrival numbers, 4 slots, W = 2       2,718,984   107
pipeline, one input, W = 3                      260,084     8
pipeline, one input, W = 4                      377,626     13
pipeline, two inputs                            544,492     35
pipeline, two outputs                           430,904     24
pipeline, two inputs and two outputs            86,643      11
==============================================  ==========  ========

The models found four rules that the specification now states. Ready rises
after a restart once the credit rule can grant nothing more in any class,
rather than once every class holds 32 credits. With the uplink withholding NP
credit, an input full of 64 reads would otherwise never raise ready again
(run fail_ready_full). Only the head rank of a group may be granted, with the
credit, space and macro checks applied to it alone (section 5.1), because
taking the oldest rank that passes every mask let a younger write pass an
older one (run fail_rank_skip). A TLP cut by a restart frees its slot at the
restart and is never queued, or its slot leaks or it leaves with an older
payload (runs fail_cut_tlp_kept and fail_cut_tlp_queued). With the queue
heads compared by their numbers alone, a tile completion held by its cap
while twice the slot count of later TLPs arrived loaded together with a
younger head (run fail_arrival_mod), which section 6.3 prevents.

The models confirm that a restart grants only free slots, the NP reservation
of W - 4 and the class minimum (R1), the cap on tile completions, the debit
of the counters with the grant (R12), and that a completion waits for an
older posted request that is granted but not yet cleared. The failure runs
of the two ranks show that S2 must take rank 1 in the group granted on the
last edge, S1 must leave out that grant, and the window must clear an entry
one edge after its grant. With every credit returned, an input with waiting
work is granted within 2 edges. A completion or non-posted request behind a
granted posted request to the same output, with nothing else waiting, leaves
that output idle for exactly 1 edge. With the arrival numbers, a queued
posted request or completion never reaches the old age, and the window loads
the oldest head that its caps allow, or the NP head where the NP and TCPL
heads are both old.

The models leave out the following. The message model has one forwarded
output, no modulo arithmetic of cumulative limits, no data credits, no
transmit-side restart and no core reset, and its run with arrival numbers
has no restart and a window of 2 entries, since with 4 entries it ran past
five minutes. The pipeline model has classes P and CPL only, at most two
inputs and two outputs, no TX FIFO space, no links that are down (section
5.5), and no queues, so its window loads any TLP kind on any edge. Each
counterexample is kept as a case in tests/cases; the top-level testbench has
no reader for them, and each one still has to be coded as a test.

5.5 Links that are down
-----------------------

A link whose partner has gone would otherwise hold the TLPs for it in every
window until the windows fill, and stop the other outputs and the tile's
own completions with them. sched therefore keeps a down flag for each link,
registered from link_en[K] and from a count of the core cycles in which the
link's transmit session does not run (tx_ok low). The count saturates at
4,096 and restarts when the session runs again. The rules at the ports are
given in the tl_tile Interface Specification, section 6.3.

sched marks each window entry for a down link with one of three flags,
registered from the entry's output and class and from the next value of the
down flags. They are therefore registered together with the window's
candidate bits and describe the same entry. The end flag marks a P, CPL or
TCPL entry, the answer flag an NP entry for the down link of its input's
answer turn, and the hold flag an NP entry for any other down link.

Each input keeps its own answer turn, a one-hot register over the four
links. The turn stays on link K while the input's window holds a non-posted
candidate for link K, so that the head of group (K, NP) requests the
diagonal in every cycle until it is granted, and the bound of section 5.2
covers it. After a grant of that head, which sched takes from the grant
registers at the next edge, the turn moves to the next down link with a
non-posted candidate, or stays when there is none. The flags are registered
from the turn register itself and act one cycle after it moves, so a head
waits for at most three answers of each other down link of its input, and a
request for a newly down link waits up to 2 cycles for its turn. The next
turn is formed beside S2 from registers alone: the candidate bits, the
entries' outputs and classes, the down flags and the grant registers.

A down output is open in S2 without the session, credit and FIFO space
checks. An ended entry passes the credit checks and is granted as one header
read, so the output and the input are busy for one cycle. Its crossbar
select is not passed on, the link's credit counters and FIFO space are not
debited, and sched reports a drop for the input to tile_regs. An answered
entry is requested on the diagonal with the CPL header credit of its own
input port, and is granted as one header read to that port, with no data
credit. buf_ctrl turns the request's header into its UR completion as it
reads it, with the fields that the parser gives a completion it makes, and
sched reports the UR. A held entry fails the header check. The class of a
grant on the diagonal is always CPL for the credit counters.

The window ranks an answered entry in its own group (K, NP), and sched records
that group for its grant on the diagonal, with K the link of the answer turn
that the flags of that cycle were registered with, which a second register
per input keeps. On the next edge the entry is rank 0 of the group granted
on the last edge and is not a head (section 5.1), so it is neither answered
again nor sent when link K is up on that edge. Since each input answers the
entries of one down link in a cycle, each input has at most one answered
head on its diagonal.

The new flags are registers that enter S2 beside the credit flags, and the
new grant outputs are registers after the arbiter, shallower than the grant
registers. At synthesis with the slow libraries, before placement and with
no wire load, the worst path into a sched register arrived at 1,007.6 ps
before the change and at 991.4 ps after it, both the S2 path from a window
entry to the grant registers. Every new register had 297 ps or more of
slack. The tile grew by 1,486 cells (0.9%), 217 of them flip-flops.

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
margin of three. An assertion in the RTL checks that no write lands on an
entry that has not been read. In the link unit bench the FIFO held at most 3
entries, and 5 in the writer's synchronized view.

6.2 Link TX FIFO
----------------

The TX FIFO of each link holds 17 entries of two halves, and a TLP starts a
new entry, so a largest TLP of 9 halves takes 5 entries. The link side starts
a TLP once its first two entries are in the FIFO, or its only entry. sched
grants a TLP to the link only while it counts at least 5 free entries
(section 5.3), and it counts an entry as taken from the grant of its TLP
until link_tx reports it released. The entries in flight between the two
sides therefore count against the FIFO as well as those that it holds.

The writer takes the entries of a TLP on consecutive core edges, because the
beats of a TLP leave the crossbar in consecutive cycles and the extra entry
behind the last beat follows on the next edge. The reader takes one entry in
two link cycles. Counted from the write of entry 1, entry k is written
1.25(k - 1) ns later and taken into the read stage no earlier than 2k + 3.0
ns later, since the write pointer needs 3.0 ns from its first sampling edge
to the first half in the stage. Every entry is therefore read at least
5.0 + 0.75(k - 1) ns after its write, against the 1.0 ns maximum delay of
the data path, and the reader never passes the writer.

Only a core reset or a flush stops the writer inside a TLP. A flush comes
from the link side, which starts no TLP while it is requested, and a TLP
that has started when R falls is discarded by the partner. A core reset
stops the writer at once, and R falls at the third or fourth link edge after
core_rst_n falls. Since two entries are written before a start, the first
entry that the reset leaves unwritten reaches the read stage at least
1.75 ns after R falls, so the partner discards the TLP that holds it. The
reader frames the rest of a started TLP from the entry count and last DW of
its first entry, so such a TLP still has the halves that its header gives.
An assertion in the RTL checks that the reader takes only written entries
while R is high.

The link side releases the entries of a TLP as it starts the TLP, one entry
in each link cycle, and its published Gray pointer is this release pointer,
not its read pointer. Entry j of a TLP, counted from 0, is released at the
edge j + 1 of the TLP and read by the edge 2j + 2 (edge 9 for the single half
of entry 4), at most four link cycles later. A released entry is written
again no earlier than 10.0 ns after its release, which is the first core edge
that samples the pointer, the second synchronizer flop, the space count and
flag, the grant and the five cycles from the grant to the FIFO write. A TLP
that is cut leaves released entries unread. The flush request is registered
at the edge of the cut, and with its crossing at 1.0 ns the writer stops
taking entries at most 4.75 ns later, at least 1.25 ns before it can reach
an unread entry. The release pointer equals the read pointer at every start,
so the release runs ahead of the reads by at most the TLP being sent. Two
assertions in the RTL check this and that no write lands on a released entry
that is not yet read.

The loop from the link cycle in which the link side releases an entry to the
first half of a TLP that can use it is listed in the following table.

===========================================================  ==============
Step                                                         Time
===========================================================  ==============
Release pointer to the first core edge that samples it       up to 1.25 ns
Synchronizer, space count and flag, grant                    3.75 ns
Grant to the write of the second entry (g+5 to g+6)          7.5 ns
Write pointer to the first link edge that samples it         up to 1.0 ns
Synchronizer, ready flags, first half into the read stage    3.0 ns
===========================================================  ==============

The release and the first half are both on link edges, so the loop is a
whole number of link cycles. The two waits for a sampling edge add up to
0.75 or 1.75 ns, and the loop takes at most 16.0 ns. Each pointer crossing
may take up to its maximum delay of 1.0 ns (section 8), which makes the loop
at most 18.0 ns.

With largest TLPs, three TLPs of 15 entries are counted while the first of
them is on the pins, and the fourth needs 3 of the first one's releases.
Counted in link edges from the start of the first TLP, the third release is
at edge 3 and the loop ends by edge 21, against edge 28 for the first half
of the fourth TLP. This leaves 7 link cycles to spare with both crossings at
their maximum delay. The margins of smaller FIFOs with largest TLPs are
listed in the following table.

=========  ======================================  ===============  ===============
Entries    Releases the next TLP waits for         Loop of 16.0 ns  Loop of 18.0 ns
=========  ======================================  ===============  ===============
14         1 of the first TLP, of two ahead        2 to spare       0 to spare
15         5 of the first TLP, of three ahead      7 to spare       5 to spare
16         4 of the first TLP, of three ahead      8 to spare       6 to spare
17         3 of the first TLP, of three ahead      9 to spare       7 to spare
=========  ======================================  ===============  ===============

Ahead of a largest TLP, TLPs of three halves are the densest stream in
entries, since the link frees two entries in three link cycles. A loop of
16.0 ns frees at most 11 of them and one of 18.0 ns at most 12, which the 12
entries that 17 leave beside the largest TLP cover. Seventeen entries are
taken. They keep a half on the link in every link cycle for TLPs of every
size, with both crossings at their maximum delay. sched never counts more
entries than the FIFO holds, so a write never finds it full, which an
assertion in the RTL checks at every write.

Since 17 is not a power of two, each pointer is a lap bit over the entry
number, 34 states in all. Entry e of the first lap has code e of the 6-bit
reflected Gray code, and entry e of the second lap has code 47 + e, so every
step, the step between the laps and the wrap each change one bit, and a
cleared pointer is code 0. The reader registers a flag for each count of
ready entries from 1 to 7, so that the start check of its read loop only
picks the flag of the head's entry count.

The entries of 264 bits, two halves and 8 flag bits, come to 17,952
flip-flops in the TX FIFOs of the four links and 8,288 in their RX FIFOs,
the largest share of the tile's flip-flops.

6.3 Ordering window
-------------------

The window holds W entries, 8 in the RTL after the first synthesis (section
7). Non-posted entries take at most W - 4 = 4 and tile completions at most 2,
which leaves two entries for posted requests and completions, whose progress
does not depend on any non-posted credit. The oldest posted request and the
oldest completion therefore reach the window even when blocked non-posted
requests fill it. Two tile completions keep the diagonal path busy with one
in flight and one waiting. An entry's age is its load order, which orders a
held-back non-posted request only more strictly than its arrival would.

The window loads at most one queue head a cycle into its lowest free entry,
the oldest head that the caps allow, and the new entry is younger than every
entry present. class_queue gives each TLP an 8-bit arrival number from a
counter of the input's enqueued TLPs, and a TLP's age is the counter less
its number. A head is taken as older than another when the other's number is
1 to 127 ahead of its own modulo 256, which is exact while their ages differ
by less than 128.

A queued posted request or completion always stays below age 128. Neither
class has a cap, so its queue head is eligible at every load, and a TLP that
arrived after it is never loaded before it. Every later TLP is therefore
still queued. At most 127 TLPs are queued, since every queued TLP and every
window entry holds a slot, and the window is empty only while at most one
TLP is queued.

A non-posted request or tile completion that waits behind its cap can reach
any age while later TLPs pass it, and modulo 256 it would then compare as
young. This loaded younger heads first, loaded two heads 128 apart in one
cycle, and could make three heads compare in a circle so that the window
stopped loading (review finding A2). class_queue therefore keeps the classes
of its last 127 arrivals in a shift register, which shows when an NP or TCPL
TLP turns 128, and for each of the two classes a signed count of its queued
TLPs of age 128 or more, less those popped. While that count is above zero
the class head is that old, and it carries the counter less 128 as its
number. This compares older than every head below age 128, which is right
for any gap, because such a head has arrived before all of them. When the
NP and TCPL heads both carry it, the NP head is loaded first. The two never
share an output, so no ordering rule depends on their order. The choice is
therefore the arrival order, or that exception, for any number of TLPs
between two heads.

The new numbers are formed at the input of the head registers, and the
window compares them as before, with one equality term for the NP and TCPL
pair, so S1 is not longer. In a synthesis of the window alone at W = 8 and
SS the worst S1 slack was +598.6 ps before the change and +619.5 ps after.
The shift register and the counts add 271 flip-flops and about 630 cells to
each class_queue, about 3,200 cells in the tile.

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

slot_alloc keeps, for each class, the header credits a and the data credits b
that it has granted and that are not yet used, in 6 and 9 bits, and grants
credits by the rule of the tl_tile Interface Specification, section 4.3. A
TLP of up to 128 bytes takes at most 8 data credits, so b stays at 8a or more
and a new header credit needs at most 8. A malformed TLP is charged as its
sender counts it, up to 256 data credits for a Length of 0, and leaves b
below 8a. A link limit then takes the whole grant of the next header credit,
up to 256, in its 12-bit data limit. On the uplink, b counts only what the
credit beats carry. slot_alloc of the uplink input forms the shortfall
max(0, 8a - b) of each class from the same registers as the grant, and in
each cycle without a header credit it loads a data-only beat of up to 7 data
credits for the lowest class that is short into its credit beat register,
which up_egress passes to the port. The shortfall has no register of its
own, so a core reset, the only restart of the uplink input, clears it with
b, and the data-only beats need no slot. The grant, the shortfall and b stay
at most 256 in every state that a sender within its credits can reach.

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
therefore registered next to its pin, with no logic between, except one gate
from linkK_tx_ready to the register of linkK_tx_valid (section 9.4). At
synthesis that path arrived at 489 ps, 35 ps after the pin, against 940 ps
required, with no wire load.

6.6 Hold budget
---------------

Hold buffers stay under 10% of the standard-cell area. The budget by cause
was set at the planned size, about 2,000 um2, as listed in the following
table.

===================  ========  ==========================================================
Cause                Budget    Reason
===================  ========  ==========================================================
Scan chain           900 um2   Chain crossings between the trees, which differ in insertion
                               delay off scan_clk, and short chain hops
Macro pin            300 um2   Macro input hold of 50 ps at FF, mostly met by the early
                               macro clock (section 11)
Domain crossing      500 um2   Synchronizer and FIFO data paths between the trees, which
                               share scan_clk in shift and capture
Register and port    600 um2   Port paths at the partners' and the tester's budgets, and
                               repair after routing
Total                2300 um2  Within 10% of 34,475 um2 of placed standard cells
===================  ========  ==========================================================

The domain-crossing budget was first set at 200 um2 for the synchronizer
stages alone, since in functional mode the paths between the trees are not
timed for hold. In shift and in the capture cycles of a scan test both trees
hang off scan_clk. The link receive FIFO words to rx_data, the credit limits
and the synchronizer first stages then need hold padding on their functional
inputs wherever the core tree arrives after the link tree, which the timer
checks in shift as well. On the layout of release 1.0 these chains took
397.0 um2 at FF in shift, so the budget is 500 um2. The link tree's scan
input is delayed to match the core tree (section 11), and in run 24 these
chains take 200.4 um2.

At the first placement at W = 8 the standard cells take 34,475 um2 at
scan-flop size, so the limit is about 3,450 um2, and the difference of about
1,150 um2 from the budget by cause is further reserve.

The scan-chain budget holds only because the chains are put in order by
clock leaf after the tree (section 11). Stitched by location before the
tree, 46,281 of 69,256 neighbours on the chains hung on different branches,
and their padding took 2,186 um2. The macro-pin budget holds with the macro
clock pins one level up the tree (section 11).

6.7 Outline
-----------

The 20 macros take 27,930 um2 (ten of 33.25 x 84.0 um) and 2,809 um2 (ten of
8.36 x 33.6 um), 30,739 um2 in all. At the estimate of section 7 the standard
cells took about 20,000 um2, and at 52% utilization the core needed
(30,739 + 20,000) / 0.52 = 97,600 um2, about 265 x 370 um at 1.4:1.

The floorplan now computes the outline from the synthesized netlist, with
every flip-flop at the size of its scan twin, for 52% utilization at 1.4:1
with the long side north-south. The outline measured at the first placement
at W = 8, with 34,475 um2 of standard cells, is listed in the following
table.

===============================  ==================================
Quantity                         Value
===============================  ==================================
Core                             299.376 x 421.200 um
Die                              303.696 x 425.520 um
Margin between die and core      2.16 um on each side, eight rows
Aspect ratio                     1.407
Utilization at floorplan         51.7%
Utilization after placement      53.0%
===============================  ==================================

The RTL is frozen as it stands since the last scheduler and link changes of
the first placement runs, and the outline is frozen with it. The flow takes
it as the fixed figures listed in the following table, and later RTL changes
need a reason from a report, a review or a failing test.

===============================  ==================================
Frozen outline                   Value
===============================  ==================================
Die                              304.560 x 425.520 um, 129,596 um2
Core                             300.240 x 421.200 um, 126,461 um2
Utilization at floorplan         51.8%
===============================  ==================================

Later RTL changes fill the frozen core further. The netlist of layout run 24,
with the 17-entry TX FIFOs of section 6.2, has 168,125 standard cells and
72,275 flip-flops. With the flip-flops at the size of their scan twins and
the macros, its starting utilization is 53.1%, within the target of 52% and
1.5 points, and the placement of run 24 reads 54.6%.

7 Window Depth and Size
=======================

The window depth W sets most of the size that is still free. W was planned at
16, to be set from 8 to 24 after the first synthesis so as to come nearest
the planned size. The cell estimate at W = 16, before scan and repair, is
given in the following table.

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

The first synthesis at W = 16 gave 171,416 standard cells, made of 99,998
logic cells (25,837 of them inverters), 70,486 flip-flops and 932 clock
gates. Its count by unit is given in the following table.

================  ======  ===========  ==========
Unit              Copies  Cells        Flip-flops
================  ======  ===========  ==========
link_rx           4       17,623       10,836
link_tx           4       32,690       18,984
tlp_parser        5       14,382       5,568
slot_alloc        5       15,693       2,645
class_queue       5       32,200       17,958
buf_ctrl          5       12,291       7,520
order_window      5       13,131       3,035
sched             1       14,623       769
xbar              1       8,117        2,160
up_egress         1       791          \-
tile_regs         1       2,262        \-
Top level         1       4,198        \-
================  ======  ===========  ==========

The unit rows add up to 168,001 cells. Against the estimate, the link units
grew from 40,400 to 50,313 cells, the ingress units from 34,000 to 74,566 and
the rest from 12,000 to 29,991, while the windows came to 13,131 instead of
17,500. Two things make up most of the difference. The queue tables hold,
for each slot, its next pointer (7 bits) and the 19 bits that the window
needs when it loads the slot (output 3, length 6, 4 DW flag 1, first macro 1,
arrival order 8), which is 3,328 flip-flops for each input. Every ASAP7
flip-flop also has only an inverted output, and the polarity of each register
is kept for the equivalence check, which brings about 25,800 inverters at
W = 16.

W = 8 gives the count nearest the planned size, and the RTL sets W = 8. The
measured rows are given in the following table. Standard-cell areas are those
of the synthesized netlist, before the scan flops, and the core and
utilization are those of the first placement of each netlist.

================  ====  =========  ==========  ==================  =============  ===========  =====
Row               W     Cells      Flip-flops  Standard cells um2  Core um        Utilization  SLVT
================  ====  =========  ==========  ==================  =============  ===========  =====
Planned           16    104,000    \-          about 20,000        265 x 370      52%          \-
First synthesis   16    171,416    70,486      31,435              304.1 x 427.7  51.8%        3.9%
Chosen depth      8     155,960    68,798      29,460              299.4 x 421.2  51.7%        2.9%
After fixes       8     158,208    69,260      29,710              300.2 x 421.2  51.8%        2.4%
================  ====  =========  ==========  ==================  =============  ===========  =====

At W = 8 the netlist holds 86,270 logic cells, 68,798 flip-flops and 892
clock gates. The link read stage and the shorter credit update added about
2,200 cells. The planned size is therefore corrected to about 158,000
standard cells, three times the first estimate of the requirements, which
left out the queue tables and the inverted outputs of the flip-flops. No
function was removed to reach a size. The limit on the synthesized netlist
is set at twice the corrected size, 316,000 standard cells, as a ceiling
that catches a runaway synthesis but no change of the design.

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

The layout flow swaps every plain flip-flop for its scan twin, which passes
its state on inverted from QN. The four flip-flops of the reset synchronizers
clear asynchronously and have no scan twin, so the flow puts a multiplexer
ahead of each one's D that takes the scan input while scan_en is 1. They pass
on QN as well, so every chain element inverts. While scan_mode is 1 their
clears are held off, and a reset pin cannot disturb them during shift. The
first flip-flop of each synchronizer is followed on its chain by the second,
and no chain ends on a first flip-flop. The reordering of the chains after
the clock tree leaves these four in place.

9 Resets
========

9.1 Synchronizers and handshakes
--------------------------------

core_rst_n and link_rst_n assert asynchronously and leave through a two-flop
synchronizer in their own domain. Every control flip-flop resets at the first
edge of its clock while the synchronized reset is low, except the flip-flops
of the FIFO flushes below. Data registers that a valid bit qualifies have no
reset. Each unit that spans both domains learns of the other domain's reset
through a sync_2ff.

Each FIFO between the domains is flushed by request and acknowledge when
either reset asserts or the link session ends. In both link FIFOs the core
side raises the request, on its own reset or when the link side asks for a
flush, and stops its half of the FIFO. The link side stops, clears its
pointer and acknowledges, and the core side clears its pointer on the
acknowledge. Each side holds its copy of the other side's pointer at zero
while the flush is open. In link_rx the core side stops reading as it raises
the request. In link_tx the link side first finishes a TLP that it has
started. The core side releases the request once its reset has ended and the
link side no longer asks, in link_tx also once the egress drain has been
counted (section 9.5), and both sides then run again. The same flush stops
the credit-limit handshakes of that link.

The flip-flops of a flush take their own domain's reset as the trigger of the
handshake, not as a clear, so that a reset of one domain alone never cuts
short a handshake that the other domain is in. They are forced to the cleared
state directly only when both resets are asserted and each domain has seen
the other's. A domain sees the other's reset through a synchronizer, so the
forced clear can also come in its first two or three edges after the other
domain has left reset, as when link_rst_n falls just before or after
core_rst_n rises. The FIFO pointers are zero by then, because the flush of
the other domain's reset has cleared them and no entry is written or read
until the next session. An assertion in the RTL checks every clear that
changes a published Gray pointer, which must come while the other side holds
its copy at zero or is in reset. The synchronizer lanes of the handshakes
have no reset, since a cleared copy would show a stale acknowledge.

9.2 Core reset alone
--------------------

A core reset clears every input buffer, queue, window, counter and register.
It drops up_rx_ready and the uplink valids at the first core edge, and every
linkK_rx_ready at the third link edge after core_rst_n falls, or the fourth
when the first synchronizer flop goes metastable. Until linkK_rx_ready falls
the link side of link_tx may still start a TLP whose first two entries are
in its TX FIFO (section 6.2). It finishes the TLP on its pins with the halves
that its header gives, and the TX FIFO is then flushed. A half that the core
reset left unwritten reaches the pins at least 1.75 ns after
linkK_rx_ready falls, so the partner discards that TLP. The link sides keep running, but ignore the TLP
halves on the link input pins while linkK_rx_ready is low. After the reset
every input grants its initial credits and raises its ready, and every link's
transmit session restarts once its linkK_rx_ready is high.

9.3 Link reset alone
--------------------

A link reset clears the link side of all four links, both halves of every
link FIFO and any TLP partly received. The core learns of it through a
synchronizer. From then on sched grants nothing to the links, the core half
of each TX FIFO discards writes until the next sop, and it is released only
after the egress drain that link_tx counts (section 9.5). The link credit
counters and FIFO space counters restart with the next transmit session. TLPs
complete in an input buffer stay and are forwarded when credits return. The
uplink, the registers and the counters are not affected.

9.4 Both together, and link sessions
------------------------------------

With both resets asserted, every control flip-flop of both domains is reset,
and the flush flip-flops are forced once each domain has seen the other's
reset. Each pin must still meet its own minimum of section 9.5, so that the
handshakes are cleared from any start state.

A link session covers both directions of link K. R below is linkK_rx_ready,
the port register in link_rx, and P is linkK_tx_ready, registered in link_tx.
R is low while P is low or a reset is active. It rises only after P is high,
the receive FIFO of the link runs again, and every class has been sent an
update since P rose. The session ends when R falls, and no TLP starts from
the edge at which R falls. R falls one link cycle after P is sampled low. A
TLP already on the transmit pins is finished when R falls for a core reset,
and cut when P falls. The register of linkK_tx_valid takes P from its pin as
well as from the port register, so the half driven from the edge that samples
P low is not valid, and the cut takes effect at the next edge through the
port register. The cut TLP is never finished. A low of one link cycle would
otherwise let the partner, whose P is high again, take the half picked before
the fall as a fragment.

P falling thus acts as a restart of link K alone. Grants to link K stop, the
egress path and the TX FIFO of link K are flushed, R falls and the receive
session restarts. When the transmit session does not start again within
4,096 core cycles, link K is down and the TLPs held for it are ended
(section 5.5).

The tile transmits only while its own R is high, so every transmit session
ends with R falling, on which the partner restarts its limits. The tile's
consumed counts can then restart at zero, even after a core reset during a
receive restart. The transmit session starts once R is high, the TX FIFO
flush has ended, and a copy of the partner's limits taken in the new session
has reached the core, and sched grants to the link only from then on. The
first half of the new session is on the pins 26 to 33 link cycles after R
rises, with TLPs waiting and the partner's limits known before R rose. The
link side of link_tx treats linkK_rx_ready low as a stop, so the TX FIFO
flush of the ended session closes only after R rises, and its request and
acknowledge cross both domains before sched grants again. The read stage of
link_tx holds the selected half ahead of the port register, so that the wire
to the south edge has a cycle of its own. The receive FIFO is read out to its last
complete TLP before it is flushed, so complete TLPs taken before R fell stay
in the tile, and rx_restart can follow R by up to 8 core cycles more.

The partner may send updates of the ended session until two link cycles after
it samples R low. The tile therefore drops partner updates for 5 link cycles
after R falls, and for 6 after P falls, since R then falls one edge later. It sends no update of the ended session in a cycle with R
low, and it sends the updates of the new session while R is still low, so
that R can rise.

9.5 Minimum lengths
-------------------

Each minimum covers the steps that the reset must clear, taken at their worst
clock phase. The joint case, with both resets asserted from an unknown state,
sets the length. Each domain sees the other's reset through a two-flop
synchronizer, two edges and one more for metastability, and at its fourth
edge the flush state, the pointers and the handshake sources are forced. The
steps are listed in the following table, in time from the falling pins.

=================================================================  ===========
Step                                                               Time
=================================================================  ===========
Core side forced at its fourth edge                                5.0 ns
Link side forced at its fourth edge                                4.0 ns
Link acknowledge registered one link edge later                    5.0 ns
Core request seen in the link domain, three link edges later       8.0 ns
Link acknowledge seen in the core domain, three core edges later   8.75 ns
Every control flip-flop of both domains known                      8.75 ns
=================================================================  ===========

The 8.75 ns are rounded up to 10 ns, which is 8 core cycles and 10 link
cycles. A reset of one domain alone needs no more, since each flush runs to
its end after the pin rises. This includes the link side finishing a TLP on
its pins, up to 9 link cycles, and the drain after sending stops, which
link_tx counts itself as 16 core cycles. The drain is one edge for the
scheduler to see the stop, a grant that may still come at that edge, five
edges to its first FIFO entry and four more entries, 10 cycles, with 6
cycles of margin. A fall of linkK_tx_ready gates the valid register at once,
is taken by its port register and is kept in the link domain by R, which
stays low until the restart is complete, so one link cycle low is enough.

The planned bounds and the figures from the RTL of link_rx and link_tx are
given in the following table. The testbench applies each reset at the length
of the From RTL column. The planned bound of the transmit session start was
counted from linkK_tx_ready rising or the reset ending, while the tile could
still transmit with linkK_rx_ready low.

===================================================================  ===========  ===============
Quantity                                                             Planned      From RTL
===================================================================  ===========  ===============
Minimum core_rst_n low, core cycles                                  14           8 (10 ns)
Minimum link_rst_n low, link cycles                                  18           10 (10 ns)
Minimum linkK_tx_ready low, link cycles                              4            1
linkK_rx_ready low after linkK_tx_ready is sampled low, link cycles  4 at most    1
linkK_rx_ready low after core_rst_n low, link cycles                 4 at most    3, or 4 at most
Transmit session start after linkK_rx_ready rises, link cycles       64 at most   26 to 33      
Partner updates dropped after either ready falls, link cycles        \-           5, or 6 after P
===================================================================  ===========  ===============

10 Floorplan
============

The outline is that of section 6.7, long side north-south, computed from the
netlist until RTL freeze. The regions follow the data flow from the link
ports in the south and the uplink in the north to the scheduler in the
centre. The floorplan script finds each macro by its master and its input in
the netlist and places it as listed in the following table, on a grid of
0.432 um that fits the site width, the M4 and M5 pitch and the macros' pin
pitch.

==================  ==========================================  ====================================================
Region              Place                                       Contents
==================  ==========================================  ====================================================
West macro column   flush with the west core edge, from the     link0 data pair in the south, link1 data pair in the
                    south edge to 10 um below the north edge    north, mirrored so that the pins face east
East macro column   flush with the east core edge, as the       link3 data pair in the south, link2 data pair in the
                    west column                                 north, pins facing west
North centre        10 um below the north edge, either side     uplink data pair side by side, one of them mirrored,
                    of the centre line                          pins facing out to both sides
Header stores       around the scheduler, centred between the   10 fakeregfile_128x64, one back-to-back pair per
                    south band and the uplink pair, 20 um       input, link0 and link3 in the lower row, link1, the
                    either side of the centre line and 15 um    uplink and link2 in the upper row
                    above and below the middle
South band          between the columns, the bottom 120 um      link_rx, link_tx and the link port registers
Centre              between the columns                         order_window x5, sched, xbar
North band          full width, the top 10 um                   uplink port registers, up_egress
==================  ==========================================  ====================================================

Each macro has a placement halo of 5 um, and a channel between two macros
that is too narrow for more than their halos and 12 um is blocked softly. The
standard cells have no fences. The placer places them at a target density of
60%, and the bands and the centre are the regions that the data flow gives
them. Staging and read hold registers sit against the macro pin edges.
In the routed tile the link transmit units spread over the centre around
the header stores, since their FIFOs are written from the crossbar, and the
scheduler lies south-west of the header stores; the floorplan picture of
the README shows the units by colour.

The link pins take M5 and M7 on the south edge between the macro columns, in
four equal shares from link0 at the west end to link3 at the east end, with
link_clk in a 4 um slot at the middle. The uplink pins take M5 and M7 on the
north edge, 10 um clear of the corners. Its receive ports, up_rx_ready and
the credits that the tile returns on up_tx_cr take the west half, its
transmit ports and the fabric's credits on up_rx_cr the east half, and
core_clk sits at the centre. The test, static and reset pins take M4 and M6
on the west edge, with scan_clk at its middle. The die leaves a margin of
eight rows around the core for the pins' wiring. Signals route on M2 to M7, since M1 holds the cells' pins
and rails, and M8 and M9 carry only power.

11 Clock Trees and Hold
=======================

Each tree has a skew target of 80 ps and an insertion target of 350 ps,
counted from its clock pin (core_clk or link_clk), where the clock is
defined and the chip's tree hands over, to every sink, the macro clock pins
included. The chip drives each functional clock pin through a buffer
(BUFx8 SLVT in the constraints, the largest mid-size drive). Each clock
multiplexer stands beside its pin as one AO22x2 SLVT cell that no step
copies or resizes, so that the tree starts 25 ps after the pin at SS. The tree builder uses SLVT buffers of sizes 4 to 16
and aims at a register clock slew of 70 ps at SS, since the 60 ps limit
applies at TT, where the cells are about a quarter faster.

Most registers sit behind clock gates. Before the tree is built, each gate
moves to the centre of its registers and takes ICGx5 SLVT, and a gate of more
than 24 registers is copied, one copy on the same clock, enable and test
enable for each group of nearby registers. ICGx5 loads the tree as ICGx3
does, 2.2 fF at its clock pin, and drives 23 fF with a 53 ps edge at SS, so
most copies clock their registers without a buffer level below the gate. A
gate of a TX FIFO entry or a crossbar word clocks 265 to 384 registers spread
over up to 250 um, and without copies the tree below it took three levels, to
which every other branch was padded. The layout report gives the arrival from
the pin and from the multiplexer output at SS, TT and FF.

The macros' timing views are typical only, so their 50 ps input hold applies
at FF too, where the clock-to-output of a register beside the pin is only 45
to 55 ps. Each macro clock pin loads 25 fF, and a few of them joined to one
net of the tree slowed the buffers behind it by over 300 ps, so the macro
clock pins are sinks of the register tree, and the tree gives each its own
leaf buffer. After the tree, the input of each such leaf buffer moves one
level up, past a buffer of the tree that clocks other branches, and the leaf
buffer moves beside that buffer, so that the net one level up gains one
buffer input and no wire. A clock gate or the multiplexer is never passed.
The macro clocks then arrive about one buffer delay before the registers
around them: in run 24 the macro clock pins are the earliest sinks of the
tree, 296.9 ps after the pin at SS and 195.5 ps at FF. Hold repair pads the
remaining macro inputs with the kit's HB delay cells, which take about a
quarter of the area of a buffer. The hold report shows what this costs
against the macro-pin budget.

In shift, the two trees hang off scan_clk. scan_clk enters at the middle of
the west edge, and its trunk is one BUFx12f at the centre of the core and
one BUFx6f halfway to each multiplexer, so that both branches are alike.
The core tree, with its clock gates and five times the sinks, reaches them
30 to 50 ps after the link tree at SS. The scan input of the link
multiplexer therefore passes a chain of BUFx2 cells, as many as bring the
mean scan_clk arrival of the link tree's sinks within half a cell of the
core tree's at SS once the tree is built, one cell in run 24. The paths from
the link tree into the core tree, which the timer checks in shift and which
the capture cycles of a scan test use, then need little hold padding, and
the functional clocks do not pass the chain. In run 24 the latest sinks of
the two trees in shift lie 15.8 ps apart at SS and 7.1 ps at FF, and the
lockup latches at the chain crossings absorb what remains. The
chains are stitched by location after placement, when the tree does not
exist yet, and most neighbours then hung on different branches of the tree
and needed hold padding. After the tree, each run of a chain between lockup
latches is put in order again, leaf net by leaf net, keeping its ends, so
that neighbours share a clock leaf. Each chain runs from the link tree to
the core tree, whose arrival lies nearest the mean arrival that the scan
port budgets count from. The hold report gives
the count and area of inserted hold buffers by cause (domain crossing, macro
pin, scan chain) for each corner and mode, against the budget of section 6.6.

12 Power Grid and IR Drop
=========================

The grid is listed by layer in the following table. Rails and straps carry
VDD and VSS in turn.

==========  ==============================  ========  ========
Layer       Use                             Width     Pitch
==========  ==============================  ========  ========
M1, M2      rails along the cell rows       0.018 um  0.54 um
M5          straps                          0.12 um   5.4 um
M6          straps                          0.288 um  5.4 um
M7          straps between M6 and M8        0.544 um  10.8 um
M8, M9      mesh                            2.0 um    6.0 um
==========  ==============================  ========  ========

M6 and M8 both run east-west, so without M7 between them the grid left VSS
cut off from the mesh. The M7 straps join them and take part of the M7
tracks from the signals. The via arrays from M6 to M9 are spread to a
wider cut pitch, because the standard arrays break the cut spacing of V6 to
V8. M8 and M9 have a sheet resistance of about 0.4 ohm, so the mesh sets
most of the drop: with 1.6 um straps at 10.8 um the first routed tile
dropped 4.44%. The straps are now as wide as the LEF allows (2.0 um), 1.0 um
apart as its spacing table asks over the die's length, at 6.0 um. Each
macro gets its own grid, which adds vias from its M4 power pins to the M5
straps that pass over it. A header store is only 8.4 um wide, so the core's
M5 straps cross it once or twice a net; its grid adds three M5 straps of
each net at 2.7 um, clear of the pin edges, joined to M4 and M6.

The power plan budgets 6 mW for each fakeram7_256x256 and 2 mW for each
fakeregfile_128x64 at 800 MHz, 80 mW for the 20 macros. Static IR drop is
analysed with the power of every instance, macros included, from the
activity of the sustained workload at TT; the macros' typical views give
8.3 to 8.5 mW for each fakeram7_256x256 and 6.4 mW for each
fakeregfile_128x64, 148.4 mW for the 20 (run 17, estimates), so the
analysis is above the budget. The
supply enters at source points on the M9 straps at the chip's bump sites, as
the tl_tile Integration Notes, section 4, give them. The limit of 2% per rail
holds for the drop inside the tile from those source points, and the chip's
own grid adds its drop above them.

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
