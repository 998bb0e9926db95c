// ----------------------------------------------------------------------------
// sched_tb.sv    Unit testbench of windows, scheduler, crossbar and uplink egress
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module sched_tb #(
    parameter int W          = 16,
    parameter int TX_ENTRIES = 16
);

    localparam int SLOTS = 128;
    localparam int RING  = 64;

    localparam int P    = 0;
    localparam int NP   = 1;
    localparam int CPL  = 2;
    localparam int TCPL = 3;

    localparam int FREE    = 0;
    localparam int QUEUED  = 1;
    localparam int WINDOW  = 2;
    localparam int GRANTED = 3;

    // ------------------------------------------------------------------------
    // Clock, reset, cycle count
    // ------------------------------------------------------------------------
    logic clk   = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;
    int   errors = 0;
    int   checks = 0;

    always #0.625 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string text);
        errors++;
        if (errors <= 40)
            $display("ERROR at cycle %0d: %s", cycle, text);
    endtask

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------
    logic [4:0]     enq_valid;
    logic [9:0]     enq_queue;
    logic [34:0]    enq_slot;
    logic [54:0]    enq_info;
    wire  [19:0]    head_valid;
    wire  [5*116-1:0] head_info;
    wire  [19:0]    head_pop;

    wire  [5*W-1:0]   gnt_entry;
    wire  [5*W-1:0]   cand_valid;
    wire  [5*W-1:0]   cand_rank;
    wire  [25*W-1:0]  ent_out;
    wire  [20*W-1:0]  ent_class;
    wire  [20*W-1:0]  ent_dcred;
    wire  [15*W-1:0]  ent_entries;
    wire  [15*W-1:0]  ent_dbeats;
    wire  [5*W-1:0]   ent_first;
    wire  [35*W-1:0]  ent_slot;

    logic [95:0]    fc_hdr_limit;
    logic [143:0]   fc_data_limit;
    logic [3:0]     tx_ok;
    logic [3:0]     tx_restart;
    logic [7:0]     txf_freed;
    logic           up_rx_cr_valid;
    logic [1:0]     up_rx_cr_class;
    logic [3:0]     up_rx_cr_data;
    logic           adv_init_done;

    wire  [4:0]     gnt_valid;
    wire  [34:0]    gnt_slot;
    wire  [14:0]    gnt_dbeats;
    wire  [4:0]     gnt_first;
    wire  [4:0]     gnt_ur;
    wire  [24:0]    xbar_sel;
    wire  [4:0]     end_drop;
    wire  [4:0]     end_ur;

    logic [4:0]     bo_valid;
    logic [4:0]     bo_sop;
    logic [4:0]     bo_eop;
    logic [5*128-1:0] bo_hdr;
    logic [5*256-1:0] bo_data;
    wire  [4:0]     xo_valid;
    wire  [4:0]     xo_sop;
    wire  [4:0]     xo_eop;
    wire  [5*128-1:0] xo_hdr;
    wire  [5*256-1:0] xo_data;

    wire            up_tx_valid;
    wire            up_tx_sop;
    wire            up_tx_eop;
    wire  [127:0]   up_tx_hdr;
    wire  [255:0]   up_tx_data;
    wire            up_tx_cr_valid;
    wire  [1:0]     up_tx_cr_class;
    wire  [3:0]     up_tx_cr_data;
    wire            up_rx_ready;

    genvar gi;
    generate
        for (gi = 0; gi < 5; gi = gi + 1) begin : g_window
            class_queue u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (1'b0),
                .enq_valid  (enq_valid[gi]),
                .enq_queue  (enq_queue[2*gi +: 2]),
                .enq_slot   (enq_slot[7*gi +: 7]),
                .enq_info   (enq_info[11*gi +: 11]),
                .head_valid (head_valid[4*gi +: 4]),
                .head_info  (head_info[116*gi +: 116]),
                .head_pop   (head_pop[4*gi +: 4])
            );

            order_window #(.W(W), .INPUT(gi)) u_window (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (1'b0),
                .head_valid  (head_valid[4*gi +: 4]),
                .head_info   (head_info[116*gi +: 116]),
                .head_pop    (head_pop[4*gi +: 4]),
                .gnt_entry   (gnt_entry[W*gi +: W]),
                .cand_valid  (cand_valid[W*gi +: W]),
                .cand_rank   (cand_rank[W*gi +: W]),
                .ent_out     (ent_out[5*W*gi +: 5*W]),
                .ent_class   (ent_class[4*W*gi +: 4*W]),
                .ent_dcred   (ent_dcred[4*W*gi +: 4*W]),
                .ent_entries (ent_entries[3*W*gi +: 3*W]),
                .ent_dbeats  (ent_dbeats[3*W*gi +: 3*W]),
                .ent_first   (ent_first[W*gi +: W]),
                .ent_slot    (ent_slot[7*W*gi +: 7*W])
            );
        end
    endgenerate

    sched #(
        .W          (W),
        .TX_ENTRIES (TX_ENTRIES)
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
        .link_en        (4'hf),
        .up_rx_cr_valid (up_rx_cr_valid),
        .up_rx_cr_class (up_rx_cr_class),
        .up_rx_cr_data  (up_rx_cr_data),
        .up_ready       (up_rx_ready),
        .gnt_valid      (gnt_valid),
        .gnt_slot       (gnt_slot),
        .gnt_dbeats     (gnt_dbeats),
        .gnt_first      (gnt_first),
        .gnt_ur         (gnt_ur),
        .xbar_sel       (xbar_sel),
        .end_drop       (end_drop),
        .end_ur         (end_ur)
    );

    xbar u_xbar (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (1'b0),
        .xbar_sel (xbar_sel),
        .bo_valid (bo_valid),
        .bo_sop   (bo_sop),
        .bo_eop   (bo_eop),
        .bo_hdr   (bo_hdr),
        .bo_data  (bo_data),
        .xo_valid (xo_valid),
        .xo_sop   (xo_sop),
        .xo_eop   (xo_eop),
        .xo_hdr   (xo_hdr),
        .xo_data  (xo_data)
    );

    up_egress u_up_egress (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .xo_valid       (xo_valid[4]),
        .xo_sop         (xo_sop[4]),
        .xo_eop         (xo_eop[4]),
        .xo_hdr         (xo_hdr[4*128 +: 128]),
        .xo_data        (xo_data[4*256 +: 256]),
        .cr_valid       (1'b0),
        .cr_class       (2'd0),
        .cr_data        (4'd0),
        .adv_init_done  (adv_init_done),
        .up_tx_valid    (up_tx_valid),
        .up_tx_sop      (up_tx_sop),
        .up_tx_eop      (up_tx_eop),
        .up_tx_hdr      (up_tx_hdr),
        .up_tx_data     (up_tx_data),
        .up_tx_cr_valid (up_tx_cr_valid),
        .up_tx_cr_class (up_tx_cr_class),
        .up_tx_cr_data  (up_tx_cr_data),
        .up_rx_ready    (up_rx_ready)
    );

    // ------------------------------------------------------------------------
    // TLP table per input and slot
    // ------------------------------------------------------------------------
    int s_state   [5][SLOTS];
    int s_class   [5][SLOTS];
    int s_out     [5][SLOTS];
    int s_dbeats  [5][SLOTS];
    int s_entries [5][SLOTS];
    int s_dcred   [5][SLOTS];
    int s_first   [5][SLOTS];
    int s_seq     [5][SLOTS];
    int s_len     [5][SLOTS];
    int s_hdr     [5][SLOTS];
    int s_free_at [5][SLOTS];
    int s_grant_at[5][SLOTS];

    int queue_buf  [5][4][SLOTS];  // class queues as rings of slots
    int queue_head [5][4];
    int queue_size [5][4];
    int feed_buf   [5][SLOTS];      // TLPs on their way to the queues
    int feed_head  [5];
    int feed_size  [5];
    int feed_now   [5];             // slot on the enqueue port, or -1
    int waiting    [5][4];          // TLPs of a class not yet loaded
    int last_enq   [5][4];
    int arrival     [5];
    int fed         [5];            // arrival count of the queue unit
    int parity      [5];

    int loaded_np   [5];
    int loaded_tcpl [5];
    int loaded_all  [5];
    int cleared_np  [5];
    int cleared_tcpl[5];
    int cleared_all [5];

    int last_gnt_edge  [5];
    int last_gnt_class [5];

    int grants_total;
    int grants_by_in  [5];
    int grants_by_out [5];
    int grants_by_class [5][4];
    int grant_cycles    [5][4096];  // grant edges per output
    int grant_count     [5];
    int in_grant_cycles [5][4096];  // grant edges per input
    int in_grant_count  [5];
    int pass_np;                    // P or CPL granted past an older NP
    int serial;

    function automatic int entries_of(input int hdr_dw, input int len_dw);
        return (hdr_dw + len_dw + 7) / 8;
    endfunction

    // Queue a TLP at input i; returns 0 when no slot is free
    function automatic int enqueue(input int i, input int cls, input int out, input int len_dw, input int hdr_dw);
        int slot;
        int dbeats;
        slot = -1;
        for (int s = 0; s < SLOTS; s++)
            if (slot < 0 && (s_state[i][s] == FREE || s_state[i][s] == GRANTED) && s_free_at[i][s] <= cycle)
                slot = s;
        if (slot < 0)
            return 0;
        dbeats = (len_dw + 7) / 8;
        s_state[i][slot]   = QUEUED;
        s_class[i][slot]   = cls;
        s_out[i][slot]     = (cls == TCPL) ? i : out;
        s_dbeats[i][slot]  = dbeats;
        s_entries[i][slot] = entries_of(hdr_dw, len_dw);
        s_dcred[i][slot]   = (len_dw + 3) / 4;
        s_first[i][slot]   = parity[i];
        s_seq[i][slot]     = arrival[i];
        s_len[i][slot]     = len_dw;
        s_hdr[i][slot]     = hdr_dw;
        s_grant_at[i][slot] = -1;
        parity[i]          = (parity[i] + dbeats) % 2;
        arrival[i]++;
        feed_buf[i][(feed_head[i] + feed_size[i]) % SLOTS] = slot;
        feed_size[i]++;
        waiting[i][cls]++;
        last_enq[i][cls] = slot;
        return 1;
    endfunction

    function automatic int pending(input int i);
        int n;
        n = 0;
        for (int s = 0; s < SLOTS; s++)
            if (s_state[i][s] == QUEUED || s_state[i][s] == WINDOW)
                n++;
        return n;
    endfunction

    function automatic int pending_all();
        int n;
        n = 0;
        for (int i = 0; i < 5; i++)
            n += pending(i);
        return n;
    endfunction

    // ------------------------------------------------------------------------
    // Queue feed and window loads
    // ------------------------------------------------------------------------
    // The queue unit takes one TLP a cycle, as from the parser. A TLP driven
    // at one edge is queued at the next.
    task automatic drive_feed();
        logic [4:0]  valid;
        logic [9:0]  queue;
        logic [34:0] slot_bus;
        logic [54:0] info;
        valid    = '0;
        queue    = '0;
        slot_bus = '0;
        info     = '0;
        for (int i = 0; i < 5; i++) begin
            if (feed_now[i] >= 0) begin
                int slot;
                int cls;
                slot = feed_now[i];
                cls  = s_class[i][slot];
                queue_buf[i][cls][(queue_head[i][cls] + queue_size[i][cls]) % SLOTS] = slot;
                queue_size[i][cls]++;
                fed[i]++;
                feed_now[i] = -1;
            end
            if (feed_size[i] > 0) begin
                int slot;
                slot = feed_buf[i][feed_head[i]];
                feed_head[i] = (feed_head[i] + 1) % SLOTS;
                feed_size[i]--;
                feed_now[i]           = slot;
                valid[i]              = 1'b1;
                queue[2*i +: 2]       = s_class[i][slot][1:0];
                slot_bus[7*i +: 7]    = slot[6:0];
                info[11*i +: 11]      = {s_first[i][slot][0], s_hdr[i][slot] == 4, s_len[i][slot][5:0], s_out[i][slot][2:0]};
            end
        end
        enq_valid <= valid;
        enq_queue <= queue;
        enq_slot  <= slot_bus;
        enq_info  <= info;
    endtask

    // Checks that each load takes the oldest eligible head, and that a free
    // entry never idles while an eligible head waits. NP and TCPL heads that
    // both waited for 128 later arrivals go NP first. A P or CPL head never
    // gets that old.
    task automatic check_loads();
        for (int i = 0; i < 5; i++) begin
            int popped;
            int oldest;
            int oldest_seq;
            int np_in;
            int tcpl_in;
            int all_in;
            int old_heads;
            popped    = -1;
            old_heads = 0;
            np_in   = loaded_np[i] - cleared_np[i];
            tcpl_in = loaded_tcpl[i] - cleared_tcpl[i];
            all_in  = loaded_all[i] - cleared_all[i];
            if (last_gnt_edge[i] == cycle) begin
                all_in++;
                if (last_gnt_class[i] == NP)
                    np_in++;
                if (last_gnt_class[i] == TCPL)
                    tcpl_in++;
            end
            for (int q = 0; q < 4; q++) begin
                if (head_valid[4*i+q] != (queue_size[i][q] > 0))
                    fail($sformatf("input %0d queue %0d head valid %0d with %0d queued", i, q, head_valid[4*i+q], queue_size[i][q]));
                if (head_pop[4*i+q]) begin
                    if (popped >= 0)
                        fail($sformatf("input %0d pops two queues", i));
                    popped = q;
                end
            end
            oldest     = -1;
            oldest_seq = 0;
            for (int q = 0; q < 4; q++) begin
                if (queue_size[i][q] > 0) begin
                    int sq;
                    sq = s_seq[i][queue_buf[i][q][queue_head[i][q]]];
                    if (fed[i] - sq >= 128) begin
                        if (q == P || q == CPL)
                            fail($sformatf("input %0d queue %0d head at age %0d", i, q, fed[i] - sq));
                        else if (!(q == NP && np_in >= W-4) && !(q == TCPL && tcpl_in >= 2))
                            old_heads++;
                    end
                    if (!(q == NP && np_in >= W-4) && !(q == TCPL && tcpl_in >= 2)) begin
                        if (oldest < 0 || sq < oldest_seq) begin
                            oldest     = q;
                            oldest_seq = sq;
                        end
                    end
                end
            end
            if (old_heads == 2)
                oldest = NP;
            checks++;
            if (popped >= 0 && popped != oldest)
                fail($sformatf("input %0d loads queue %0d, oldest eligible is %0d", i, popped, oldest));
            if (popped < 0 && oldest >= 0 && all_in < W)
                fail($sformatf("input %0d leaves a free entry idle (%0d in window)", i, all_in));
            if (popped >= 0 && all_in >= W)
                fail($sformatf("input %0d loads into a full window", i));
            if (popped >= 0) begin
                int slot;
                slot = queue_buf[i][popped][queue_head[i][popped]];
                if (head_info[116*i + 29*popped +: 7] != slot[6:0])
                    fail($sformatf("input %0d queue %0d head slot %0d, expected %0d", i, popped, head_info[116*i + 29*popped +: 7], slot));
                queue_head[i][popped] = (queue_head[i][popped] + 1) % SLOTS;
                queue_size[i][popped]--;
                waiting[i][popped]--;
                if (s_state[i][slot] != QUEUED)
                    fail($sformatf("input %0d loads slot %0d in state %0d", i, slot, s_state[i][slot]));
                s_state[i][slot] = WINDOW;
                loaded_all[i]++;
                if (popped == NP) begin
                    loaded_np[i]++;
                    if (np_in + 1 > W-4)
                        fail($sformatf("input %0d holds %0d NP entries", i, np_in + 1));
                end
                if (popped == TCPL) begin
                    loaded_tcpl[i]++;
                    if (tcpl_in + 1 > 2)
                        fail($sformatf("input %0d holds %0d TCPL entries", i, tcpl_in + 1));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Output partners: link credit limits, uplink credit returns, TX FIFOs
    // ------------------------------------------------------------------------
    int lim_h    [5][3];            // cumulative limits as the scheduler sees them
    int lim_d    [5][3];
    int lim_h_at [5][3][RING];      // value seen after each edge
    int lim_d_at [5][3][RING];
    int used_h   [5][3];
    int used_d   [5][3];
    int init_h   [5][3];
    int init_d   [5][3];
    int withhold [5][3];
    int return_delay;
    int auto_return;
    int due_h    [5][3][RING];      // returns due at an edge
    int due_d    [5][3][RING];
    int up_queue_class [$];
    int up_queue_data  [$];

    int fifo_fill   [4];
    int fifo_write  [4][RING];
    int fifo_freed  [4][RING];
    int drain_num;                  // drain rate, entries per drain_den cycles
    int drain_den;
    int drain_acc   [4];
    int link_open   [4];

    task automatic return_credits(input int o, input int c, input int h, input int d);
        if (o < 4) begin
            lim_h[o][c] = (lim_h[o][c] + h) % 256;
            lim_d[o][c] = (lim_d[o][c] + d) % 4096;
        end else begin
            for (int k = 0; k < h; k++) begin
                up_queue_class.push_back(c);
                up_queue_data.push_back((d > 8) ? 8 : d);
                d = (d > 8) ? d - 8 : 0;
            end
        end
    endtask

    task automatic drive_partners(input int e);
        logic [95:0]  hdr_bus;
        logic [143:0] data_bus;
        logic [7:0]   freed;

        // Returns that fall due at this edge
        for (int o = 0; o < 5; o++)
            for (int c = 0; c < 3; c++) begin
                if (!withhold[o][c] && (due_h[o][c][e % RING] != 0 || due_d[o][c][e % RING] != 0))
                    return_credits(o, c, due_h[o][c][e % RING], due_d[o][c][e % RING]);
                else if (withhold[o][c]) begin
                    due_h[o][c][(e + 1) % RING] += due_h[o][c][e % RING];
                    due_d[o][c][(e + 1) % RING] += due_d[o][c][e % RING];
                end
                due_h[o][c][e % RING] = 0;
                due_d[o][c][e % RING] = 0;
            end

        // Link limits as registered at the handshake output
        for (int o = 0; o < 4; o++)
            for (int c = 0; c < 3; c++) begin
                hdr_bus[24*o + 8*c +: 8]    = lim_h[o][c][7:0];
                data_bus[36*o + 12*c +: 12] = lim_d[o][c][11:0];
                lim_h_at[o][c][e % RING]    = lim_h[o][c];
                lim_d_at[o][c][e % RING]    = lim_d[o][c];
            end
        fc_hdr_limit  <= hdr_bus;
        fc_data_limit <= data_bus;

        // Uplink returns, one beat a cycle while ready is seen
        if (up_rx_ready && up_queue_class.size() > 0) begin
            int c;
            int d;
            c = up_queue_class.pop_front();
            d = up_queue_data.pop_front();
            up_rx_cr_valid <= 1'b1;
            up_rx_cr_class <= c[1:0];
            up_rx_cr_data  <= d[3:0];
            lim_h[4][c] = (lim_h[4][c] + 1) % 256;
            lim_d[4][c] = (lim_d[4][c] + d) % 4096;
        end else begin
            up_rx_cr_valid <= 1'b0;
            up_rx_cr_class <= 2'd0;
            up_rx_cr_data  <= 4'd0;
        end
        for (int c = 0; c < 3; c++) begin
            lim_h_at[4][c][e % RING] = lim_h[4][c];
            lim_d_at[4][c][e % RING] = lim_d[4][c];
        end

        // TX FIFOs: writes from the egress, link side drains, freed count
        // reported three cycles later as after pointer synchronization
        freed = '0;
        for (int o = 0; o < 4; o++) begin
            fifo_fill[o] += fifo_write[o][e % RING];
            fifo_write[o][e % RING] = 0;
            if (fifo_fill[o] > TX_ENTRIES)
                fail($sformatf("link %0d TX FIFO holds %0d entries", o, fifo_fill[o]));
            drain_acc[o] += drain_num;
            if (fifo_fill[o] > 0 && drain_acc[o] >= drain_den && link_open[o]) begin
                drain_acc[o] -= drain_den;
                fifo_fill[o]--;
                fifo_freed[o][(e + 3) % RING]++;
            end
            if (drain_acc[o] > drain_den)
                drain_acc[o] = drain_den;
            freed[2*o +: 2] = fifo_freed[o][e % RING][1:0];
            fifo_freed[o][e % RING] = 0;
        end
        txf_freed <= freed;
    endtask

    // ------------------------------------------------------------------------
    // Input buffer model and expected crossbar outputs
    // ------------------------------------------------------------------------
    logic         bo_v   [5][RING];
    logic         bo_s   [5][RING];
    logic         bo_e   [5][RING];
    logic [127:0] bo_h   [5][RING];
    logic [255:0] bo_d   [5][RING];
    logic         xo_v_x [5][RING];
    logic         xo_s_x [5][RING];
    logic         xo_e_x [5][RING];
    logic [127:0] xo_h_x [5][RING];
    logic [255:0] xo_d_x [5][RING];
    int           up_beats;
    int           up_first;
    int           up_last;

    function automatic logic [127:0] header_of(input int tag, input int i, input int slot);
        return {tag[31:0], 32'(i), 32'(slot), 32'h600d_cafe};
    endfunction

    function automatic logic [255:0] beat_of(input int tag, input int i, input int k);
        return {tag[31:0], 32'(k), 32'(i), 32'h5eed_0000 ^ tag[31:0], {4{tag[31:0] ^ 32'(k << 8)}}};
    endfunction

    task automatic drive_buffers(input int e);
        logic [4:0]       v;
        logic [4:0]       s;
        logic [4:0]       eo;
        logic [5*128-1:0] h;
        logic [5*256-1:0] d;
        for (int i = 0; i < 5; i++) begin
            v[i]              = bo_v[i][e % RING];
            s[i]              = bo_s[i][e % RING];
            eo[i]             = bo_e[i][e % RING];
            h[128*i +: 128]   = bo_h[i][e % RING];
            d[256*i +: 256]   = bo_d[i][e % RING];
            bo_v[i][e % RING] = 1'b0;
            bo_s[i][e % RING] = 1'b0;
            bo_e[i][e % RING] = 1'b0;
        end
        bo_valid <= v;
        bo_sop   <= s;
        bo_eop   <= eo;
        bo_hdr   <= h;
        bo_data  <= d;
    endtask

    // ------------------------------------------------------------------------
    // Grant checks
    // ------------------------------------------------------------------------
    int out_next   [5];
    int in_next    [5];
    int in_macro   [5];
    int in_data    [5];
    int last_grant [5][3];          // last grant edge per output and class

    task automatic check_grant(input int i, input int g);
        int slot;
        int o;
        int n_out;
        int cls;
        int cc;
        int nbeat;
        int ah;
        int ad;
        int span;
        slot  = gnt_slot[7*i +: 7];
        o     = -1;
        n_out = 0;
        for (int k = 0; k < 5; k++)
            if (xbar_sel[5*k+i]) begin
                o = k;
                n_out++;
            end
        checks++;
        if (n_out != 1) begin
            fail($sformatf("input %0d granted with %0d crossbar selects", i, n_out));
            return;
        end
        if (s_state[i][slot] != WINDOW) begin
            fail($sformatf("input %0d slot %0d granted in state %0d (double grant or never loaded)", i, slot, s_state[i][slot]));
            return;
        end
        cls   = s_class[i][slot];
        cc    = (cls == TCPL) ? CPL : cls;
        nbeat = (s_dbeats[i][slot] == 0) ? 1 : s_dbeats[i][slot];
        if (s_out[i][slot] != o)
            fail($sformatf("input %0d slot %0d granted to output %0d, routed to %0d", i, slot, o, s_out[i][slot]));
        if (gnt_dbeats[3*i +: 3] != s_dbeats[i][slot] || gnt_first[i] != s_first[i][slot])
            fail($sformatf("input %0d slot %0d grant needs differ", i, slot));

        // Ordering within one input and output
        for (int s = 0; s < SLOTS; s++) begin
            if ((s_state[i][s] == QUEUED || s_state[i][s] == WINDOW) && s_out[i][s] == o && s_seq[i][s] < s_seq[i][slot]) begin
                if (s_class[i][s] == P)
                    fail($sformatf("input %0d output %0d: class %0d passes an older posted request", i, o, cls));
                if (s_class[i][s] == cls && cls != NP)
                    fail($sformatf("input %0d output %0d: class %0d out of order", i, o, cls));
                if (s_class[i][s] == NP && (cls == P || cls == CPL))
                    pass_np++;
            end
        end

        // Credits as the scheduler could have seen them two edges before
        if (o < 4) begin
            ah = lim_h_at[o][cc][(g - 2) % RING];
            ad = lim_d_at[o][cc][(g - 2) % RING];
        end else begin
            ah = lim_h_at[o][cc][(g - 3) % RING];
            ad = lim_d_at[o][cc][(g - 3) % RING];
        end
        if (((ah - (used_h[o][cc] + 1)) & 255) > 128)
            fail($sformatf("output %0d class %0d header credit exceeded (limit %0d used %0d)", o, cc, ah, used_h[o][cc]));
        if (((ad - (used_d[o][cc] + s_dcred[i][slot])) & 4095) > 2048)
            fail($sformatf("output %0d class %0d data credit exceeded (limit %0d used %0d need %0d)", o, cc, ad, used_d[o][cc], s_dcred[i][slot]));
        used_h[o][cc] = (used_h[o][cc] + 1) % 256;
        used_d[o][cc] = (used_d[o][cc] + s_dcred[i][slot]) % 4096;
        if (auto_return) begin
            due_h[o][cc][(g + return_delay) % RING] += 1;
            due_d[o][cc][(g + return_delay) % RING] += s_dcred[i][slot];
        end

        // Output and input busy
        span = (o < 4) ? s_entries[i][slot] : nbeat;
        if (g < out_next[o])
            fail($sformatf("output %0d granted at %0d, busy until %0d", o, g, out_next[o]));
        out_next[o] = g + span;
        if (g < in_next[i])
            fail($sformatf("input %0d granted at %0d, busy until %0d", i, g, in_next[i]));
        if (g == in_next[i] && in_data[i] && s_dbeats[i][slot] != 0 && s_first[i][slot] == in_macro[i])
            fail($sformatf("input %0d granted into the macro of its last beat", i));
        in_next[i]  = g + nbeat;
        in_data[i]  = (s_dbeats[i][slot] != 0);
        in_macro[i] = (s_first[i][slot] + s_dbeats[i][slot] + 1) % 2;
        if (o < 4 && tx_ok[o] == 1'b0)
            fail($sformatf("output %0d granted while its link is not ready", o));

        // Bookkeeping
        s_state[i][slot]    = GRANTED;
        s_grant_at[i][slot] = g;
        s_free_at[i][slot]  = g + 3 + nbeat + 2;
        last_gnt_edge[i]    = g;
        last_gnt_class[i]   = cls;
        cleared_all[i]++;
        if (cls == NP)
            cleared_np[i]++;
        if (cls == TCPL)
            cleared_tcpl[i]++;
        grants_total++;
        grants_by_in[i]++;
        grants_by_class[i][cls]++;
        grants_by_out[o]++;
        grant_cycles[o][grant_count[o] % 4096] = g;
        grant_count[o]++;
        in_grant_cycles[i][in_grant_count[i] % 4096] = g;
        in_grant_count[i]++;
        last_grant[o][cc] = g;

        // Buffer beats from g+3, crossbar output from g+4
        serial++;
        for (int k = 0; k < nbeat; k++) begin
            int t;
            t = (g + 3 + k) % RING;
            if (bo_v[i][t])
                fail($sformatf("input %0d buffer beats overlap", i));
            bo_v[i][t] = 1'b1;
            bo_s[i][t] = (k == 0);
            bo_e[i][t] = (k == nbeat - 1);
            bo_h[i][t] = header_of(serial, i, slot);
            bo_d[i][t] = beat_of(serial, i, k);
            t = (g + 4 + k) % RING;
            if (xo_v_x[o][t])
                fail($sformatf("output %0d crossbar beats overlap", o));
            xo_v_x[o][t] = 1'b1;
            xo_s_x[o][t] = (k == 0);
            xo_e_x[o][t] = (k == nbeat - 1);
            xo_h_x[o][t] = header_of(serial, i, slot);
            xo_d_x[o][t] = beat_of(serial, i, k);
        end
        if (o < 4)
            for (int k = 0; k < s_entries[i][slot]; k++)
                fifo_write[o][(g + 5 + k) % RING]++;
    endtask

    // Crossbar outputs at g+4, uplink port at g+5
    logic         up_v_x [RING];
    logic         up_s_x [RING];
    logic         up_e_x [RING];
    logic [127:0] up_h_x [RING];
    logic [255:0] up_d_x [RING];

    task automatic check_outputs(input int e);
        for (int o = 0; o < 5; o++) begin
            int t;
            t = e % RING;
            checks++;
            if (xo_valid[o] != xo_v_x[o][t])
                fail($sformatf("output %0d crossbar valid %0d, expected %0d", o, xo_valid[o], xo_v_x[o][t]));
            else if (xo_v_x[o][t]) begin
                if (xo_sop[o] != xo_s_x[o][t] || xo_eop[o] != xo_e_x[o][t])
                    fail($sformatf("output %0d crossbar sop or eop wrong", o));
                if (xo_data[256*o +: 256] != xo_d_x[o][t])
                    fail($sformatf("output %0d crossbar data wrong", o));
                if (xo_s_x[o][t] && xo_hdr[128*o +: 128] != xo_h_x[o][t])
                    fail($sformatf("output %0d crossbar header wrong", o));
            end
            if (o == 4) begin
                up_v_x[(e + 1) % RING] = xo_v_x[o][t];
                up_s_x[(e + 1) % RING] = xo_s_x[o][t];
                up_e_x[(e + 1) % RING] = xo_e_x[o][t];
                up_h_x[(e + 1) % RING] = xo_h_x[o][t];
                up_d_x[(e + 1) % RING] = xo_d_x[o][t];
            end
            xo_v_x[o][t] = 1'b0;
        end
        if (up_tx_valid != up_v_x[e % RING])
            fail($sformatf("uplink valid %0d, expected %0d", up_tx_valid, up_v_x[e % RING]));
        else if (up_tx_valid) begin
            if (up_tx_sop != up_s_x[e % RING] || up_tx_eop != up_e_x[e % RING] || up_tx_data != up_d_x[e % RING])
                fail("uplink beat wrong");
            if (up_tx_sop && up_tx_hdr != up_h_x[e % RING])
                fail("uplink header wrong");
            if (up_beats == 0)
                up_first = e;
            up_last = e;
            up_beats++;
        end
        up_v_x[e % RING] = 1'b0;
    endtask

    always @(negedge clk) begin
        if (rst_n) begin
            if (gnt_ur != 0 || end_drop != 0 || end_ur != 0)
                fail("a TLP is ended while every link is enabled and up");
            for (int i = 0; i < 5; i++)
                if (gnt_valid[i])
                    check_grant(i, cycle);
            check_outputs(cycle);
        end
    end

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------
    int traffic_on;
    int traffic_rate;               // percent per input and cycle
    int traffic_mix;                // 0 random, 1 single-beat only

    task automatic random_tlp(input int i);
        int r;
        int cls;
        int out;
        int len;
        int hdr;
        r   = $urandom_range(99);
        cls = (r < 40) ? P : (r < 65) ? NP : (r < 95) ? CPL : TCPL;
        out = $urandom_range(3);
        if (out >= i)
            out++;
        hdr = $urandom_range(1) ? 4 : 3;
        case (cls)
            P:       len = $urandom_range(1, 32);
            NP:      len = ($urandom_range(9) == 0) ? 1 : 0;
            CPL:     begin
                         len = $urandom_range(0, 32);
                         hdr = 3;
                     end
            default: begin
                         len = $urandom_range(1);
                         hdr = 3;
                     end
        endcase
        if (traffic_mix == 1)
            len = (cls == NP) ? 0 : $urandom_range(1, 5);
        void'(enqueue(i, cls, out, len, hdr));
    endtask

    always @(posedge clk) begin
        int e;
        e = cycle + 1;
        if (!rst_n) begin
            enq_valid      <= '0;
            enq_queue      <= '0;
            enq_slot       <= '0;
            enq_info       <= '0;
            fc_hdr_limit   <= '0;
            fc_data_limit  <= '0;
            txf_freed      <= '0;
            up_rx_cr_valid <= 1'b0;
            up_rx_cr_class <= 2'd0;
            up_rx_cr_data  <= 4'd0;
            bo_valid       <= '0;
            bo_sop         <= '0;
            bo_eop         <= '0;
            bo_hdr         <= '0;
            bo_data        <= '0;
        end else begin
            check_loads();
            if (traffic_on)
                for (int i = 0; i < 5; i++)
                    if ($urandom_range(99) < traffic_rate && pending(i) < 100)
                        random_tlp(i);
            drive_feed();
            drive_partners(e);
            drive_buffers(e);
        end
    end

    // ------------------------------------------------------------------------
    // Test control
    // ------------------------------------------------------------------------
    task automatic reset_model();
        for (int i = 0; i < 5; i++) begin
            for (int s = 0; s < SLOTS; s++) begin
                s_state[i][s]    = FREE;
                s_free_at[i][s]  = 0;
                s_grant_at[i][s] = -1;
            end
            for (int q = 0; q < 4; q++) begin
                queue_head[i][q] = 0;
                queue_size[i][q] = 0;
                waiting[i][q]    = 0;
                last_enq[i][q]   = -1;
            end
            feed_head[i]    = 0;
            feed_size[i]    = 0;
            feed_now[i]     = -1;
            fed[i]          = 0;
            arrival[i]      = 0;
            parity[i]       = 0;
            loaded_np[i]    = 0;
            loaded_tcpl[i]  = 0;
            loaded_all[i]   = 0;
            cleared_np[i]   = 0;
            cleared_tcpl[i] = 0;
            cleared_all[i]  = 0;
            out_next[i]     = 0;
            in_next[i]      = 0;
            in_macro[i]     = 0;
            in_data[i]      = 0;
            last_gnt_edge[i] = -10;
            last_gnt_class[i] = 0;
            grants_by_in[i] = 0;
            grants_by_out[i] = 0;
            for (int q = 0; q < 4; q++)
                grants_by_class[i][q] = 0;
            grant_count[i]    = 0;
            in_grant_count[i] = 0;
            for (int t = 0; t < RING; t++) begin
                bo_v[i][t]   = 1'b0;
                bo_s[i][t]   = 1'b0;
                bo_e[i][t]   = 1'b0;
                bo_h[i][t]   = '0;
                bo_d[i][t]   = '0;
                xo_v_x[i][t] = 1'b0;
            end
        end
        for (int t = 0; t < RING; t++)
            up_v_x[t] = 1'b0;
        for (int o = 0; o < 5; o++)
            for (int c = 0; c < 3; c++) begin
                lim_h[o][c]    = 0;
                lim_d[o][c]    = 0;
                used_h[o][c]   = 0;
                used_d[o][c]   = 0;
                withhold[o][c] = 0;
                init_h[o][c]   = 32;
                init_d[o][c]   = 256;
                last_grant[o][c] = -100;
                for (int t = 0; t < RING; t++) begin
                    due_h[o][c][t]    = 0;
                    due_d[o][c][t]    = 0;
                    lim_h_at[o][c][t] = 0;
                    lim_d_at[o][c][t] = 0;
                end
            end
        up_queue_class.delete();
        up_queue_data.delete();
        for (int o = 0; o < 4; o++) begin
            fifo_fill[o] = 0;
            drain_acc[o] = 0;
            link_open[o] = 1;
            for (int t = 0; t < RING; t++) begin
                fifo_write[o][t] = 0;
                fifo_freed[o][t] = 0;
            end
        end
        return_delay = 12;
        auto_return  = 1;
        drain_num    = 5;
        drain_den    = 8;
        traffic_on   = 0;
        traffic_rate = 0;
        traffic_mix  = 0;
        grants_total = 0;
        pass_np      = 0;
        up_beats     = 0;
        up_first     = 0;
        up_last      = 0;
    endtask

    task automatic start(input string name);
        rst_n         <= 1'b0;
        tx_ok         <= 4'hf;
        tx_restart    <= 4'h0;
        adv_init_done <= 1'b0;
        reset_model();
        repeat (4) @(negedge clk);
        rst_n <= 1'b1;
        repeat (2) @(negedge clk);
        adv_init_done <= 1'b1;
        @(negedge clk);
        $display("--- %s at cycle %0d", name, cycle);
    endtask

    // Initial credits of every output, as the partners advertise them
    task automatic advertise();
        for (int o = 0; o < 5; o++)
            for (int c = 0; c < 3; c++)
                return_credits(o, c, init_h[o][c], init_d[o][c]);
    endtask

    task automatic wait_drained(input int limit, input string name);
        int t;
        t = 0;
        while (pending_all() > 0 && t < limit) begin
            @(negedge clk);
            t++;
        end
        if (pending_all() > 0)
            fail($sformatf("%s: %0d TLPs still waiting after %0d cycles", name, pending_all(), limit));
        repeat (12) @(negedge clk);
    endtask

    task automatic wait_granted(input int i, input int slot, input int limit, output int g);
        int t;
        t = 0;
        while (s_state[i][slot] != GRANTED && t < limit) begin
            @(negedge clk);
            t++;
        end
        #0.1;
        g = s_grant_at[i][slot];
    endtask

    function automatic int last_slot(input int i, input int cls);
        return last_enq[i][cls];
    endfunction

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // Random traffic from all inputs under credit stalls
    task automatic test_random(input int cycles);
        int stall_o;
        int stall_c;
        int stall_link;
        start("random traffic");
        for (int o = 0; o < 5; o++)
            for (int c = 0; c < 3; c++) begin
                init_h[o][c] = $urandom_range(4, 32);
                init_d[o][c] = $urandom_range(32, 300);
            end
        advertise();
        traffic_on   = 1;
        traffic_rate = 35;
        return_delay = 20;
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            if (t % 97 == 0) begin
                stall_o = $urandom_range(4);
                stall_c = $urandom_range(2);
                withhold[stall_o][stall_c] = 1;
            end
            if (t % 97 == 60)
                withhold[stall_o][stall_c] = 0;
            if (t % 211 == 0) begin
                stall_link = $urandom_range(3);
                link_open[stall_link] = 0;
            end
            if (t % 211 == 80)
                link_open[stall_link] = 1;
        end
        traffic_on = 0;
        for (int o = 0; o < 5; o++) begin
            for (int c = 0; c < 3; c++)
                withhold[o][c] = 0;
            if (o < 4)
                link_open[o] = 1;
        end
        wait_drained(6000, "random traffic");
        $display("    %0d grants, %0d passes of a waiting NP", grants_total, pass_np);
        if (pass_np == 0)
            fail("random traffic: no P or CPL passed a waiting NP");
        if (grants_total < cycles / 2)
            fail($sformatf("random traffic: %0d grants in %0d cycles", grants_total, cycles));
    endtask

    // Review R1: NP with no credit fills the window, P and CPL still pass
    task automatic test_np_cap();
        int g;
        int slot_p;
        int slot_c;
        start("NP cap and TCPL cap");
        init_h[4][NP] = 0;
        init_d[4][NP] = 0;
        init_h[1][CPL] = 0;
        init_d[1][CPL] = 0;
        advertise();
        @(negedge clk);
        for (int k = 0; k < 20; k++)
            void'(enqueue(0, NP, 4, 0, 3));
        void'(enqueue(0, P, 4, 16, 4));
        slot_p = last_slot(0, P);
        void'(enqueue(0, CPL, 4, 8, 3));
        slot_c = last_slot(0, CPL);
        for (int k = 0; k < 6; k++)
            void'(enqueue(1, TCPL, 1, 1, 3));
        void'(enqueue(1, P, 2, 4, 3));
        wait_granted(0, slot_p, 200, g);
        if (g < 0)
            fail("R1: posted request never passes the blocked non-posted requests");
        wait_granted(0, slot_c, 200, g);
        if (g < 0)
            fail("R1: completion never passes the blocked non-posted requests");
        repeat (30) @(negedge clk);
        if (grants_by_in[1] != 1)
            fail($sformatf("TCPL cap: %0d grants from input 1, expected the posted one only", grants_by_in[1]));
        if (pending(0) != 20)
            fail($sformatf("R1: %0d TLPs wait at input 0, expected the 20 NP", pending(0)));
        return_credits(4, NP, 20, 0);
        return_credits(1, CPL, 6, 6);
        wait_drained(400, "NP cap");
    endtask

    // Review R4 and C3: one grant a cycle from one input to one output
    task automatic test_back_to_back();
        int first;
        int last;
        int added;
        start("back-to-back single-beat grants");
        init_h[4][P]   = 0;
        init_d[4][P]   = 0;
        init_h[4][NP]  = 32;
        init_h[4][CPL] = 32;
        init_d[4][CPL] = 200;
        advertise();
        return_delay = 6;
        repeat (100) @(negedge clk);

        // Header-only requests, then single-beat completions
        added = 0;
        while (added < 1000) begin
            @(negedge clk);
            while (added < 1000 && pending(0) < 40) begin
                if (added < 200)
                    added += enqueue(0, NP, 4, 0, 3);
                else
                    added += enqueue(0, CPL, 4, 8, 3);
            end
        end
        wait_drained(2000, "back-to-back");
        first = in_grant_cycles[0][0];
        last  = in_grant_cycles[0][in_grant_count[0] - 1];
        $display("    %0d grants from input 0 in %0d cycles, %0d uplink beats in %0d cycles",
                 grants_by_in[0], last - first + 1, up_beats, up_last - up_first + 1);
        if (grants_by_in[0] != 1000 || last - first + 1 != 1000)
            fail("review C3: not one grant a cycle");
        if (up_beats != 1000 || up_last - up_first + 1 != 1000)
            fail("review C3: uplink not one beat a cycle");
    endtask

    // A credit returned at edge e is granted at edge e+2
    task automatic test_credit_timing();
        int g;
        int e;
        int slot;
        start("credit return to grant");
        auto_return = 0;
        for (int c = 0; c < 3; c++) begin
            init_h[2][c] = 0;
            init_d[2][c] = 0;
            init_h[4][c] = 0;
            init_d[4][c] = 0;
        end
        advertise();
        @(negedge clk);

        // Link 2: limit raised at the handshake output
        for (int k = 0; k < 4; k++) begin
            void'(enqueue(0, P, 2, 16, 4));
            slot = last_slot(0, P);
            repeat (20) @(negedge clk);
            if (s_state[0][slot] == GRANTED)
                fail("credit timing: link grant without credit");
            @(negedge clk);
            e = cycle + 1;
            return_credits(2, P, 1, (k == 3) ? 3 : 4);
            wait_granted(0, slot, 10, g);
            if (k < 3 && g != e + 2)
                fail($sformatf("credit timing: link credit of edge %0d granted at %0d", e, g));
            if (k == 3 && g >= 0)
                fail("credit timing: link grant with one data credit short");
            if (k == 3)
                return_credits(2, P, 0, 1);
        end
        wait_drained(50, "credit timing link");

        // Uplink: increment at the port register
        for (int k = 0; k < 3; k++) begin
            void'(enqueue(1, CPL, 4, 8, 3));
            slot = last_slot(1, CPL);
            repeat (20) @(negedge clk);
            if (s_state[1][slot] == GRANTED)
                fail("credit timing: uplink grant without credit");
            @(negedge clk);
            e = cycle + 1;
            return_credits(4, CPL, 1, 2);
            wait_granted(1, slot, 10, g);
            if (g != e + 3)
                fail($sformatf("credit timing: uplink credit driven at %0d (registered at %0d) granted at %0d", e, e + 1, g));
        end
        wait_drained(50, "credit timing uplink");
    endtask

    // Review C2: a link output stays busy for the TLP's FIFO entries
    task automatic test_link_busy();
        int gap_bad;
        start("link output busy for entries");
        advertise();
        drain_num = 1;
        drain_den = 1;
        return_delay = 6;
        @(negedge clk);
        for (int k = 0; k < 24; k++)
            void'(enqueue(3, P, 1, 16, 4));
        for (int k = 0; k < 24; k++)
            void'(enqueue(2, CPL, 4, 32, 3));
        wait_drained(400, "link busy");
        gap_bad = 0;
        for (int k = 1; k < grant_count[1]; k++)
            if (grant_cycles[1][k] - grant_cycles[1][k-1] != 3)
                gap_bad++;
        for (int k = 1; k < grant_count[4]; k++)
            if (grant_cycles[4][k] - grant_cycles[4][k-1] != 4)
                gap_bad++;
        $display("    link 1: %0d grants, uplink: %0d grants, %0d gaps off", grant_count[1], grant_count[4], gap_bad);
        if (gap_bad != 0)
            fail("review C2: grants not spaced by entries (link) or beats (uplink)");
    endtask

    // Wavefront fairness under a five-cycle output period
    task automatic test_fairness();
        int least;
        int most;
        start("wavefront fairness");
        for (int c = 0; c < 3; c++) begin
            init_h[3][c] = 64;
            init_d[3][c] = 1024;
        end
        advertise();
        drain_num = 1;
        drain_den = 1;
        return_delay = 6;
        @(negedge clk);
        for (int t = 0; t < 2000; t++) begin
            @(negedge clk);
            for (int i = 0; i < 5; i++)
                if (i != 3 && pending(i) < 12)
                    void'(enqueue(i, P, 3, 32, 4));
        end
        least = 1 << 30;
        most  = 0;
        for (int i = 0; i < 5; i++)
            if (i != 3) begin
                if (grants_by_in[i] < least)
                    least = grants_by_in[i];
                if (grants_by_in[i] > most)
                    most = grants_by_in[i];
            end
        $display("    grants to link 3 by input: %0d %0d %0d - %0d", grants_by_in[0], grants_by_in[1], grants_by_in[2], grants_by_in[4]);
        // A contender whose diagonal follows one that does not request takes
        // that diagonal's turns as well, so shares range from 1/5 to 2/5.
        if (least * 100 < (grants_by_out[3] * 15) || most * 100 > (grants_by_out[3] * 45))
            fail($sformatf("fairness: shares from %0d to %0d of %0d grants", least, most, grants_by_out[3]));
        traffic_on = 0;
        wait_drained(2000, "fairness");
    endtask

    // Rotating class choice at one input and output, with the window backed
    // up behind two-beat completions
    task automatic test_class_share();
        int np_grants;
        int cpl_grants;
        start("class rotation");
        for (int c = 0; c < 3; c++) begin
            init_h[2][c] = 0;
            init_d[2][c] = 0;
        end
        advertise();
        return_delay = 6;
        repeat (100) @(negedge clk);
        np_grants  = 0;
        cpl_grants = 0;
        for (int t = 0; t < 600; t++) begin
            @(negedge clk);
            if (waiting[0][NP] < 4)
                void'(enqueue(0, NP, 4, 0, 3));
            if (waiting[0][CPL] < 4)
                void'(enqueue(0, CPL, 4, 16, 3));
        end
        np_grants  = grants_by_class[0][NP];
        cpl_grants = grants_by_class[0][CPL];
        $display("    %0d grants from input 0, %0d NP and %0d CPL", grants_by_in[0], np_grants, cpl_grants);
        if (np_grants * 10 < (np_grants + cpl_grants) * 4 || cpl_grants * 10 < (np_grants + cpl_grants) * 4)
            fail("class rotation: NP and CPL do not share the output");
        wait_drained(400, "class rotation");

        // A window full of both classes when link 2 gets its credits at once
        for (int k = 0; k < 8; k++) begin
            void'(enqueue(1, NP, 2, 0, 3));
            void'(enqueue(1, CPL, 2, 8, 3));
        end
        repeat (40) @(negedge clk);
        for (int c = 0; c < 3; c++) begin
            lim_h[2][c] = (lim_h[2][c] + 16) % 256;
            lim_d[2][c] = (lim_d[2][c] + 64) % 4096;
        end
        wait_drained(200, "class rotation burst");
        np_grants  = 0;
        cpl_grants = 0;
        for (int s = 0; s < SLOTS; s++)
            if (s_state[1][s] == GRANTED && s_grant_at[1][s] <= in_grant_cycles[1][7]) begin
                if (s_class[1][s] == NP)
                    np_grants++;
                else
                    cpl_grants++;
            end
        $display("    first 8 grants of the burst: %0d NP and %0d CPL", np_grants, cpl_grants);
        if (np_grants < 3 || cpl_grants < 3)
            fail("class rotation: one class takes the burst");
    endtask

    // Link not ready and restart: no grants, then counts from zero
    task automatic test_restart();
        int earlier;
        start("link not ready and restart");
        advertise();
        @(negedge clk);
        for (int k = 0; k < 10; k++)
            void'(enqueue(1, P, 0, 8, 3));
        while (grants_by_out[0] < 3)
            @(negedge clk);
        tx_ok <= 4'he;
        earlier = grants_by_out[0];
        repeat (5) @(negedge clk);
        earlier = grants_by_out[0];
        repeat (80) @(negedge clk);
        if (grants_by_out[0] != earlier)
            fail("restart: grants to a link that is not ready");
        if (fifo_fill[0] != 0)
            fail("restart: TX FIFO not drained before the restart");

        // New session: limits read zero until the partner's first update
        for (int c = 0; c < 3; c++) begin
            lim_h[0][c]  = 0;
            lim_d[0][c]  = 0;
            used_h[0][c] = 0;
            used_d[0][c] = 0;
        end
        @(negedge clk);
        tx_ok      <= 4'hf;
        tx_restart <= 4'h1;
        @(negedge clk);
        tx_restart <= 4'h0;
        repeat (20) @(negedge clk);
        if (grants_by_out[0] != earlier)
            fail("restart: grants before the partner's first update");
        auto_return = 0;
        return_credits(0, P, 3, 6);
        repeat (40) @(negedge clk);
        if (grants_by_out[0] != earlier + 3)
            fail($sformatf("restart: %0d grants on three header credits", grants_by_out[0] - earlier));
        auto_return = 1;
        return_credits(0, P, 32, 256);
        wait_drained(200, "restart");
    endtask

    // Back-to-back grants to one group at the edge of its credit or space
    task automatic test_boundary();
        start("credit and space boundaries");
        auto_return = 0;
        init_h[4][CPL] = 8;
        init_d[4][CPL] = 3;
        init_h[1][P]   = 1;
        init_d[1][P]   = 64;
        advertise();
        link_open[0] = 0;
        repeat (40) @(negedge clk);

        // Uplink: two single-beat completions, data credit for one
        void'(enqueue(0, CPL, 4, 8, 3));
        void'(enqueue(1, CPL, 4, 8, 3));

        // Link 1: two one-DW writes, header credit for one
        void'(enqueue(0, P, 1, 1, 3));
        void'(enqueue(2, P, 1, 1, 3));

        // Link 0 with its FIFO stopped: one-entry TLPs until the room left
        // holds one largest TLP. A one-entry TLP granted then leaves no such
        // room for a five-entry TLP that follows it by one edge.
        for (int k = 0; k < TX_ENTRIES - 5; k++)
            void'(enqueue(3, NP, 0, 0, 3));
        repeat (60) @(negedge clk);
        void'(enqueue(3, NP, 0, 0, 3));
        @(negedge clk);
        void'(enqueue(2, P, 0, 32, 4));
        repeat (40) @(negedge clk);
        if (grants_by_out[4] != 1)
            fail($sformatf("boundary: %0d uplink grants on data credit for one", grants_by_out[4]));
        if (grants_by_out[1] != 1)
            fail($sformatf("boundary: %0d link 1 grants on header credit for one", grants_by_out[1]));
        if (grants_by_out[0] != TX_ENTRIES - 4)
            fail($sformatf("boundary: %0d link 0 grants with room for %0d entries", grants_by_out[0], TX_ENTRIES));
        $display("    link 0 FIFO holds %0d entries with its link stopped", fifo_fill[0]);
        return_credits(4, CPL, 1, 1);
        return_credits(1, P, 1, 0);
        auto_return = 1;
        link_open[0] = 1;
        wait_drained(400, "boundary");
    endtask

    // Same read macro: a grant waits one cycle for a read turn
    task automatic test_macro();
        int g1;
        int g2;
        start("read macro turn");
        for (int o = 0; o < 4; o++) begin
            init_h[o][P] = 0;
            init_d[o][P] = 0;
        end
        advertise();
        @(negedge clk);
        void'(enqueue(2, P, 1, 8, 3));    // first beat in macro 0
        void'(enqueue(2, P, 0, 8, 3));    // macro 1, left without credit
        void'(enqueue(2, P, 3, 8, 3));    // macro 0 again
        repeat (20) @(negedge clk);
        return_credits(1, P, 1, 2);
        return_credits(3, P, 1, 2);
        repeat (20) @(negedge clk);
        if (in_grant_count[2] != 2)
            fail($sformatf("macro: %0d grants, expected 2", in_grant_count[2]));
        else begin
            g1 = in_grant_cycles[2][0];
            g2 = in_grant_cycles[2][1];
            $display("    grants at %0d and %0d", g1, g2);
            if (g2 - g1 != 2)
                fail($sformatf("macro: grants %0d cycles apart, expected 2", g2 - g1));
        end
        return_credits(0, P, 4, 32);
        wait_drained(100, "macro");
    endtask

    // Single-beat posted requests, one a cycle while few wait
    task automatic stream_posted(input int i, input int o, input int count);
        int added;
        added = 0;
        while (added < count) begin
            @(negedge clk);
            if (feed_size[i] == 0 && waiting[i][P] < 8)
                added += enqueue(i, P, o, 1, 3);
        end
    endtask

    // Review A2: NP and TCPL heads held back by their window caps while 128
    // or more later TLPs arrive still load in arrival order
    task automatic test_arrival_age();
        start("held heads and arrival order");
        init_h[0][CPL] = 0;
        init_d[0][CPL] = 0;
        advertise();
        return_delay = 6;
        @(negedge clk);

        // A tile completion waits behind its cap while 150 writes pass
        for (int k = 0; k < 3; k++)
            void'(enqueue(0, TCPL, 0, 0, 3));
        stream_posted(0, 1, 150);
        return_credits(0, CPL, 3, 0);
        stream_posted(0, 1, 20);
        wait_drained(600, "held tile completion");

        // Held NP and TCPL heads, then a posted request and a completion
        // queued behind a full window. Mod 256 the three heads compare in a
        // circle and none would load.
        start("held heads behind a full window");
        init_h[0][CPL] = 0;
        init_d[0][CPL] = 0;
        init_h[2][P]   = 0;
        init_d[2][P]   = 0;
        init_h[4][NP]  = 0;
        init_d[4][NP]  = 0;
        advertise();
        return_delay = 6;
        @(negedge clk);
        for (int k = 0; k < W - 3; k++)
            void'(enqueue(0, NP, 4, 0, 3));
        for (int k = 0; k < 3; k++)
            void'(enqueue(0, TCPL, 0, 0, 3));
        stream_posted(0, 1, 100);
        for (int k = 0; k < 2; k++)
            void'(enqueue(0, P, 2, 1, 3));
        repeat (40) @(negedge clk);
        if (loaded_all[0] - cleared_all[0] != W)
            fail($sformatf("held heads: %0d window entries, expected %0d", loaded_all[0] - cleared_all[0], W));
        for (int k = 0; k < 41; k++)
            void'(enqueue(0, P, (k == 0) ? 2 : 1, 1, 3));
        void'(enqueue(0, CPL, 3, 0, 3));
        repeat (60) @(negedge clk);
        return_credits(4, NP, W, 0);
        return_credits(0, CPL, 3, 0);
        repeat (40) @(negedge clk);
        return_credits(2, P, 8, 8);
        wait_drained(600, "held heads behind a full window");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        string test;
        int    seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        if (!$value$plusargs("test=%s", test))
            test = "all";

        if (test == "all" || test == "random")
            test_random(4000);
        if (test == "all" || test == "np_cap")
            test_np_cap();
        if (test == "all" || test == "back_to_back")
            test_back_to_back();
        if (test == "all" || test == "credit_timing")
            test_credit_timing();
        if (test == "all" || test == "link_busy")
            test_link_busy();
        if (test == "all" || test == "fairness")
            test_fairness();
        if (test == "all" || test == "class_share")
            test_class_share();
        if (test == "all" || test == "restart")
            test_restart();
        if (test == "all" || test == "boundary")
            test_boundary();
        if (test == "all" || test == "macro")
            test_macro();
        if (test == "all" || test == "arrival_age")
            test_arrival_age();

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

endmodule
