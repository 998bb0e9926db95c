=====================
tl_tile Design Review
=====================

1 Findings
==========

The plan was reviewed twice before design work, each time from the
requirements and the plan alone, by working concrete cases through it. The
first review gave R1 to R14 and the second, on the corrected plan, gave cases
C1 to C6. Every finding was fixed in the plan, except R13, which showed no
fault of the plan as written. One more finding, L1, came from the link unit
bench after the RTL was written, and three, M1 to M3, from the protocol
models. Their fixes changed the tl_tile Interface Specification and the tl_tile
Specification. Where the RTL as built makes a fix differently from the plan
as reviewed, the fix column gives the design as built. The changes to the
architecture had a review of their own, given in section 2.

The checks named below are the testbench runs (+test=workload,
uplink_to_link, mixed, config, credits, reuse, reset_core, reset_link and
partner_reset), the scheduler unit bench, the ingress unit bench, the link
unit bench and the clock and reset unit bench, the two protocol models (the
message model, and the pipeline model of the scheduler pipeline cycle by
cycle) and the implementation flow.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With W = 16, sixteen MRd from link0 wait for NP credit at the uplink.
       An MWr and a CplD behind them never enter the window, and the input
       deadlocks when the host waits for that write or completion before it
       returns NP credit.
     - high
     - The window loads the oldest queue head, but NP entries take at most
       W - 4 entries, 4 at the depth W = 8 set after the first synthesis.
       Age is load order.
     - The message model. The scheduler unit bench. +test=credits with NP
       credit withheld while P and CPL must pass.
   * - R2
     - A CfgWr0 to the tile gets no completion, an unroutable MRd or a type 0
       request for another device is dropped silently, and a configuration
       request from a link is forwarded. Each requester times out.
     - high
     - The parser turns every NP request that the tile ends into its
       completion in the request's own slot (SC, CplD with the register, or
       UR), sent back through the crossbar diagonal. Posted TLPs are dropped
       and counted.
     - The ingress unit bench. +test=config, with each kind of ended request
       checked for its completion.
   * - R3
     - A half-wide TX FIFO written with two or three halves a core cycle moves
       its Gray pointer by more than one, and the link side can read a half
       before it is written. The RX read pointer has the same fault.
     - high
     - Link FIFOs hold 256-bit entries, a TLP starts a new entry, and each
       pointer moves at most one entry per edge. TX 20 and RX 8 entries.
     - RTL assertion in every run that a published pointer changes by one
       bit at most. The link unit bench. +test=mixed at several clock phases.
       Crossing check of the flow.
   * - R4
     - A header-only MRd granted at g is still named by the candidates
       registered at g and g+1, is granted twice, and the window clears the
       wrong entry.
     - high
     - S1 leaves out the entry granted on the last edge, and the window
       clears an entry one edge after its grant. In the group granted on the
       last edge, S2 takes the second rank, so an entry granted two edges
       back is no longer a candidate. An input is busy at least one cycle a
       TLP.
     - The pipeline model. The scheduler unit bench. +test=mixed with
       back-to-back header-only requests, the scoreboard rejecting
       duplicates.
   * - R5
     - The kit's model of the data macro ORs each write into the old contents
       and starts unknown, so a reused slot returns the OR of old and new data.
     - high
     - The project models both macros itself, with a plain write, the kit's
       read timing and an unknown output when not enabled.
     - The ingress unit bench. +test=reuse with all-ones then all-zeros
       payloads, on the RTL and both netlists.
   * - R6
     - A core reset alone restarts the slot counts at zero while a link
       partner keeps its cumulative counts, the scheduler's consumed counts
       meet old limits, uplink credit increments are lost, and a TLP on a
       running link is cut.
     - high
     - A rising ready restarts flow control in both directions, and a core
       reset drops every ready. link_tx starts a TLP only while its own ready
       is high (L1), once its first two entries are in the FIFO, and
       finishes it with the halves its header gives before the FIFO is
       flushed; a half left unwritten by the reset follows the fall of its
       ready, so the partner discards that TLP. The fabric discards a partial TLP when
       ready falls, and uplink credits are counted only while up_rx_ready is
       high.
     - +test=reset_core in mid-traffic, link monitors checking whole TLPs and
       credits after the restart. The link unit bench.
   * - R7
     - The macros' 50 ps input hold applies at FF, where a register beside
       the pin has 45 to 55 ps clock-to-output. With balanced clocks about
       3,460 macro input pins need buffers, which with scan hold reaches the
       10% budget.
     - high
     - As built, the macro clock pins are sinks of the register tree,
       balanced with the registers, and hold repair pads macro inputs with HB
       delay cells. Driving them one level early overloaded tree nets (25 fF
       a pin) or needed wires of up to 300 um, since most registers are
       gated (tl_tile Specification, section 11). Skew is held to 30 ps and
       the hold budget is split by cause.
     - Flow run, hold report after clock tree and route, macro-pin cause at FF
       within 300 um2, skew and insertion over all sinks.
   * - R8
     - An 80 um south band holds about 24,500 FIFO flip-flops and their
       multiplexers at about 74% density before the tree and repair.
     - high
     - South band 120 um tall at a placement density of 60%. The outline is
       computed from the synthesized netlist.
     - Flow run, placement density and global-route overflow of the south
       band.
   * - R9
     - A link reset during a TLP's write into the TX FIFO releases the core
       half mid-TLP, and the later halves form a fragment sent first when the
       link returns.
     - medium
     - Grants to the links stop from the synchronized reset, and the core
       half discards writes until the next sop. It is released only after a
       drain of 16 core cycles that link_tx counts itself, so the minimum link
       reset need not cover the pipeline.
     - +test=reset_link in each cycle of an egress transfer, link monitors
       checking TLP integrity. The link unit bench.
   * - R10
     - A partner update in every link cycle changes a toggle-qualified value
       while the core loads it, and 0x7F to 0x80 can be captured as 0xFF.
     - medium
     - Limits cross by request and acknowledge, and the newest limit of a
       class replaces a waiting one.
     - +test=credits with an update in every link cycle, the scoreboard
       checking the partner's limits. The link unit bench. Crossing check of
       the flow.
   * - R11
     - One read cycle in two reading one line of one TLP gives 0.5 beat a
       cycle for single-beat TLPs. Completions from the uplink for two links
       drain at 102 Gb/s.
     - medium
     - Each macro has its own read address, and its output reaches the
       crossbar directly or through a hold register, so an input delivers one
       beat a cycle except for two consecutive beats in one macro.
     - +test=uplink_to_link with single-beat completions, printing the rate.
   * - R12
     - The S2 path at SS (debit, subtract, 12-bit compare, masks, 6x6
       wavefront and window removal) takes about 1,590 ps against 1,210 ps.
     - medium
     - Registered credit flags, computed from the last edge's grant with a
       fixed debit for a grant of the same edge, window removal one edge
       after the grant, and a 5x5 arbiter.
     - Flow run, placed timing at SS with the worst S1 and S2 paths.
   * - R13
     - Taken as flow control, a registered ready lets an 8-half RX FIFO accept
       0.90 of link cycles against 0.95 offered.
     - medium
     - No fault. Ready is not flow control and the core side never stalls.
       The FIFO holds 8 entries of two halves with at most five in flight.
     - RTL assertion in every run that the RX FIFO never overflows, at the
       worst clock phases in +test=workload and +test=mixed. The link unit
       bench.
   * - R14
     - The 440 ps and 550 ps inside the tile left out the setup uncertainty.
     - low
     - Corrected to 400 ps on the uplink and 520 ps on the links.
     - Flow run, constraint check and port-path slack.
   * - C1
     - After a link restart with TLPs of the old session still in the buffer,
       initial credits counted from zero promise slots that are occupied, and
       the partner overruns the header store.
     - high
     - After a restart only free slots are granted, and occupied slots are
       granted again as they free.
     - The message model. The ingress unit bench. +test=reset_link with a
       full input buffer.
   * - C2
     - A TLP with a 3 DW header and 32 DW of payload takes four beats but five
       TX FIFO entries. With the link output busy for the beats only, the next
       TLP reaches link_tx while it writes the last entry.
     - high
     - A link output stays busy for the TLP's FIFO entries.
     - The pipeline model. The scheduler unit bench. +test=mixed with
       back-to-back maximum TLPs to one link.
   * - C3
     - With one candidate for each output and class, the two-edge mask hides
       the next entry, and header-only TLPs from one input reach one output at
       one in three cycles.
     - medium
     - S1 marks the two oldest entries of each output and class by a rank
       bit, and S2 takes the second rank in the group granted on the last
       edge (R4). One input then sends one single-beat TLP a cycle to one
       output.
     - The pipeline model. The scheduler unit bench. +test=uplink_to_link
       rate.
   * - C4
     - Completions made by the tile share the completion queue and window
       entries. When their own output has no CPL credit they fill the window
       and hold back the input's posted requests and completions.
     - high
     - Tile completions have their own queue and take at most 2 window
       entries.
     - The message model. The scheduler unit bench. +test=config with a
       burst of ended requests while the own output's CPL credit is
       withheld.
   * - C5
     - Resetting one side of an asynchronous FIFO while the other runs makes
       the running side see a pointer jump, so it reads stale entries or
       loses written ones.
     - high
     - Each FIFO is flushed by request and acknowledge. The core side
       requests, the link side stops and acknowledges, and the pointers and
       handshake flops clear after the acknowledge. The flush flops take
       their own domain's reset as a trigger of the handshake and are forced
       directly only when both resets are asserted. The minimum reset lengths
       cover the handshake from any start state.
     - +test=reset_core and +test=reset_link, with resets in each cycle of a
       transfer between the clocks. The link unit bench.
   * - C6
     - The partner drops its ready while TLPs for it wait in the TX FIFO. When
       it returns they are sent against its new limits with the old consumed
       counts, or as a fragment.
     - high
     - When the partner's ready falls, the tile's ready falls one link cycle
       later and the session ends. Grants to that link stop, its egress path
       and TX FIFO are flushed, counting restarts from zero, and partner
       updates are dropped for 6 link cycles.
     - +test=partner_reset in mid-traffic. The link unit bench.
   * - L1
     - The tile may transmit while its own ready is low. A partner reset drops
       the tile's ready, the partner's ready rises, and the tile transmits
       while its ready is still low. A core reset then zeroes the consumed
       counts while the tile's ready is already low, so the partner never
       restarts its limits and the tile overruns it.
     - high
     - The tile transmits only while its own ready is high, so every transmit
       session ends with that ready falling, on which the partner restarts
       its limits.
     - The link unit bench, test partner_core. +test=partner_reset.
   * - M1
     - After a link restart, an input holds 64 MRd that wait for NP credit at
       the uplink. Ready waits until every class holds 32 credits, which the
       occupied slots never allow, so the write that the host waits for is
       never sent.
     - high
     - Ready rises once the credit rule can grant nothing more in any class,
       with the limits then advertised. A class may start with fewer credits
       and receives the rest as its slots free.
     - The message model, run fail_ready_full. +test=reset_link with held
       requests.
   * - M2
     - The oldest posted write of a group lacks data credits and a younger
       one fits. If S2 takes the oldest rank that passes every mask, the
       younger write passes the older.
     - high
     - Only the head rank of a group may be granted, and the credit, space
       and macro checks apply to it alone.
     - The pipeline model, run fail_rank_skip. The scheduler unit bench.
   * - M3
     - A TLP cut by a restart keeps its slot, or is queued with the payload
       of an older TLP in that slot.
     - medium
     - The parser drops a cut TLP, frees its slot at the restart and never
       queues it, and the drop is not counted.
     - The message model, runs fail_cut_tlp_kept and fail_cut_tlp_queued.
       The ingress unit bench, +test=partner_reset.

2 Review of the Architecture Changes
====================================

The parts changed since the plan's review were reviewed from the
requirements, the tl_tile Specification and the tl_tile Interface
Specification alone, by reading: the scheduler's two ranks with the window's
exclusion of the last grant, link transmit sessions, ready after a restart,
tile completions in their own class, and the window's arrival order. The
review found the two-rank scheme, the TX FIFO space rule and the
tile-completion class sound in the cases it worked, which were back-to-back
single-beat grants in one group, alternating groups, a busy multi-beat input,
and P and CPL mixes to one output. Its findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - linkK_tx_ready is low for one link cycle, the stated minimum, while a
       9-half MWr is on the transmit pins. The half driven after the edge
       that samples it low was picked before the fall, the cut takes effect
       one edge later, and the partner, whose ready is high again, takes a
       half without sop. The specification also said that such a TLP is
       finished.
     - high
     - The register of linkK_tx_valid takes linkK_tx_ready from its pin
       through one gate, so the half driven from the edge that samples it
       low is not valid and the cut TLP is never finished. No new rule binds
       the partner, and the minimum low stays one link cycle. At synthesis
       the gate adds 35 ps to a path with 451 ps of slack.
     - +test=tx_ready_pulse, ready low for 1 and 2 link cycles at each half
       of a TLP, and +test=partner_reset, whose one-cycle lows also fail on
       the RTL before the fix once the partner takes a half only with its
       ready high. The link unit bench, test tx_ready_pulse, whose partner now
       takes a half only at an edge that ends a cycle with its ready high.
       The RTL before the fix fails it, and test partner, at every clock
       phase.
   * - A2
     - Arrival numbers of the queue heads are compared modulo 256. A TLP
       held back by its window cap, a tile completion or a non-posted
       request, then compares as younger once 128 or more later TLPs have
       arrived. The window loads younger heads first, two heads 128 apart
       are both loaded in one cycle, and three heads can compare in a
       circle so that the input stops loading. The scheduler unit bench
       failed at seed 11 (W = 8, a tile completion of input 0 held while 145
       later TLPs arrived) and seed 14 (W = 16, input 3, 159 later TLPs).
     - high
     - A queued posted request or completion never reaches age 128, since
       no later TLP is loaded before it and at most 127 TLPs are queued.
       class_queue keeps the classes of the last 127 arrivals and counts
       the queued NP and TCPL TLPs of age 128 or more. Such a head carries
       the arrival counter less 128, which is older than every other head,
       and two such heads go NP first (tl_tile Specification, section
       6.3). Entry ages stay the load order.
     - +test=arrival_wrap, which fails on the RTL before the fix. The
       scheduler unit bench at seeds 11 and 14, now with class_queue in the
       loop, and its test arrival_age, which fails on the RTL before the
       fix at every seed. The message model, run fail_arrival_mod.
   * - A3
     - Link2's partner holds its ready low. Eight MWr for link2 fill the
       uplink's window and are never granted, so every uplink TLP to the
       other links and every tile completion stops. A CfgWr0 that clears
       link_en[2] gets no completion, and the held entries stay.
     - high
     - A link is down while link_en is clear, or once its transmit session
       has not run for 4,096 core cycles. sched then grants the TLPs held for
       it without its credit or FIFO space, as one header read that the
       crossbar does not pass, and counts a drop. A non-posted request goes
       to its own input port on the diagonal, and buf_ctrl turns its header
       into the UR completion. The first such grant comes 2 edges after the
       link goes down (tl_tile Specification, section 5.5).
     - +test=link_down, with the partner of each link gone in turn and
       with link_en cleared,
       which fails on the RTL before the fix. The down-link unit bench, with
       two links down at once, which fails on a scheduler without the hold
       flag or without the crossbar mask.
   * - A4
     - Found after the review. The requirement is full scan, but the four
       flip-flops of the two reset synchronizers clear asynchronously, have
       no scan twin in the kit and were left off the chains. The extended
       scan shift bench fails on the layout of the RTL before the fix, with
       all four on no chain, and so does the floorplan check of its placed
       design.
     - medium
     - The layout flow puts a multiplexer ahead of each one's D, whose
       scan input the stitcher joins to a chain; each passes its state on
       from QN as the scan twins do. clk_rst holds their clears off while
       scan_mode is 1, so that a reset pin cannot disturb a shift. Each
       first stage is followed on its chain by its second, and no chain ends
       on a first stage.
     - make scan-shift, with the reset pins toggled during shift; make
       ci-floorplan; make equiv-place; the crossings check. The clock and
       reset unit bench fails with either clear hold tied low.
   * - A5
     - Found after the review, by a probe at the ports. With link0 down,
       the requests held for it were never answered. The turn of the down
       links was compared as turn + 1 == K in 32 bits, so after link3 it
       read 4 and link0's turn never came; once four reads for link0 filled
       the window's non-posted share, every non-posted request of that
       input stopped.
     - high
     - The next turn is formed in two bits, so that it wraps from link3 to
       link0.
     - +test=link_down, which now takes every link down in turn and fails
       on the RTL before the fix with 8 reads for link0 unanswered.
   * - A6
     - Found after the review, by the rtl check on the routed netlist of
       release 1.0. Four compare points, r2_tile in the parsers of inputs 0
       to 3, rested on random cycles where the uplink parser's was proved.
       Only the uplink parser ends requests to the tile, so there r2_tile
       could only load 0. It has no reset, and synthesis kept it as a
       constant register.
     - low
     - The parser reads the flag through UPLINK, so synthesis leaves out
       r1_tile and r2_tile in the link parsers. The function is unchanged.
     - The rtl check of the release 1.1 sign-off run; the testbench.

3 Review of the Scheduler, TX FIFO and Credit Changes
=====================================================

The changes of the latest round were reviewed from the requirements, the
tl_tile Specification and the tl_tile Interface Specification, by reading:
the per-output turns of the scheduler and their bound, the group recorded
for an answered request, the 20-entry TX FIFO and its pointer code, the
uplink data-only credit beats, and the forced clear of a FIFO pointer. The
review found the bound's argument, the recorded group, the pointer code,
the credit arithmetic and the forced clear sound in the cases it worked
(two, three and five inputs on one output, two outputs contending for two
inputs, multi-beat TLPs, a Length-0 MWr, a CplD with Length 0 taking the
last slot, a core reset among the data-only beats, and both reset orders).
Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - Link2 is down. Links 0, 1 and 3 keep the uplink busy with 4-beat
       writes, so output 4 is granted every fourth edge. An uplink MRd for
       link2 is answered only in the cycles of link2's down-link turn, which
       steps every cycle, and only when its own port is ready in that same
       cycle. In three of the four phases the two never meet, the UR is
       never sent while the writes last, and four such reads fill the
       input's non-posted share of the window. With 2-beat writes no phase
       meets, since the pointer of output 4 reaches the uplink only in a
       cycle in which it does not request.
     - high
     - Mended. Each input keeps its own answer turn among the down links,
       held on link K while the input has a non-posted head for K, so that
       the answered request waits for its own port in every cycle, and an
       output granted past the input of its turn is held for it, so that
       the grant bound of the tl_tile Interface Specification, section
       9, covers the request.
     - +test=link_down, in the bench list, after the other down-link
       cases. Link2's partner holds its ready low with link_en[2] set,
       links 0, 1 and 3 saturate the uplink with 4-beat and then 2-beat
       writes, restarted in each phase of core_clk modulo 4, with the
       fabric's usual credit and with 128 header and 1024 data credits in
       each class, and bursts of four MRds for link2 follow from the
       uplink. Each UR completion is checked on up_tx within the bound of
       the tl_tile Interface Specification, section 9, and link2's pins are
       checked idle. +test=down_answer runs the same sequence alone.
   * - B2
     - The four added TX FIFO entries of each link and the other changes of
       the round raise the starting utilization of the frozen core from
       52.4% to 54.1%, 2.1 points above 52%, where the floorplan check allows
       1.5.
     - high
     - The outline stays frozen. The miss is listed in signoff/pending with
       its figure, and the floorplan check holds the starting utilization at
       that figure (Specification, section 6.7).
     - make ci-floorplan, which fails on a netlist grown 5% beyond it.
   * - B3
     - The Specification's section 6.2 still derived 16 entries from a 14 ns
       loop that counted the grant to the first FIFO write, not to the fifth
       of a largest TLP that the link side waits for, and R3 still gave 16.
     - medium
     - Section 6.2 derives the 20 entries from the loop of at most 23 ns and
       gives the 40-state pointer code. R3 gives 20.
     - +test=uplink_to_link, which counts idle link cycles with largest and
       with random TLPs; the one-bit pointer assertion.
   * - B4
     - An input alternates a kept 2-beat MWr for link K with a write that
       the parser drops. Each kept TLP then starts in the macro of the last
       one's last beat and waits one core cycle, so linkK_tx_valid is low in
       3 of every 15 link cycles, which the Interface Specification's
       section 10 did not allow.
     - medium
     - Section 10 states the cycle lost at a data macro conflict and its
       cost with 2-beat, 3-half TLPs.
     - None yet.
   * - B5
     - After reset every output's turn is link0. Link1 holds two tile
       completions for its own port and link2 a CplD for link1. S2 grants
       link1 its own port out of turn, the turn passes to link1 again, and
       link2 waits for two TLPs of link1 with no other output granted.
     - low
     - Each output claims in every cycle with a request, for the first
       requester at or after its pointer, so a grant with one output granted
       is never out of turn. The bound of the tl_tile Interface
       Specification, section 9, holds.
     - +test=credits (turns under paced P credit with two to four inputs);
       the fairness proof at W = 8.
   * - B6
     - An input holds a CfgWr1 for link0 without its NP data credit and an
       MRd for link0 behind it. The Interface Specification called the
       input ready for link0 by the MRd's credits, but only the head of a
       group is requested.
     - low
     - Section 9 counts a ready input by the oldest TLP of each class, and
       TLPs of one class from one input to one output leave in order.
     - The ordering checks of +test=mixed and +test=credits.
   * - B7
     - The Specification's sections 9.4 and 9.5 still gave about 15 link
       cycles for the transmit session start, which its own path of at
       least 27 ns cannot reach.
     - low
     - Both give the 26 to 33 link cycles measured in simulation, and 9.4
       gives the path that sets it.
     - +test=partner_reset, which prints the range.
   * - B8
     - R12 rests on S2 closing within the period. The claim choice lengthens
       S2, and the Specification's figure for it predates the change.
     - low
     - The worst S2 path of the layout of this round is in its run record
       (runs/, six repairs).
     - The slack check of the sign-off command; the layout report.
   * - B9
     - An older copy of the Interface Specification stood in doc/ beside it.
     - low
     - Removed.
     - \-
