// ----------------------------------------------------------------------------
// link_rx.v     Link receive port, entry FIFO and credit crossing
// ----------------------------------------------------------------------------
module link_rx (
    input              clk,
    input              rst_n,
    input              link_clk,
    input              link_rst_n,
    input              scan_en,

    // Link port, link_clk
    input              port_valid,
    input              port_sop,
    input              port_eop,
    input      [127:0] port_data,
    input              port_fc_valid,
    input      [1:0]   port_fc_class,
    input      [7:0]   port_fc_hdr,
    input      [11:0]  port_fc_data,
    output reg         port_ready,

    // Receive entries to the parser, core_clk
    output reg         rx_valid,
    output reg         rx_sop,
    output reg         rx_eop,
    output reg         rx_two,
    output reg [255:0] rx_data,
    output reg         rx_restart,

    // Partner limits and transmit session to the scheduler, core_clk
    output reg [23:0]  fc_hdr_limit,
    output reg [35:0]  fc_data_limit,
    output reg         tx_ok,
    output reg         tx_restart,

    // Session state shared with link_tx
    input              partner_ready,
    input              adv_sent,
    output             rx_write_run,
    output             rx_ready_fall,
    output reg         fc_current,
    input              tx_write_run,
    output             rx_read_run
);

    // FIFO flush states, writer side on link_clk
    localparam [1:0] W_RUN   = 2'd0;
    localparam [1:0] W_STOP  = 2'd1;
    localparam [1:0] W_CLEAR = 2'd2;

    // FIFO flush states, reader side on core_clk; bit 0 is the request
    localparam [2:0] R_RUN   = 3'd0;
    localparam [2:0] R_DRAIN = 3'd4;
    localparam [2:0] R_REQ   = 3'd1;
    localparam [2:0] R_CLEAR = 3'd3;
    localparam [2:0] R_DONE  = 3'd2;

    // ========================================================================
    // Link side
    // ========================================================================

    // Port input registers
    reg         in_valid;
    reg         in_sop;
    reg         in_eop;
    reg [127:0] in_data;
    reg         in_fc_valid;
    reg [1:0]   in_fc_class;
    reg [7:0]   in_fc_hdr;
    reg [11:0]  in_fc_data;

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            in_valid    <= 1'b0;
            in_fc_valid <= 1'b0;
        end else begin
            in_valid    <= port_valid;
            in_fc_valid <= port_fc_valid;
        end
    end

    always @(posedge link_clk) begin
        in_sop      <= port_sop;
        in_eop      <= port_eop;
        in_data     <= port_data;
        in_fc_class <= port_fc_class;
        in_fc_hdr   <= port_fc_hdr;
        in_fc_data  <= port_fc_data;
    end

    // Partner ready history
    reg partner_ready_last;

    always @(posedge link_clk) begin
        partner_ready_last <= partner_ready;
    end

    wire partner_drop = partner_ready_last && !partner_ready;

    // Handshake lanes from core_clk
    // These lanes follow the core side through a link reset, so they have no
    // reset of their own: a cleared copy would show a stale acknowledge.
    wire core_rst_seen_n;
    wire rd_req_seen;
    wire fc_ack_seen;
    wire rd_req;
    reg  fc_ack;

    sync_2ff #(.WIDTH(3)) u_core_lane_sync (
        .clk   (link_clk),
        .rst_n (1'b1),
        .d     ({rst_n, rd_req, fc_ack}),
        .q     ({core_rst_seen_n, rd_req_seen, fc_ack_seen})
    );

    wire link_both_rst = !link_rst_n && !core_rst_seen_n;

    // ------------------------------------------------------------------------
    // FIFO flush, writer side
    // ------------------------------------------------------------------------

    // The receive session ends when the tile's ready falls. The half in the
    // input register was sent while ready was still high, so the writer
    // takes it in this cycle and stops at the next edge. A link reset stops
    // the writer at its first edge, after the half sampled before it.
    reg       ready_last;
    wire      ready_dropped = ready_last && !port_ready;
    wire      wr_trigger    = !link_rst_n || ready_dropped;
    reg [1:0] wr_state;
    reg [1:0] wr_state_next;
    reg       wr_need;
    reg       wr_ack;

    always @(*) begin
        wr_state_next = wr_state;
        case (wr_state)
            W_RUN: begin
                if (wr_trigger || rd_req_seen) begin
                    wr_state_next = W_STOP;
                end
            end
            W_STOP: begin
                if (rd_req_seen) begin
                    wr_state_next = W_CLEAR;
                end
            end
            default: begin
                if (!rd_req_seen) begin
                    wr_state_next = link_rst_n ? W_RUN : W_STOP;
                end
            end
        endcase
        if (link_both_rst) begin
            wr_state_next = W_CLEAR;
        end
    end

    always @(posedge link_clk) begin
        wr_state <= wr_state_next;
        wr_need  <= (wr_state_next == W_STOP) || !link_rst_n;
        wr_ack   <= wr_state[1];
    end

    assign rx_write_run = (wr_state == W_RUN);

    wire wr_active = rx_write_run && !rd_req_seen;
    wire wr_clear  = link_both_rst || ((wr_state == W_STOP) && rd_req_seen);

    // ------------------------------------------------------------------------
    // Entry packing
    // ------------------------------------------------------------------------

    reg       rx_open;
    reg       half_held;
    reg       held_sop;
    reg [3:0] wr_bin;
    reg [3:0] wr_gray;

    // A half in the input register was on the pins in the cycle before, so
    // it counts when ready was high in that cycle.
    wire in_ready    = ready_last;
    wire take        = in_valid && in_ready && wr_active && (in_sop || rx_open);
    wire first_half  = !half_held || in_sop;
    wire lo_write    = take && first_half;
    wire hi_write    = take && !first_half;
    wire entry_write = take && (!first_half || in_eop);
    wire entry_sop   = first_half ? in_sop : held_sop;

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            ready_last <= 1'b0;
        end else begin
            ready_last <= port_ready;
        end
    end

    always @(posedge link_clk) begin
        if (!wr_active || !in_ready || wr_trigger) begin
            rx_open   <= 1'b0;
            half_held <= 1'b0;
        end else if (take) begin
            rx_open   <= !in_eop;
            half_held <= first_half && !in_eop;
        end
    end

    always @(posedge link_clk) begin
        if (lo_write) begin
            held_sop <= in_sop;
        end
    end

    // Write pointer, published in Gray code
    wire [3:0] wr_bin_inc   = wr_bin + 4'd1;
    wire [3:0] wr_gray_inc  = wr_bin_inc ^ (wr_bin_inc >> 1);
    wire [3:0] wr_gray_next = wr_clear ? 4'd0 : (entry_write ? wr_gray_inc : wr_gray);

    always @(posedge link_clk) begin
        if (wr_clear) begin
            wr_bin <= 4'd0;
        end else if (entry_write) begin
            wr_bin <= wr_bin_inc;
        end
    end

    always @(posedge link_clk) begin
        wr_gray <= wr_gray_next;
    end

    // ------------------------------------------------------------------------
    // Entry store
    // ------------------------------------------------------------------------

    // Each half of an entry has its own clock gate, so half 0 is written as
    // it arrives and the entry is published with its last half.
    wire [127:0] store_lo   [0:7];
    wire [127:0] store_hi   [0:7];
    wire [2:0]   store_flag [0:7];

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_store
            wire         lo_clk;
            wire         hi_clk;
            reg  [127:0] lo;
            reg  [127:0] hi;
            reg  [2:0]   flag;

            clk_gate u_lo_gate (
                .clk     (link_clk),
                .en      (lo_write && (wr_bin[2:0] == entry)),
                .test_en (scan_en),
                .gclk    (lo_clk)
            );

            clk_gate u_hi_gate (
                .clk     (link_clk),
                .en      (hi_write && (wr_bin[2:0] == entry)),
                .test_en (scan_en),
                .gclk    (hi_clk)
            );

            always @(posedge lo_clk) begin
                lo <= in_data;
            end

            always @(posedge hi_clk) begin
                hi <= in_data;
            end

            // sop, eop, two
            always @(posedge link_clk) begin
                if (entry_write && (wr_bin[2:0] == entry)) begin
                    flag <= {entry_sop, in_eop, !first_half};
                end
            end

            assign store_lo[entry]   = lo;
            assign store_hi[entry]   = hi;
            assign store_flag[entry] = flag;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Partner limits
    // ------------------------------------------------------------------------

    // A session ends when the tile's ready falls or the partner's does. The
    // partner may still send updates of the ended session for two cycles
    // after it samples the fall, so updates are dropped for five cycles.
    reg  [2:0] mute_count;
    wire       limits_end    = ready_dropped || partner_drop;
    wire       mute          = limits_end || (mute_count != 3'd0);

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            mute_count <= 3'd0;
        end else if (limits_end) begin
            mute_count <= 3'd4;
        end else if (mute_count != 3'd0) begin
            mute_count <= mute_count - 3'd1;
        end
    end

    // Newest limit of each class
    wire [23:0] shadow_hdr;
    wire [35:0] shadow_data;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_shadow
            reg  [7:0]  hdr;
            reg  [11:0] data;
            wire        update = in_fc_valid && (in_fc_class == c);

            always @(posedge link_clk) begin
                if (!link_rst_n || mute) begin
                    hdr  <= 8'd0;
                    data <= 12'd0;
                end else if (update) begin
                    hdr  <= in_fc_hdr;
                    data <= in_fc_data;
                end
            end

            assign shadow_hdr[8*c +: 8]   = hdr;
            assign shadow_data[12*c +: 12] = data;
        end
    endgenerate

    // Limit transfer to core_clk, launched again as soon as the last one
    // completes. The held copy stays still while the request is up.
    reg        fc_req;
    reg        fc_fresh;
    reg [23:0] held_hdr;
    reg [35:0] held_data;

    wire fc_launch = !fc_req && !fc_ack_seen;
    wire fc_done   = fc_req && fc_ack_seen;
    wire held_clk;

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            fc_req <= 1'b0;
        end else if (fc_launch) begin
            fc_req <= 1'b1;
        end else if (fc_done) begin
            fc_req <= 1'b0;
        end
    end

    // fc_current: a transfer launched in this transmit session has landed
    always @(posedge link_clk) begin
        if (!link_rst_n || mute) begin
            fc_fresh   <= 1'b0;
            fc_current <= 1'b0;
        end else begin
            if (fc_launch) begin
                fc_fresh <= 1'b1;
            end
            if (fc_done && fc_fresh) begin
                fc_current <= 1'b1;
            end
        end
    end

    clk_gate u_held_gate (
        .clk     (link_clk),
        .en      (fc_launch),
        .test_en (scan_en),
        .gclk    (held_clk)
    );

    always @(posedge held_clk) begin
        held_hdr  <= shadow_hdr;
        held_data <= shadow_data;
    end

    // Ready port register: low while the partner is not ready, and low
    // within four cycles of a core reset through its synchronizer.
    wire ready_next = link_rst_n && rx_write_run && adv_sent && partner_ready && core_rst_seen_n;

    assign rx_ready_fall = port_ready && !ready_next;

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            port_ready <= 1'b0;
        end else begin
            port_ready <= ready_next;
        end
    end

    // ========================================================================
    // Core side
    // ========================================================================

    // Handshake lanes from link_clk
    wire link_rst_seen_n;
    wire wr_need_seen;
    wire wr_ack_seen;
    wire fc_req_seen;

    sync_2ff #(.WIDTH(3)) u_link_lane_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     ({link_rst_n, wr_need, wr_ack}),
        .q     ({link_rst_seen_n, wr_need_seen, wr_ack_seen})
    );

    sync_2ff #(.WIDTH(1)) u_fc_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fc_req),
        .q     (fc_req_seen)
    );

    wire core_both_rst = !rst_n && !link_rst_seen_n;

    // ------------------------------------------------------------------------
    // FIFO flush, reader side
    // ------------------------------------------------------------------------

    // Entries already published are read out before the flush request, so
    // a TLP taken whole before the session ended reaches the parser. The
    // writer publishes its last entry at the latest with the edge that raises
    // the need, and the drain starts one edge after the need is seen, so the
    // pointer copy is final there even if its synchronizer resolved late.
    reg [2:0] rd_state;
    reg [2:0] rd_state_next;
    wire      drain_done;

    always @(*) begin
        rd_state_next = rd_state;
        case (rd_state)
            R_RUN: begin
                if (!rst_n) begin
                    rd_state_next = R_REQ;
                end else if (wr_need_seen) begin
                    rd_state_next = R_DRAIN;
                end
            end
            R_DRAIN: begin
                if (!rst_n || drain_done) begin
                    rd_state_next = R_REQ;
                end
            end
            R_REQ: begin
                if (wr_ack_seen) begin
                    rd_state_next = R_CLEAR;
                end
            end
            R_CLEAR: begin
                if (rst_n && !wr_need_seen) begin
                    rd_state_next = R_DONE;
                end
            end
            default: begin
                if (!wr_ack_seen) begin
                    rd_state_next = R_RUN;
                end
            end
        endcase
        if (core_both_rst) begin
            rd_state_next = R_CLEAR;
        end
    end

    always @(posedge clk) begin
        rd_state <= rd_state_next;
    end

    assign rd_req      = rd_state[0];
    assign rx_read_run = (rd_state == R_RUN);

    wire rd_clear = core_both_rst || ((rd_state == R_REQ) && wr_ack_seen);

    // ------------------------------------------------------------------------
    // Entry read
    // ------------------------------------------------------------------------

    // The pointer copy is held at zero while the flush request is up, since
    // the writer clears its pointer in that time.
    wire [3:0] wr_view_gray;
    reg  [3:0] rd_bin;

    sync_2ff #(.WIDTH(4)) u_wr_ptr_sync (
        .clk   (clk),
        .rst_n (!rd_req),
        .d     (wr_gray),
        .q     (wr_view_gray)
    );

    wire [3:0] rd_gray = rd_bin ^ (rd_bin >> 1);
    wire       rd_open = rx_read_run || (rd_state == R_DRAIN);
    wire       rd_go   = rd_open && rst_n && (wr_view_gray != rd_gray);
    wire       rx_data_clk;

    assign drain_done = (wr_view_gray == rd_gray);

    always @(posedge clk) begin
        if (rd_clear) begin
            rd_bin <= 4'd0;
        end else if (rd_go) begin
            rd_bin <= rd_bin + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rx_valid <= 1'b0;
            rx_sop   <= 1'b0;
            rx_eop   <= 1'b0;
            rx_two   <= 1'b0;
        end else begin
            rx_valid <= rd_go;
            rx_sop   <= rd_go && store_flag[rd_bin[2:0]][2];
            rx_eop   <= rd_go && store_flag[rd_bin[2:0]][1];
            rx_two   <= rd_go && store_flag[rd_bin[2:0]][0];
        end
    end

    clk_gate u_rx_data_gate (
        .clk     (clk),
        .en      (rd_go),
        .test_en (scan_en),
        .gclk    (rx_data_clk)
    );

    always @(posedge rx_data_clk) begin
        rx_data <= {store_hi[rd_bin[2:0]], store_lo[rd_bin[2:0]]};
    end

    // Receive session start
    always @(posedge clk) begin
        if (!rst_n) begin
            rx_restart <= 1'b0;
        end else begin
            rx_restart <= (rd_state == R_DONE) && (rd_state_next == R_RUN);
        end
    end

    // ------------------------------------------------------------------------
    // Partner limits and transmit session
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            fc_ack        <= 1'b0;
            fc_hdr_limit  <= 24'd0;
            fc_data_limit <= 36'd0;
        end else if (fc_req_seen && !fc_ack) begin
            fc_ack        <= 1'b1;
            fc_hdr_limit  <= held_hdr;
            fc_data_limit <= held_data;
        end else if (!fc_req_seen) begin
            fc_ack        <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_ok      <= 1'b0;
            tx_restart <= 1'b0;
        end else begin
            tx_ok      <= tx_write_run;
            tx_restart <= tx_write_run && !tx_ok;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Published Gray pointer moves one bit an edge, and a clear that changes
    // it comes only while the reader holds its copy at zero or is in reset.
    // This side sees the core reset through its synchronizer, so the clear
    // forced in both resets can follow the core's release by three edges.
    // The pointer is then already zero, since the flush of the core reset
    // has cleared it and no half is taken until the next session.
    always @(posedge link_clk) begin
        if (link_rst_n && !wr_clear) begin
            assert (((wr_gray ^ wr_gray_next) & ((wr_gray ^ wr_gray_next) - 4'd1)) == 4'd0)
                else $error("link_rx: write pointer moved more than one Gray bit");
        end else if (wr_clear && (wr_gray != 4'd0)) begin
            assert (rd_req || !rst_n)
                else $error("link_rx: write pointer cleared while the reader runs");
        end
    end

    // The link side has no flow control, so a write must never land on an
    // entry that the running reader has not read yet.
    always @(posedge link_clk) begin
        if ((lo_write || hi_write) && rx_read_run && rst_n) begin
            assert ((wr_bin - rd_bin) < 4'd8)
                else $error("link_rx: receive FIFO overflow");
        end
    end

endmodule
