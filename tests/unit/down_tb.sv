// ----------------------------------------------------------------------------
// down_tb.sv    Unit testbench of the scheduler with links down
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module down_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    localparam int W      = 8;
    localparam int HALF   = 625;
    localparam int INPUTS = 2;          // the bench feeds link0 and the uplink

    int    seed;
    int    errors;
    int    unsigned rng_state;

    function automatic int unsigned rnd();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic int rnd_range(int low, int high);
        return low + int'(rnd() % unsigned'(high - low + 1));
    endfunction

    task automatic fail(string text);
        $display("ERROR %0t ps: %s", $time, text);
        errors = errors + 1;
    endtask

    // ========================================================================
    // Clock, reset and the units under test
    // ========================================================================

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #(HALF) clk = ~clk;

    // Input i of the bench is tile input port[i]
    int port [INPUTS] = '{0, 4};

    logic [4:0]    enq_valid;
    logic [9:0]    enq_queue;
    logic [34:0]   enq_slot;
    logic [54:0]   enq_info;

    wire  [5*W-1:0]  cand_valid;
    wire  [5*W-1:0]  cand_rank;
    wire  [25*W-1:0] ent_out;
    wire  [20*W-1:0] ent_class;
    wire  [20*W-1:0] ent_dcred;
    wire  [15*W-1:0] ent_entries;
    wire  [15*W-1:0] ent_dbeats;
    wire  [5*W-1:0]  ent_first;
    wire  [35*W-1:0] ent_slot;
    wire  [5*W-1:0]  gnt_entry;

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : g_input
            wire [3:0]   head_valid;
            wire [115:0] head_info;
            wire [3:0]   head_pop;

            class_queue u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (1'b0),
                .enq_valid  (enq_valid[g]),
                .enq_queue  (enq_queue[2*g +: 2]),
                .enq_slot   (enq_slot[7*g +: 7]),
                .enq_info   (enq_info[11*g +: 11]),
                .head_valid (head_valid),
                .head_info  (head_info),
                .head_pop   (head_pop)
            );

            order_window #(
                .W     (W),
                .INPUT (g)
            ) u_window (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (1'b0),
                .head_valid  (head_valid),
                .head_info   (head_info),
                .head_pop    (head_pop),
                .gnt_entry   (gnt_entry[W*g +: W]),
                .cand_valid  (cand_valid[W*g +: W]),
                .cand_rank   (cand_rank[W*g +: W]),
                .ent_out     (ent_out[5*W*g +: 5*W]),
                .ent_class   (ent_class[4*W*g +: 4*W]),
                .ent_dcred   (ent_dcred[4*W*g +: 4*W]),
                .ent_entries (ent_entries[3*W*g +: 3*W]),
                .ent_dbeats  (ent_dbeats[3*W*g +: 3*W]),
                .ent_first   (ent_first[W*g +: W]),
                .ent_slot    (ent_slot[7*W*g +: 7*W])
            );
        end
    endgenerate

    logic [3:0]   tx_ok      = 4'hf;
    logic [3:0]   tx_restart = 4'h0;
    logic [7:0]   txf_freed  = 8'h0;
    logic [3:0]   link_en    = 4'hf;
    logic         cr_valid   = 1'b0;
    logic [1:0]   cr_class   = 2'd0;
    logic [95:0]  fc_hdr_limit;
    logic [143:0] fc_data_limit;

    wire  [4:0]   gnt_valid;
    wire  [34:0]  gnt_slot;
    wire  [14:0]  gnt_dbeats;
    wire  [4:0]   gnt_first;
    wire  [4:0]   gnt_ur;
    wire  [24:0]  xbar_sel;
    wire  [4:0]   end_drop;
    wire  [4:0]   end_ur;

    sched #(
        .W (W)
    ) u_sched (
        .clk            (clk),
        .rst_n          (rst_n),
        .cand_valid     (cand_valid),
        .cand_rank      (cand_rank),
        .ent_out        (ent_out),
        .ent_class      (ent_class),
        .ent_dcred      (ent_dcred),
        .ent_entries    (ent_entries),
        .ent_dbeats     (ent_dbeats),
        .ent_first      (ent_first),
        .ent_slot       (ent_slot),
        .gnt_entry      (gnt_entry),
        .fc_hdr_limit   (fc_hdr_limit),
        .fc_data_limit  (fc_data_limit),
        .tx_ok          (tx_ok),
        .tx_restart     (tx_restart),
        .txf_freed      (txf_freed),
        .link_en        (link_en),
        .up_rx_cr_valid (cr_valid),
        .up_rx_cr_class (cr_class),
        .up_rx_cr_data  (4'd8),
        .up_ready       (rst_n),
        .gnt_valid      (gnt_valid),
        .gnt_slot       (gnt_slot),
        .gnt_dbeats     (gnt_dbeats),
        .gnt_first      (gnt_first),
        .gnt_ur         (gnt_ur),
        .xbar_sel       (xbar_sel),
        .end_drop       (end_drop),
        .end_ur         (end_ur)
    );

    // Link partners with ample credit: each limit stays well ahead of what
    // the scheduler has consumed
    always @(*) begin
        for (int k = 0; k < 12; k++) begin
            fc_hdr_limit[8*k +: 8]    = u_sched.hdr_used[8*k +: 8] + 8'd100;
            fc_data_limit[12*k +: 12] = u_sched.data_used[12*k +: 12] + 12'd1000;
        end
    end

    // ========================================================================
    // TLPs by slot
    // ========================================================================

    typedef struct {
        bit     busy;
        longint free_at;        // a slot is taken again only after the tile's own delay
        int     cls;            // 0 P, 1 NP, 2 CPL, 3 TCPL
        int     out;
        int     number;         // enqueue order of its input
        longint granted_at;
    } slot_t;

    slot_t  slots [INPUTS][128];
    int     enq_count [INPUTS];
    int     open_count;
    int     ended_count;
    int     answered_count;
    int     answers [INPUTS][4];        // answered reads by down link
    int     last_slot [INPUTS];
    int     sent_count;
    int     hold_seen;
    int     freed_due [4];

    // Newest P number granted per input and output, for the posted order
    int     last_posted [INPUTS][5];

    longint cycle;
    longint session_end [4];

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic int bench_index(int tile_input);
        return (tile_input == 4) ? 1 : 0;
    endfunction

    // ------------------------------------------------------------------------
    // Checks of every grant
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_n) begin
            for (int b = 0; b < INPUTS; b++) begin
                int     i;
                int     s;
                int     o_seen;
                int     count;
                i = port[b];
                if (!gnt_valid[i]) begin
                    if (end_drop[i] || end_ur[i]) fail($sformatf("input %0d: end event without a grant", i));
                    continue;
                end
                s = int'(gnt_slot[7*i +: 7]);
                if (!slots[b][s].busy) begin
                    fail($sformatf("input %0d: slot %0d granted but not held", i, s));
                    continue;
                end
                o_seen = -1;
                count  = 0;
                for (int o = 0; o < 5; o++) begin
                    if (xbar_sel[5*o + i]) begin
                        o_seen = o;
                        count  = count + 1;
                    end
                end
                if (count > 1) fail($sformatf("input %0d: routed to two outputs", i));
                if (slots[b][s].cls == 1 && slots[b][s].out < 4 && u_sched.down_last[slots[b][s].out]) begin
                    // Non-posted request for a down link: answered on the diagonal
                    if (!gnt_ur[i] || !end_ur[i]) fail($sformatf("input %0d: NP for down link %0d not answered", i, slots[b][s].out));
                    if (o_seen != i && !(i < 4 && u_sched.down_last[i])) fail($sformatf("input %0d: answer not routed to its own port", i));
                    if (gnt_dbeats[3*i +: 3] != 3'd0) fail($sformatf("input %0d: answer with data beats", i));
                    if (o_seen >= 0 && o_seen < 4) freed_due[o_seen] += 1;
                    answers[b][slots[b][s].out] += 1;
                    answered_count = answered_count + 1;
                end else if (slots[b][s].out < 4 && u_sched.down_last[slots[b][s].out]) begin
                    if (!end_drop[i]) fail($sformatf("input %0d: TLP for down link %0d granted without a drop", i, slots[b][s].out));
                    if (o_seen != -1) fail($sformatf("input %0d: ended TLP routed to output %0d", i, o_seen));
                    if (gnt_dbeats[3*i +: 3] != 3'd0) fail($sformatf("input %0d: ended TLP with data beats", i));
                    if (link_en[slots[b][s].out] && cycle < session_end[slots[b][s].out] + 4096) begin
                        fail($sformatf("input %0d: TLP for link %0d ended %0d cycles after its session", i,
                                       slots[b][s].out, cycle - session_end[slots[b][s].out]));
                    end
                    ended_count = ended_count + 1;
                end else begin
                    if (end_drop[i] || gnt_ur[i]) fail($sformatf("input %0d: TLP for an up output ended", i));
                    if (o_seen != slots[b][s].out) fail($sformatf("input %0d: TLP for %0d class %0d slot %0d routed to %0d", i, slots[b][s].out, slots[b][s].cls, s, o_seen));
                    if (slots[b][s].out < 4) begin
                        freed_due[slots[b][s].out] += int'(u_sched.gnt_entries_q[3*i +: 3]);
                    end
                    sent_count = sent_count + 1;
                end
                if (slots[b][s].cls == 0) begin
                    if (slots[b][s].number < last_posted[b][slots[b][s].out]) begin
                        fail($sformatf("input %0d: posted TLPs to %0d out of order", i, slots[b][s].out));
                    end
                    last_posted[b][slots[b][s].out] = slots[b][s].number;
                end
                slots[b][s].busy    = 1'b0;
                slots[b][s].free_at = cycle + 8;
                open_count          = open_count - 1;
            end
            for (int b = 0; b < INPUTS; b++) begin
                hold_seen = hold_seen + $countones(u_sched.hold_flag[W*port[b] +: W] & cand_valid[W*port[b] +: W]);
            end
        end
    end

    // Transmit FIFO entries return at random after each grant, and the
    // fabric keeps about 32 header credits of each class granted
    always @(posedge clk) begin
        for (int o = 0; o < 4; o++) begin
            if (tx_restart[o]) begin
                freed_due[o] = 0;
            end
            if (freed_due[o] > 0 && rnd() % 2 == 0) begin
                freed_due[o] -= 1;
                txf_freed[2*o +: 2] <= 2'd1;
            end else begin
                txf_freed[2*o +: 2] <= 2'd0;
            end
        end
        cr_valid <= rst_n && (u_sched.up_hdr_room[8*((cr_class + 1) % 3) +: 8] < 8'd32);
        cr_class <= (cr_class == 2'd2) ? 2'd0 : cr_class + 2'd1;
    end

    // ------------------------------------------------------------------------
    // Enqueue one TLP a cycle at most on each input, driven at the falling
    // edge as the parser's registers would be
    // ------------------------------------------------------------------------
    task automatic enqueue(int b, int cls, int out);
        int s;
        int i;
        i = port[b];
        s = -1;
        for (int k = 0; k < 128; k++) begin
            if (!slots[b][k].busy && slots[b][k].free_at <= cycle) begin
                s = k;
                break;
            end
        end
        last_slot[b] = s;
        if (s < 0) begin
            @(negedge clk);
            return;
        end
        slots[b][s].busy   = 1'b1;
        slots[b][s].cls    = cls;
        slots[b][s].out    = (cls == 3) ? i : out;
        slots[b][s].number = enq_count[b];
        enq_count[b]       = enq_count[b] + 1;
        open_count         = open_count + 1;
        enq_valid[i]          <= 1'b1;
        enq_queue[2*i +: 2]   <= 2'(cls);
        enq_slot[7*i +: 7]    <= 7'(s);
        // {first, four_dw, payload DWs, output}
        enq_info[11*i +: 11]  <= {1'b0, 1'b0, (cls == 1 || cls == 3) ? 6'd0 : 6'(rnd_range(1, 32)), 3'(slots[b][s].out)};
        @(negedge clk);
        enq_valid[i] <= 1'b0;
    endtask

    task automatic feed(int b, int count, bit [4:0] outputs);
        for (int n = 0; n < count; n++) begin
            int cls;
            int out;
            cls = rnd_range(0, 3);
            if (cls == 3 && port[b] == 4 && rnd() % 2 == 0) cls = 1;
            do out = rnd_range(0, 4); while (!outputs[out] || out == port[b]);
            enqueue(b, cls, out);
            if (rnd() % 4 == 0) @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Answer turn between links 1 and 2
    // ------------------------------------------------------------------------
    // A read for link 2 waits behind two reads for link 1 and a stream of 60
    // more. An answer of link 1 granted at edge g moves the turn at g+1, and
    // the entry flags registered from the new turn at g+2 first act on the
    // grant at g+3, so at most three answers of link 1 come before the read
    // for link 2. The two reads ahead bring the turn to link 1 before the
    // read for link 2 reaches the window, wherever the earlier steps left it.
    task automatic rotation(int b);
        int target;
        int start [4];
        int link1_before;
        int waited;

        start = answers[b];
        enqueue(b, 1, 1);
        enqueue(b, 1, 1);
        enqueue(b, 1, 2);
        target       = last_slot[b];
        link1_before = answers[b][1];
        if (target < 0) fail($sformatf("input %0d: no slot for the read for link 2", port[b]));

        fork
            for (int n = 0; n < 60; n++) enqueue(b, 1, 1);
            begin
                waited = 0;
                while (target >= 0 && slots[b][target].busy && waited < 2000) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                if (target < 0 || slots[b][target].busy) begin
                    fail($sformatf("input %0d: read for link 2 not answered", port[b]));
                end else begin
                    $display("INFO %0t ps: input %0d, read for link 2 answered after %0d answers for link 1",
                             $time, port[b], answers[b][1] - link1_before);
                    if (answers[b][1] - link1_before > 3) begin
                        fail($sformatf("input %0d: read for link 2 waited for %0d answers for link 1", port[b],
                                       answers[b][1] - link1_before));
                    end
                end
            end
        join

        // Every read answered
        waited = 0;
        while ((answers[b][1] - start[1] < 62 || answers[b][2] - start[2] < 1) && waited < 2000) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (answers[b][1] - start[1] != 62 || answers[b][2] - start[2] != 1) begin
            fail($sformatf("input %0d: %0d of 62 reads for link 1 and %0d of 1 for link 2 answered", port[b],
                           answers[b][1] - start[1], answers[b][2] - start[2]));
        end
    endtask

    task automatic wait_empty(string what, int limit);
        int waited;
        waited = 0;
        while (open_count > 0 && waited < limit) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (open_count > 0) fail($sformatf("%s: %0d TLPs still held after %0d cycles", what, open_count, limit));
        else $display("INFO %0t ps: %s, empty after %0d cycles", $time, what, waited);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        rng_state = 32'h2545F491 ^ unsigned'(seed);
        errors    = 0;
        cycle     = 0;
        enq_valid = '0;
        enq_queue = '0;
        enq_slot  = '0;
        enq_info  = '0;
        for (int o = 0; o < 4; o++) begin
            freed_due[o]   = 0;
            session_end[o] = 0;
        end
        for (int b = 0; b < INPUTS; b++) begin
            enq_count[b] = 0;
            last_slot[b] = -1;
            for (int o = 0; o < 4; o++) answers[b][o] = 0;
            for (int o = 0; o < 5; o++) last_posted[b][o] = -1;
            for (int k = 0; k < 128; k++) begin
                slots[b][k].busy    = 1'b0;
                slots[b][k].free_at = 0;
            end
        end
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(negedge clk);

        // All links up
        fork
            feed(0, 200, 5'b11111);
            feed(1, 200, 5'b11111);
        join
        wait_empty("all links up", 2000);

        // Links 1 and 2 disabled while held, with requests for both
        tx_ok[1] = 1'b0;
        tx_ok[2] = 1'b0;
        session_end[1] = cycle;
        session_end[2] = cycle;
        fork
            feed(0, 60, 5'b00110);
            feed(1, 60, 5'b00110);
        join
        repeat (50) @(negedge clk);
        if (open_count == 0) fail("nothing held for links 1 and 2");
        link_en = 4'b1001;
        fork
            feed(0, 200, 5'b11111);
            feed(1, 200, 5'b11111);
        join
        wait_empty("links 1 and 2 disabled", 2000);
        if (hold_seen == 0) fail("no request waited for the turn of its link");

        // Link 3 down by its session, link 1 back with its session
        link_en = 4'b1111;
        tx_ok   = 4'b0011;
        session_end[3] = cycle;
        @(negedge clk);
        tx_restart = 4'b0010;
        @(negedge clk);
        tx_restart = 4'b0000;
        fork
            feed(0, 80, 5'b11110);
            feed(1, 80, 5'b11110);
        join
        repeat (5000) @(negedge clk);
        wait_empty("links 2 and 3 down after 4096 cycles", 2000);

        // Every link back
        tx_ok = 4'b1111;
        @(negedge clk);
        tx_restart = 4'b1100;
        @(negedge clk);
        tx_restart = 4'b0000;
        fork
            feed(0, 200, 5'b11111);
            feed(1, 200, 5'b11111);
        join
        wait_empty("links back", 2000);

        // Links 1 and 2 disabled, reads for both from each input
        link_en = 4'b1001;
        fork
            rotation(0);
            rotation(1);
        join
        wait_empty("answer turn between links 1 and 2", 2000);
        link_en = 4'b1111;

        $display("SUMMARY sent %0d ended %0d answered %0d held turns %0d", sent_count, ended_count,
                 answered_count, hold_seen);
        if (answered_count == 0 || ended_count == 0) fail("no TLP was ended or answered");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd100_000_000);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
