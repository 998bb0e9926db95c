===============================
tl_tile Interface Specification
===============================

1 Design
========

tl_tile is the transaction-layer switching tile of a CXL 2.0 switch. It takes
TLPs from four x4 link ports and one uplink into the chip's second-stage
fabric, stores them per input, and forwards each one through a 5x5 crossbar to
its output port. Ports are numbered 0 to 3 for link0 to link3 and 4 for the
uplink, and the same number names an input and an output. TLPs belong to one
of three classes, posted (P, class 0), non-posted (NP, class 1) and completion
(CPL, class 2).

The link ports run on link_clk and carry 128-bit halves. The uplink runs on
core_clk and carries a 128-bit header beside 256-bit data beats. Every port
input and output is registered at the edge of the tile, so no path runs
through the tile without a register. The tile's registers are reached in-band
by configuration requests from the uplink.

This document gives what is seen at the ports and the registers. How the tile
is built is given in the tl_tile Specification.

2 Ports
=======

In the tables below, a port named ``linkK_...`` exists once for each link K
from 0 to 3. Direction is seen from the tile.

2.1 Clocks, resets and static inputs
------------------------------------

The clock, reset and static inputs are listed in the following table.

=============  ====  =====  ========  ====================================================
Port           Dir   Width  Clock     Meaning
=============  ====  =====  ========  ====================================================
core_clk       in    1      \-        800 MHz core clock from the chip PLL, also clocks the uplink
link_clk       in    1      \-        1.0 GHz clock of the four link ports, asynchronous to core_clk
scan_clk       in    1      \-        100 MHz tester clock, used in scan shift only
core_rst_n     in    1      async     Core reset, active low, asserted asynchronously
link_rst_n     in    1      async     Link reset of all four link ports, active low, asserted asynchronously
tile_id        in    3      static    Number of the tile in the switch, stable whenever core_rst_n is high
=============  ====  =====  ========  ====================================================

2.2 Test
--------

The test ports are listed in the following table. In functional mode
scan_mode and scan_en are 0 and scan_out is not specified.

=============  ====  =====  ========  ====================================================
Port           Dir   Width  Clock     Meaning
=============  ====  =====  ========  ====================================================
scan_mode      in    1      static    1 selects scan_clk for both clock trees, bypasses the reset synchronizers and holds their clears off
scan_en        in    1      scan_clk  1 shifts the scan chains, and enables every clock gate
scan_in        in    16     scan_clk  Serial input of chain n on bit n
scan_out       out   16     scan_clk  Serial output of chain n on bit n
=============  ====  =====  ========  ====================================================

The 16 chains are balanced. Their lengths are given in the tl_tile
Integration Notes, section 3. Every flip-flop of the tile is on a chain, the
four of the reset synchronizers included, and every chain element passes its
state on inverted. While scan_mode and scan_en are 1, the reset pins do not
change the contents of the chains.

While scan_mode is 1 and scan_en is 0, as in the capture cycles of a scan
test, the tile works as in functional mode with both clock trees on scan_clk,
and each reset pin reaches its logic without a synchronizer. R still falls at
the third scan_clk edge after core_rst_n falls. The minimum reset lengths of
section 11.5 are then counted in scan_clk cycles.

2.3 Link receive
----------------

The partner of link K sends TLPs to the tile and receives the tile's credits
through the ports below.

===================  ====  =====  ========  ==============================================
Port                 Dir   Width  Clock     Meaning
===================  ====  =====  ========  ==============================================
linkK_rx_valid       in    1      link_clk  A TLP half is on linkK_rx_data this cycle
linkK_rx_sop         in    1      link_clk  First half of a TLP
linkK_rx_eop         in    1      link_clk  Last half of a TLP
linkK_rx_data        in    128    link_clk  TLP half (section 3.4)
linkK_rx_fc_valid    in    1      link_clk  A credit update from the partner this cycle
linkK_rx_fc_class    in    2      link_clk  Class of the update (0 P, 1 NP, 2 CPL)
linkK_rx_fc_hdr      in    8      link_clk  Cumulative header credit limit of the partner
linkK_rx_fc_data     in    12     link_clk  Cumulative data credit limit of the partner, 16-byte units
linkK_rx_ready       out   1      link_clk  The tile's receive side of link K is up (section 5.1)
===================  ====  =====  ========  ==============================================

2.4 Link transmit
-----------------

The tile sends TLPs to the partner of link K and receives the partner's
credits through the ports below.

===================  ====  =====  ========  ==============================================
Port                 Dir   Width  Clock     Meaning
===================  ====  =====  ========  ==============================================
linkK_tx_valid       out   1      link_clk  A TLP half is on linkK_tx_data this cycle
linkK_tx_sop         out   1      link_clk  First half of a TLP
linkK_tx_eop         out   1      link_clk  Last half of a TLP
linkK_tx_data        out   128    link_clk  TLP half (section 3.4)
linkK_tx_fc_valid    out   1      link_clk  A credit update from the tile this cycle
linkK_tx_fc_class    out   2      link_clk  Class of the update (0 P, 1 NP, 2 CPL)
linkK_tx_fc_hdr      out   8      link_clk  Cumulative header credit limit that the tile grants
linkK_tx_fc_data     out   12     link_clk  Cumulative data credit limit that the tile grants, 16-byte units
linkK_tx_ready       in    1      link_clk  The partner's side of link K is up (section 5.1)
===================  ====  =====  ========  ==============================================

Note that the credits on linkK_rx_fc_* govern the tile's transmit direction
and the credits on linkK_tx_fc_* govern the tile's receive direction.

2.5 Uplink receive
------------------

The fabric sends TLPs to the tile and receives credits for its own receive
direction through the ports below.

===================  ====  =====  ========  ==============================================
Port                 Dir   Width  Clock     Meaning
===================  ====  =====  ========  ==============================================
up_rx_valid          in    1      core_clk  A TLP beat is on the uplink this cycle
up_rx_sop            in    1      core_clk  First beat of a TLP, up_rx_hdr is valid
up_rx_eop            in    1      core_clk  Last beat of a TLP
up_rx_hdr            in    128    core_clk  TLP header, valid with up_rx_sop (section 3.5)
up_rx_data           in    256    core_clk  Payload beat (section 3.5)
up_rx_cr_valid       in    1      core_clk  One credit beat from the fabric for the tile's up_tx direction
up_rx_cr_class       in    2      core_clk  Class of the credit beat (0 P, 1 NP, 2 CPL)
up_rx_cr_data        in    4      core_clk  Data credits of the beat, 0 to 8, 16-byte units
up_rx_ready          out   1      core_clk  The tile's uplink receive side is up (section 5.2)
===================  ====  =====  ========  ==============================================

2.6 Uplink transmit
-------------------

The tile sends TLPs to the fabric and returns credits for the fabric's
transmissions through the ports below.

===================  ====  =====  ========  ==============================================
Port                 Dir   Width  Clock     Meaning
===================  ====  =====  ========  ==============================================
up_tx_valid          out   1      core_clk  A TLP beat is on the uplink this cycle
up_tx_sop            out   1      core_clk  First beat of a TLP, up_tx_hdr is valid
up_tx_eop            out   1      core_clk  Last beat of a TLP
up_tx_hdr            out   128    core_clk  TLP header, valid with up_tx_sop
up_tx_data           out   256    core_clk  Payload beat
up_tx_cr_valid       out   1      core_clk  One credit beat from the tile for the fabric's up_rx direction
up_tx_cr_class       out   2      core_clk  Class of the credit beat (0 P, 1 NP, 2 CPL)
up_tx_cr_data        out   4      core_clk  Data credits of the beat, 16-byte units, coded as section 4.2 gives
===================  ====  =====  ========  ==============================================

2.7 Port timing
---------------

The external delays and the time left inside the tile are listed in the
following table. The inside figure is the period less the external delay and
the setup uncertainty, before setup time, on-chip variation and clock offset.

================  ==========  ===========  ============  =================
Interface         Clock       Input delay  Output delay  Inside the tile
================  ==========  ===========  ============  =================
Link K            link_clk    450 ps       450 ps        520 ps
Uplink            core_clk    810 ps       810 ps        400 ps
Test, shift       scan_clk    4.0 ns       4.0 ns        5.7 ns
================  ==========  ===========  ============  =================

The resets, scan_mode and tile_id have no clock. They are held to a maximum
delay of 1.0 ns to their first register.

Each port input and output is taken straight to or from its register, with
one exception. linkK_tx_ready goes to its own port register and also, through
one gate, to the register of linkK_tx_valid (section 5.1). Both paths lie
within the 520 ps of the table.

Link ports are on the south edge, link0 at the west end and link3 at the east
end. The uplink is on the north edge. Test, static and reset pins are on the
west edge.

3 TLP Formats
=============

3.1 Header fields
-----------------

A header is carried as 128 bits with header DW n in bits [32n+31:32n]. Within
a DW the usual PCIe view holds, with byte 0 in bits [31:24]. A 3 DW header
has DW3 equal to 0 wherever a 128-bit header is carried. The fields used by
the tile are listed in the following table.

==============  =================  ===============================================
Field           Bits               Use
==============  =================  ===============================================
Fmt             DW0[31:29]         Fmt[0] is a 4 DW header, Fmt[1] is a TLP with data
Type            DW0[28:24]         Type of the TLP (section 3.2)
TC              DW0[22:20]         Copied into a completion made by the tile
Attr            DW0[13:12]         Copied into a completion made by the tile
Length          DW0[9:0]           Payload length in DW for a TLP with data
Requester ID    DW1[31:16]         Copied into a completion made by the tile
Tag             DW1[15:8]          Copied into a completion made by the tile
First DW BE     DW1[3:0]           Byte enables of a configuration write or read to the tile
Address         DW2[31:2]          3 DW header, address[63:32] taken as 0
Address         DW2, DW3           4 DW header, address[63:32] in DW2, address[31:2] in DW3[31:2]
Target bus      DW2[31:24]         Bus of a configuration request, completion or ID-routed message
Device          DW2[23:19]         Device of a configuration request
Register        DW2[11:2]          Register DW number of a configuration request
==============  =================  ===============================================

3.2 Types and classes
---------------------

The class of a TLP follows from Type and Fmt. It is CPL when Type[4:1] is
0101, P when Type[4:3] is 10 or when Type is 00000 with Fmt[1] set, and NP
otherwise. The tile sorts every TLP into its queues and charges its credits
by this rule, and senders charge credits by the same rule. Fmt[2] (TLP
prefix) is never sent to the tile. The types that the tile handles are listed
in the following table. Section 6 gives where each goes.

================  =========  =====  =====
TLP               Fmt        Type   Class
================  =========  =====  =====
MRd               000, 001   00000  NP
MWr               010, 011   00000  P
IORd, IOWr        000, 010   00010  NP
CfgRd0, CfgWr0    000, 010   00100  NP
CfgRd1, CfgWr1    000, 010   00101  NP
Cpl, CplD         000, 010   01010  CPL
Msg, MsgD         001, 011   10rrr  P
================  =========  =====  =====

Every other combination is unsupported and is ended as in section 6. A TLP
with data whose Length is 0 or more than 32 is malformed and is also ended.
The largest payload is 128 bytes.

3.3 Sizes of a TLP
------------------

The quantities below are used throughout, with ``len`` the Length of a TLP
with data and 0 for a TLP without data, and ``hdr`` 3 or 4 DW.

==============  ====================  ===============================================
Quantity        Value                 Meaning
==============  ====================  ===============================================
Data credits    ceil(len / 4)         0 to 8 credits of 16 bytes
Halves          ceil((hdr+len) / 4)   128-bit halves on a link, 1 to 9
Data beats      ceil(len / 8)         256-bit payload beats, 0 to 4
Uplink beats    max(1, data beats)    Cycles on the uplink, 1 to 4
==============  ====================  ===============================================

Every TLP takes one header credit of its class. A malformed TLP (section 3.2)
is charged in the same way, as its sender charges it, with a Length of 0
taken as 1024 DW.

3.4 Link format
---------------

A TLP on a link starts at bit 0 of a half. The header fills DW positions 0 to
2 or 0 to 3, and the payload follows in the next DW positions without a gap,
so with a 3 DW header payload DW0 is in bits [127:96] of the first half. DW
position p of a half is bits [32p+31:32p]. The DWs after the payload in the
last half are zero. Valid is high on every half of a TLP, from the sop half to
the eop half on consecutive cycles, and a single-half TLP has sop and eop
together. A new TLP starts at most once in two link cycles, so two sop halves
are at least two cycles apart. These rules hold for the partner and for the
tile alike.

3.5 Uplink format
-----------------

A TLP on the uplink carries its header on ``up_*_hdr`` in the cycle of its
first beat, with the sop flag. Payload DW m is in bits
[32(m mod 8)+31:32(m mod 8)] of beat floor(m / 8). A TLP without data takes one cycle with
sop and eop together. The beats of one TLP are on consecutive cycles, and the
next TLP may start in the cycle after an eop. On up_tx the header bits outside
sop cycles, the data bits of a TLP without data and the data bits past the
payload are not specified. The tile forwards headers and payloads unchanged,
except that a 3 DW header taken from a link gets DW3 equal to 0 on up_tx_hdr.

4 Flow Control
==============

4.1 Link credits
----------------

Credits on a link are cumulative limits in the manner of PCIe UpdateFC. A
receiver grants, for each class, a header limit modulo 256 and a data limit
modulo 4096, and a transmitter counts the header and data credits it has
consumed since the session started (section 5.1). A transmitter may send a TLP
of class c needing one header credit and d data credits when both conditions
below hold, with all counts of class c:

* (limit_hdr - (consumed_hdr + 1)) mod 256 <= 128
* (limit_data - (consumed_data + d)) mod 4096 <= 2048

An update carries the newest header and data limit of one class. It may come
in every link cycle, in any class order, and a newer update replaces an older
one. Limits and consumed counts are both zero at the start of a session.

The tile counts a header limit more than 129 credits ahead of its consumed
count, or a data limit more than 2048 credits ahead, as no credit. Rule 11 of
section 5.3 keeps every partner within that.

The tile sends an update of a class whenever its limits change, at most one
update per link cycle, rotating over the classes that have a change. It also
sends the current limits of each class at least once in every 512 link cycles
without a change. The tile never sends an update carrying the counts of an
ended session in a cycle in which linkK_rx_ready is low (section 5.1).

The tile keeps the newest limit of each class that the partner has sent,
except the updates that it drops at the end of a session (section 5.1). It
never exceeds the partner's limits. An update that the partner sends may take
some link cycles to cross into the core clock domain before it is used.

4.2 Uplink credits
------------------

Credits on the uplink are increments, each carried by a credit beat of one
cycle. A beat with class 3 is ignored. The fabric sends a TLP of class c only
when it holds one header credit and the TLP's data credits of class c, and the
tile does the same with the credits from up_rx_cr.

Each up_rx_cr beat gives one header credit and up_rx_cr_data data credits (0
to 8) of class up_rx_cr_class. The tile counts an up_rx_cr beat sampled at a
core_clk edge when up_rx_ready is high after that edge. Its uplink credit
counters stay at zero while up_rx_ready is low, so every other beat is lost.
The tile sums the beats of each class into limits modulo 256 and 4096 and
checks them as in section 4.1, and rule 11 of section 5.3 holds for the fabric
as well.

The tile sends at most one up_tx_cr beat per cycle. The credits of class
up_tx_cr_class that a beat gives follow from up_tx_cr_data, as listed in the
following table.

=============  ==============  ===================================
up_tx_cr_data  Header credits  Data credits
=============  ==============  ===================================
0 to 8         1               up_tx_cr_data
9 to 15        0               up_tx_cr_data - 8, that is 1 to 7
=============  ==============  ===================================

A beat of the second kind is a data-only beat. The tile sends data-only beats
only after a TLP charged with more than 8 data credits (section 4.3).

4.3 Credits the tile grants
---------------------------

Each input holds 128 slots, and a slot holds one TLP of any class and size.
For each input and class c, let a\ :sub:`c` be the header credits that the
tile has granted and the sender has not yet used, b\ :sub:`c` the data credits
likewise, and o\ :sub:`c` the slots that hold TLPs of class c. The tile
grants a new header credit of class c when all of the following hold:

* a slot is free that no granted credit holds, that is free slots exceed the
  sum of a\ :sub:`c` over the classes
* a\ :sub:`c` is less than 32
* after the new credit, the free slots that no credit holds still cover the
  reservation of every other class c', that is free slots - sum of a - 1 >=
  sum over c' other than c of max(0, 8 - o\ :sub:`c'` - a\ :sub:`c'`)

Each new header credit comes with max(0, 8(a\ :sub:`c` + 1) - b\ :sub:`c`)
data credits. The tile grants at most one new header credit per core cycle
on each input. On a link this raises the header limit by one and the data
limit by all of these data credits. On the uplink it is one header credit
beat on up_tx_cr, which carries at most 8 of them (section 4.2).

On the uplink the tile also grants data credits without a header credit. In
each core cycle without a header credit beat in which b\ :sub:`c` is less
than 8a\ :sub:`c` in some class, it sends one data-only beat (section 4.2)
of min(7, 8a\ :sub:`c` - b\ :sub:`c`) data credits for the lowest such
class. A TLP with a Length of 0, sent with 32 header and 256 data credits of
its class and nothing after it, is thus answered with one header credit beat
of 8 data credits and 36 data-only beats of 248 in all, in consecutive cycles
when no other header credit is due.

From the sender's side, the following invariants then hold for each class:

* the held header credits are at most 32 and the held data credits at most 256
* the held data credits are at least eight times the held header credits, so
  any TLP up to 128 bytes can be sent with any header credit
* every class has 8 slots reserved, and the other 104 slots are shared, so a
  class whose TLPs hold fewer than 8 slots always gets credits up to that number

The first and the third hold at every moment. The second holds at every
moment except after a TLP charged with more than 8 data credits, which is
malformed (section 3.3). On the uplink it holds again once the data-only
beats have made up the difference, whether or not a slot is free. On a link
it holds again with the next header credit of the class, which waits for a
free slot while the input buffer is full. Once its buffer is empty, an input
again grants 32 header and 256 data credits in each class.

At the start of a session the tile grants credits by the rule above, in any
class order, until the rule can grant nothing more in any class, and it raises
its ready only then (section 5). With an empty input buffer this is 32 header
and 256 data credits in each class. When the input buffer still holds TLPs of
the ended session, only free slots are granted, so a class may start with
fewer credits, or none, and receives the rest as its slots free. Ready never
waits for slots to free, because the TLPs that hold them may wait in turn for
credits that only traffic on this port can release.

4.4 Credits the tile spends
---------------------------

The tile spends one header credit and the TLP's data credits of the TLP's
class at its output. A completion made by the tile spends a CPL credit of its
own input port. The tile checks the credits when it schedules a TLP, and a
credit that arrives at the uplink port register at edge e can be spent by a
grant at edge e + 2 (section 10).

5 Ready and Sessions
====================

5.1 Link sessions
-----------------

Each link has two readies. linkK_rx_ready (R below) is the tile's, and
linkK_tx_ready (P below) is the partner's. Neither is flow control. While R is
high the tile takes every half that the partner sends, and while P is high the
partner takes every half that the tile sends. A session of link K covers both
directions. It ends whenever R falls, and both sides then restart their credit
counts from zero in both directions.

R is low while the core or the link reset is active, while P is low, and
afterwards until the tile has restarted its receive credits and granted its
initial credits. R falls at the link_clk edge that follows the edge at which
the tile samples P low. After core_rst_n falls, R falls at the third link_clk
edge, or at the fourth when core_rst_n falls within the setup window of an
edge. R rises once P is high, the tile has granted its initial credits
(section 4.3), and the tile has sent, after P rose, an update of each class
with those limits. When R rises the newest update of each class therefore
carries the limits of section 4.3, which are 32 and 256 when the input buffer
is empty.

In the tile's receive direction the following rules hold.

* The tile takes a half in a link cycle in which R is high. A TLP is taken
  whole when all of its halves are taken, and a TLP that is not complete when
  R falls is discarded without a count.
* Complete TLPs that were taken before R fell stay in the tile and are
  forwarded, except when R fell because of a core reset.
* When R falls the tile's granted limits restart from zero. A reset while R
  is low restarts them from zero again, so these limits can fall, and the
  partner takes each one as it comes. Every update that the tile sends in a
  cycle with R low belongs to the new session.

In the tile's transmit direction the following rules hold.

* The tile's transmit session ends when R falls. The tile then discards the
  partner's limits, its consumed counts return to zero, and the TLPs that it
  had scheduled for link K and not yet started on the pins are discarded.
* The tile starts a TLP only in a cycle in which R is high, and only while P
  is high.
* The transmit session starts again once R is high, the flush of the ended
  session is complete, and a copy of the partner's limits taken in the new
  session has crossed into the core clock domain. When TLPs for link K are
  waiting and the partner's limits of the new session reached the tile before
  R rose, the first half of the new session is on the pins 26 to 33 link
  cycles after R rises, in simulation.
* Partner limits are zero at the start of the transmit session. The tile drops
  every partner update that it samples at the link_clk edge at which R falls
  or at which it first samples P low after P was high, and at the 4 edges
  that follow each of them. That is 5 link cycles when R falls alone, and 6
  when P falls, since R then falls one edge later. It keeps every other
  update that it takes (section 11.5), also those sampled while P stays low.
  The newest one of each class is used once it has crossed into the core
  clock domain. The partner repeats its limits (section 5.3), so the tile
  learns them after a restart.
* A TLP that is on the pins when a core reset asserts is finished with the
  halves that its header gives. Halves sent after R falls may hold other
  data, and the partner discards that TLP (section 5.3, rule 4). A TLP
  that is on the pins when P falls is cut, and is never finished. The half
  driven from the link_clk edge at which the tile samples P low already has
  linkK_tx_valid low, and so has every later half of that TLP. The partner
  takes a half at an edge at which linkK_tx_valid and its own P are both
  high, so it never takes a fragment, whatever the length of the low from one
  link cycle on and whichever half of the TLP it meets. A link reset cuts a
  TLP on the pins at the next link_clk edge. The first half that the tile
  sends with linkK_tx_valid high after any of these is a sop half.

5.2 Uplink session
------------------

up_rx_ready is low during the core reset and rises once the tile has granted
its initial credits on up_tx_cr, in the cycle of the last of these beats or
later. It falls only with a core reset, at the first core_clk edge after
core_rst_n falls, and in that same edge up_tx_valid and up_tx_cr_valid fall.
The tile takes an uplink beat in a cycle in which up_rx_ready is high. The
fabric has no ready toward the tile, so the uplink session restarts only with
a core reset of the tile.

5.3 Requirements on the partners
--------------------------------

The tile relies on the link partner and on the fabric for the rules in the
following table. A partner that breaks one of them leaves the tile's
behaviour unspecified.

===  ==============================================================================
No.  Rule
===  ==============================================================================
1    The partner starts a TLP only in a cycle in which R is high, within the credits
     that the tile has granted in the current session, and sends its halves on
     consecutive cycles with sop spacing of at least two cycles (section 3.4).
2    The partner restarts its consumed counts and discards the tile's limits when it
     samples R low, and takes every tile update that arrives from then on.
3    When the partner samples R low, it restarts its own granted limits from zero.
     It sends no update of the ended session later than two link cycles after it
     samples R low.
4    The partner discards a TLP that it was receiving from the tile when R fell.
     The tile starts no TLP while R is low, so every TLP that it starts after R
     rises again belongs to the new session.
5    The partner raises P without waiting for R, and holds P low for at least the
     minimum of section 11.5. While P is low it ignores linkK_tx_*, and it restarts
     both directions of its own.
6    The partner sends the current limits of each class at least once in every 512
     link cycles, so that the tile learns them after a restart.
7    The fabric starts a TLP only in a cycle in which up_rx_ready is high, within its
     credits, with the beats of a TLP on consecutive cycles.
8    The fabric discards a TLP that it was receiving from the tile when up_rx_ready
     fell, restarts its count of the tile's credits at zero, and counts every
     up_tx_cr beat from then on.
9    The fabric returns its initial credits on up_rx_cr once it has seen up_rx_ready
     high. The tile does not count the beats that come earlier (section 4.2).
10   Every TLP has Fmt[2] = 0, and the number of halves or beats matches its header.
11   Neither a link partner nor the fabric grants the tile more than 128 header
     credits or 2048 data credits of one class beyond what the tile has consumed.
===  ==============================================================================

6 Routing
=========

6.1 Matching
------------

A link K matches an address when link_en[K] is set and
base[63:20] <= address[63:20] <= limit[63:20] with the LINKK_MEM registers
(section 8). A link K matches a bus number b when link_en[K] is set and
secondary <= b <= subordinate with LINKK_BUS_RANGE. When several links match,
the lowest-numbered link is taken. A link whose link_en bit is clear matches
nothing, so after reset every link matches nothing.

6.2 Decision
------------

The following table gives the output of each TLP, by its type and input. In
it, "the match" is the link found by section 6.1, "UR" means the tile ends the
request with an Unsupported Request completion, and "drop" means the tile
drops the TLP and counts it in DROP_COUNT of its input. A malformed TLP
(section 3.2) is dropped when it is P or CPL and ended with UR when it is NP,
before any other rule.

================================  =========================================  ==========================================
TLP                               From link i                                From the uplink
================================  =========================================  ==========================================
MRd                               match by address, UR when the match is     match by address, UR without a match
                                  i, uplink without a match
MWr                               match by address, drop when the match is   match by address, drop without a match
                                  i, uplink without a match
IORd, IOWr                        UR                                         UR
CfgRd0, CfgWr0                    UR                                         executed by the tile when Device equals
                                                                             {2'b00, tile_id}, else UR
CfgRd1, CfgWr1                    UR                                         match by target bus, UR without a match
Cpl, CplD                         match by target bus, drop when the match   match by target bus, drop without a match
                                  is i, uplink without a match
Msg, MsgD                         uplink                                     match by target bus when Type[2:0] is
                                                                             010, drop otherwise or without a match
Other NP                          UR                                         UR
Other P and CPL                   drop                                       drop
================================  =========================================  ==========================================

Other NP stands for MRdLk, the AtomicOps (FetchAdd, Swap, CAS) and every
other type and Fmt value that section 3.2 makes NP. Other P and CPL stands for
CplLk, CplDLk, 4 DW completions and 3 DW messages.

A TLP is forwarded with its header and payload unchanged. A configuration type
1 request is forwarded as it is, without conversion to type 0. A request
executed by the tile and a request ended with UR each produce one completion
(section 7). A posted TLP that the tile drops produces nothing.

6.3 Links that are down
-----------------------

Link K is down while link_en[K] is 0, from the core_clk edge at which a write
clears it. It is also down when its transmit session has ended, as when the
partner holds P low or has gone, and has not started again for 4,096 core_clk
cycles (5.12 us). The tile counts these cycles from the 4th core_clk edge
after R falls, or the 5th when R falls within the setup window of an edge,
so link K goes down at the 4,100th or 4,101st core_clk edge after R falls.
Link K is up again once link_en[K] is 1 and its transmit session runs. TLPs
granted to it are then sent from the 2nd core_clk edge after the write that
sets link_en[K], or from the 3rd core_clk edge after the transmit session has
started again in the core (section 5.1), whichever is later.

While link K is down, the tile ends every TLP that it holds for link K, in a
queue or in the ordering window, and every TLP that routing sends to link K
afterwards. Routing itself does not change (section 6.1), so with link_en[K]
set a TLP from another link that matches link K is ended, not sent to the
uplink. The outcome is given in the following table.

======================================  ================================  ==========================
TLP for link K                          Outcome                           Counted in
======================================  ================================  ==========================
Posted request                          dropped                           DROP_COUNT of its input
Completion, also one made by the tile   dropped                           DROP_COUNT of its input
Non-posted request                      ended with UR (section 7), the    UR_COUNT of its input
                                        completion leaving its own port
======================================  ================================  ==========================

The tile ends the first held TLP with a grant at the 2nd core_clk edge after
link K goes down. When a CfgWr0 clears link_en[K], that is the 3rd core_clk
edge after the tile samples the CfgWr0 on up_rx, because the write takes
effect at the 1st. Output K then ends up to one TLP in each core cycle, and
each ended TLP takes one cycle of its input. It needs neither credit nor
transmit FIFO space of link K and uses none, so link K's flow control is
unchanged when the link comes back. Ended TLPs are otherwise scheduled as
every other TLP, in the order of section 9. TLPs in the queues follow as they
reach the window.

Each input answers the non-posted requests that it holds for links that are
down one link at a time, in its own answer turn. The turn stays on link K
while the input holds a non-posted request for link K that the orders of
section 9 allow, and after each answer for link K it passes to the next down
link for which the input holds such a request, in the order link0, link1,
link2, link3 and round again. The oldest of these requests for link K is
waiting for its own port in every core cycle of the turn, as section 9 counts
it, so the bound of section 9 covers it. Before the turn comes to link K, a
request waits for at most three answers for each other down link of its
input. Its UR completion needs a CPL header credit of its own port, as every
completion made by the tile does, and reaches the egress register 5 core
cycles after its grant (section 10). When its own port is a link that is
down as well, the completion is dropped and counted in DROP_COUNT of the
same input. A counter counts an ended TLP at the core_clk edge after its
grant.

A TLP granted to link K before link K goes down follows the session rules of
section 5.1. The other links, the uplink and the registers keep working, and
a CfgWr0 that clears link_en[K] gets its completion.

7 Requests the Tile Ends
========================

Every non-posted request that the tile ends keeps its slot, is turned into its
completion, and leaves through the output of its own input port as a CPL
class TLP. A CfgWr0 executed by the tile gets a Cpl with status SC, a CfgRd0
executed by the tile gets a CplD with one DW of data, and every request ended
with UR gets a Cpl with status UR. The input's NP credit returns to the sender
once the completion has left.

The completion's header is 3 DW, with DW3 equal to 0 in the 128-bit header.
Its fields are given in the following table. Bits not listed are 0.

=====  ========  ==========================================================
DW     Bits      Value
=====  ========  ==========================================================
DW0    [31:29]   Fmt 010 for CplD, 000 for Cpl
DW0    [28:24]   Type 01010
DW0    [22:20]   TC of the request
DW0    [13:12]   Attr of the request
DW0    [9:0]     Length 1 for CplD, 0 for Cpl
DW1    [31:24]   Completer bus, the request's DW2[31:24] for a configuration
                 request (Type 00100 or 00101, whatever its Fmt) and 0 for
                 any other
DW1    [23:19]   Completer device {2'b00, tile_id}
DW1    [15:13]   Status 000 (SC) or 001 (UR)
DW1    [11:0]    Byte count 4
DW2    [31:16]   Requester ID, the request's DW1[31:16]
DW2    [15:8]    Tag, the request's DW1[15:8]
DW2    [6:0]     Lower address, {address[6:2], 2'b00} for a memory read (MRd
                 and MRdLk, Type 0000x without data) with the address from
                 DW2 of a 3 DW header or DW3 of a 4 DW header, and 0 for
                 every other request
=====  ========  ==========================================================

The data DW of a CplD holds the register value with register bit n in payload
bit n, which is bit n of up_tx_data on the uplink. Bytes whose first DW byte
enable is 0 read as 0. On a link the CplD is one half with the data in bits
[127:96], and a Cpl is one half with bits [127:96] zero.

8 Registers
===========

8.1 Access
----------

The registers are reached only by CfgRd0 and CfgWr0 from the uplink whose
Device field DW2[23:19] equals {2'b00, tile_id}. The Function field DW2[18:16]
and the bus field are ignored for the match. The register byte address is
{DW2[11:8], DW2[7:2], 2'b00}. A write takes the data DW from up_rx_data[31:0]
and writes register bits [8j+7:8j] where first DW byte enable j is set. A
read returns the register with disabled bytes as 0. A CfgWr0 whose Length is
malformed (section 3.2) is ended with UR and writes no register. Otherwise
Length and the last DW byte enables are ignored. An access to an unmapped
address reads 0, ignores the write, and completes with SC.

8.2 Map
-------

The registers are listed in the following table, with K from 0 to 3 for the
links and i from 0 to 4 for the inputs. Bits not listed read 0 and ignore
writes.

==============  ====================  ==============  =====  ============================================
Address         Name                  Access          Reset  Fields
==============  ====================  ==============  =====  ============================================
0x000           TILE_INFO             RO              \-     [2:0] tile_id, [15:8] window depth W,
                                                             [23:16] slots per input less one (127)
0x004           CONTROL               RW              0      [3:0] link_en, bit K enables routing to link K,
                                                             link K is down while it is 0 (section 6.3)
0x100 + 0x20K   LINKK_MEM_BASE_LO     RW              0      [31:20] base[31:20]
0x104 + 0x20K   LINKK_MEM_BASE_HI     RW              0      [31:0] base[63:32]
0x108 + 0x20K   LINKK_MEM_LIMIT_LO    RW              0      [31:20] limit[31:20]
0x10C + 0x20K   LINKK_MEM_LIMIT_HI    RW              0      [31:0] limit[63:32]
0x110 + 0x20K   LINKK_BUS_RANGE       RW              0      [7:0] secondary bus, [15:8] subordinate bus
0x200 + 4i      DROP_COUNT_i          RO, write       0      [15:0] P and CPL TLPs dropped at input i
                                      clears
0x220 + 4i      UR_COUNT_i            RO, write       0      [15:0] NP requests ended with UR at input i
                                      clears
==============  ====================  ==============  =====  ============================================

The link windows have 1 MB granularity, so base and limit are 44-bit values
in bits [63:20]. The counters saturate at 0xFFFF. Any CfgWr0 to a counter
clears it, whatever its byte enables and data. A TLP cut by a reset or by R
falling is not counted. The counters also count the TLPs ended for a link
that is down (section 6.3), so a counter can count two TLPs in one cycle. TILE_INFO reads W = 8, the depth chosen after the
first synthesis.

8.3 Effect of a write
---------------------

A register write takes effect for every TLP that is routed from the core cycle
after the write on. Configuration requests are executed one at a time and
only from the uplink, so a write and a read never meet in one cycle, and a read
that follows a write returns the written value. At the ports this gives the
following guarantees.

* Every uplink TLP behind the write on the uplink is routed with the new value.
* A TLP that enters any port after the write's completion has left the tile
  is routed with the new value.
* A TLP that enters a link port before that may be routed with either value.

9 Ordering and Arbitration
==========================

Between one input and one output the tile keeps the following order:

* posted TLPs stay in order
* completions stay in order, and the completions made by the tile stay in
  order among themselves
* neither a non-posted request nor a completion passes an older posted TLP

These orders hold whatever the number of TLPs that arrive at the input
between the two, also when one of them waits for credit while hundreds of
later TLPs of the input pass it to other outputs.

Every other order is free. A posted TLP may pass non-posted requests and
completions, a completion may pass non-posted requests, and non-posted
requests may pass one another. TLPs from different inputs, or to different
outputs, have no order between them. A completion made by the tile has no
order against TLPs from other inputs to the same output. The UR completion
of a request held for a link that is down (section 6.3) has no order against
the other completions made by the tile for its input.

The ordering window holds the W = 8 oldest TLPs of an input that it has
loaded, in age order. Non-posted requests take at most W - 4 = 4 of its
entries, so those that wait for credit never hold back posted TLPs or
completions of the same input. Completions made by the tile take at most 2
entries. An input keeps feeding free outputs as long as the TLPs that wait for
congested outputs leave a window entry free. A completion made by the tile
needs a window entry like any other TLP, so it can wait behind W TLPs of its
input that wait for other outputs, for example a configuration read from the
uplink during a link reset.

Each output is granted to one input at a time, and each input sends one TLP at
a time. The beats of a TLP leave its output in consecutive cycles, so TLPs
never interleave.

TLPs of one class from one input to one output leave in order. An input
waits for an output while the orders above allow the oldest of its TLPs of
some class for that output and the output holds that TLP's credits, whatever
else the input and the output are doing. An input is ready for an output in
a core cycle in which it waits for it, the output has finished its earlier
TLP and the input is sending no other TLP.
A TLP takes part once it is in the ordering window of its input, so while
the input buffer holds W or more older TLPs of that input, it first waits
for those to be granted.

A non-posted request held for a link that is down leaves through the
input's own port as its UR completion (section 6.3). For this rule it counts
as a TLP for the own port whose credit is one CPL header credit of that
port, in the cycles in which its link holds the answer turn of its input.
The turn stays on that link until the request is answered.

Each output holds the turn of one input, the first input that waits for it
at or after the input of the last turn, in the order link0, link1, link2,
link3, uplink and round again. When the output is granted to the input of
the turn, the turn passes to the next input after it that waits. An input
of the turn that stops waiting passes the turn on in the same way, and when
it waits again its turn comes after those of the inputs that follow it.
When the output is held for no input and is granted to another input while
the input of the turn waits, the output is held for the input of the turn
from the second core cycle after that grant. An input for which outputs are
held is granted no other output. A held output is granted to no other
input, except while its input still sends a TLP that it was granted before
the hold, up to the cycle of that TLP's last beat. In those cycles the held
output can be granted to inputs for which no output is held, so that it
does not idle behind that TLP. Once the input is granted one of its held
outputs, its other held outputs are granted to no other input until no
output is held for it. A hold ends in the cycle after its input is granted
the output, or when the input no longer waits.

An input that waits for an output in every core cycle is granted it before
the output has been granted 50 times to other inputs, whatever else the
input is doing and whatever the timing of credits. Each input ahead of it in
the turn order costs at most two grants before its hold acts and seven while
it finishes a TLP granted before the hold, and its own grant. This covers a
request held for a link that is down from the cycle in which its link takes
the answer turn of its input. When every waiting input is ready at each
grant and no other output is granted in those cycles, the inputs take exact
turns, and an input waits for at most one TLP of each other input. Among the classes of one input for
one output, the choice rotates.

10 Latency and Throughput
=========================

The scheduler closes its loop in two core cycles, and a grant reaches the
egress port register five core cycles later. The figures that are seen at
the ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Latency
   * - up_rx_cr beat sampled at edge e, the TLP waits only for that credit
     - First beat of that TLP driven on up_tx at edge e + 7, when no other
       TLP competes
   * - Grant to egress port register
     - 5 core cycles, the same for every TLP
   * - Back-to-back TLPs on up_tx from two or more inputs
     - The next TLP follows the last beat without a gap when it is waiting
       with credit

Each output moves one 256-bit beat per core cycle, 204.8 Gb/s. While two or
more inputs hold TLPs for the uplink with credit, up_tx_valid is high in every
cycle, which the workload measures as 1000 uplink beats per 1000 cycles. An
input delivers one beat per cycle, except that one cycle is lost when two
consecutive beats of that input lie in the same data macro. A link output is
limited by link_clk to one half per link cycle, and by the sop spacing rule.
While an input holds TLPs for link K with credit and sends to no other output,
and the transmit session of link K runs, linkK_tx_valid is high in every link
cycle except the cycle after a single-half TLP, which the sop spacing rule
leaves empty. The exception is the core cycle that the input loses when the
first beat of a TLP lies in the data macro of the last beat of the TLP before
it. With TLPs of 2 beats and 3 halves stored so, the link is then idle in up
to 3 of every 15 link cycles. No other latency is fixed.

11 Resets
=========

11.1 Core reset alone
---------------------

A core reset empties every input buffer and every queue, and returns the
registers and counters to their reset values. TLPs inside the core are lost
and no completion is made for them. At the ports:

* up_rx_ready, up_tx_valid and up_tx_cr_valid fall at the first core_clk edge
  after core_rst_n falls, which cuts a TLP on up_tx
* every R falls as section 5.1 gives, every link session ends, and a TLP on
  a link's transmit pins is finished with the halves that its header gives.
  While R is still high a link may start a TLP whose first two entries are
  in its transmit FIFO, and finishes it
* a TLP arriving on a link or on the uplink is discarded
* the link sides keep taking partner updates as section 5.1 gives
* after the reset, every port grants its initial credits and raises its ready
  as in section 5

11.2 Link reset alone
---------------------

A link reset clears the link side of all four links. The core keeps running,
the registers keep their values, and the uplink is not affected. At the ports:

* every linkK_tx_valid, linkK_tx_fc_valid and R falls at the first link_clk
  edge after link_rst_n falls, which cuts a TLP on a link's transmit pins
* a TLP partly received on a link is discarded without a count
* complete TLPs already in an input buffer stay and are forwarded once their
  outputs have credit, unless the reset keeps a link's session from starting
  for long enough to take the link down (section 6.3)
* TLPs scheduled for a link and not yet started on its pins are discarded
* after the reset each link restarts its session as in section 5.1

11.3 Core and link reset together
---------------------------------

Core and link reset together act as both of the above. No TLP survives, every
TLP on any pin is cut, and every port restarts.

11.4 Partner ready falling
--------------------------

P falling on link K acts as a restart of link K alone. R falls as section 5.1
gives, the tile's receive and transmit sessions of link K restart, TLPs
scheduled for link K are flushed, and complete TLPs received from link K stay
in the tile. The other ports are not affected. When the transmit session does
not start again within 4,096 core_clk cycles, link K goes down (section 6.3).

11.5 Reset timing at the ports
------------------------------

Each reset asserts asynchronously. The logic behind it stops at the first
rising edge of its clock after the reset pin falls, and a transfer sampled at
that edge is not taken. The reset leaves through a two-flop synchronizer, so a
port input is taken from the third rising edge of its clock at which the reset
pin is high, or the fourth when the pin rises within the setup window of an
edge. In scan mode the synchronizers are bypassed. For the same reason the
first up_tx_cr beat after a core reset is driven at the fourth core_clk edge
at which core_rst_n is high or later, and in scan mode at the second or
later.

No port takes a transfer while the logic behind it is in reset. The first
transfers that the tile takes after a reset are linkK_rx_fc updates, subject
to section 5.1. It counts up_rx_cr beats from the edge at which up_rx_ready
rises (section 4.2), and takes TLPs from the first cycle in which the port's
ready is high.

Each reset has a minimum length that covers the synchronizers, the clock
crossing handshakes and the pipeline that it clears, from any start state.
The minimum lengths are listed in the following table. They hold for each
reset alone and for core_rst_n and link_rst_n together, each pin then held
low for its own minimum. Their derivation is given in the tl_tile
Specification, section 9.5. A shorter reset leaves the tile's state
unspecified.

===============  ====================================
Input            Minimum time low
===============  ====================================
core_rst_n       8 core_clk cycles (10 ns)
link_rst_n       10 link_clk cycles (10 ns)
linkK_tx_ready   1 link_clk cycle
===============  ====================================

12 Meeting Requests
===================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more inputs have a TLP for one output in the same cycle
     - One is granted, by rotating priority. The order between the inputs is
       free, and the TLPs never interleave.
   * - One input has TLPs for several free outputs
     - The input sends one TLP at a time. Which output goes first is free
       within the order of section 9.
   * - A credit arrives and a grant of the same class and output happens on
       one edge
     - Both take effect. The grant is checked against the credit before the
       new one, and the new credit can be spent from two edges after it was
       registered.
   * - Partner updates of one class arrive in consecutive link cycles
     - The newest replaces a waiting one. The tile may skip intermediate
       limits and never returns to a limit older than one it has used.
   * - A register write and a register read
     - They cannot meet. Configuration requests run one at a time from the
       uplink, in their arrival order.
   * - A register write and a TLP routed by that register
     - Section 8.3.
   * - A counter event and a clearing write in the same cycle
     - The order is free. The counter reads 0 or 1 afterwards.
   * - A counter event and a read of that counter
     - The read returns the count before or after the event.
   * - A counter at 0xFFFF and a new event
     - The counter stays at 0xFFFF.
   * - A TLP from the uplink and a TLP from a link to the same link output
     - Rotating priority between the two inputs, order free.
   * - A completion made by the tile and forwarded completions for the same
       output
     - Order free between inputs. The completions made for one input stay in
       order.
   * - R rises while the partner has TLPs waiting
     - The tile takes a half from the first cycle with R high.
   * - P rises while the tile has TLPs for link K
     - They are sent once R is high and the transmit session has started
       (section 5.1), within the partner's limits of the new session.
   * - A partner update and R or P falling
     - An update sampled in the 5 or 6 link cycles of section 5.1 is dropped, and
       any other update is kept. The partner repeats its limits.
   * - up_rx_ready rises while the fabric has TLPs waiting
     - The tile takes a beat from the first cycle with up_rx_ready high.
   * - An up_rx_cr beat while up_rx_ready is low
     - The beat is not counted (section 4.2).
   * - A core reset while a TLP crosses from a link into the core
     - The TLP is lost.
   * - A core reset while a TLP is on a link's transmit pins
     - The TLP is finished with the halves that its header gives. The
       partner discards it when R fell before its last half.
   * - A link reset while a TLP is on a link's receive or transmit pins
     - A partial TLP received is discarded. A TLP on the transmit pins is cut
       at the next edge together with R, and the partner discards it.
   * - A link reset while a TLP crosses from the core into a link
     - The TLP is discarded, and no fragment of it is sent after the reset.
   * - A core reset while a TLP is on the uplink
     - Received beats are discarded. A TLP on up_tx is cut at the first edge
       together with up_rx_ready, and the fabric discards it.
   * - P falls while a TLP is on a link's transmit pins
     - The TLP is cut. From the edge at which P is sampled low,
       linkK_tx_valid is low for the rest of it (section 5.1). The first half
       that the tile sends after R rises again is a sop half of the new
       session.
   * - link_en[K] is cleared while TLPs for link K are held in the tile
     - They are ended as section 6.3 gives, and the CfgWr0 gets its
       completion.
   * - Link K goes down while a TLP granted to it is on its way to the
       transmit FIFO
     - The TLP follows the session rules of section 5.1. Only TLPs granted
       from the 2nd edge after link K goes down are ended.
   * - Link K comes back up while TLPs for it are being ended
     - A TLP granted before the edge at which link K is up again is ended,
       and every later one is sent within link K's credits.
   * - The parser and a down link each end a TLP of one input in the same
       cycle
     - Both are counted.
   * - A slot is freed on an input in the same cycle as a TLP arrives there
     - Both take effect. At most one new credit is granted per cycle and
       input.
