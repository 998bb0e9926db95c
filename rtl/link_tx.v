// ----------------------------------------------------------------------------
// link_tx.v     Link transmit port, egress formatter and entry FIFO
// ----------------------------------------------------------------------------
module link_tx #(
    parameter TX_ENTRIES = 17
) (
    input              clk,
    input              rst_n,
    input              link_clk,
    input              link_rst_n,
    input              scan_en,

    // Crossbar output, core_clk
    input              xo_valid,
    input              xo_sop,
    input              xo_eop,
    input      [127:0] xo_hdr,
    input      [255:0] xo_data,

    // FIFO space to the scheduler, core_clk
    output     [1:0]   txf_freed,

    // Advertised limits from slot_alloc, core_clk
    input      [23:0]  adv_hdr_limit,
    input      [35:0]  adv_data_limit,
    input              adv_init_done,

    // Link port, link_clk
    output reg         port_valid,
    output reg         port_sop,
    output reg         port_eop,
    output reg [127:0] port_data,
    output reg         port_fc_valid,
    output reg [1:0]   port_fc_class,
    output reg [7:0]   port_fc_hdr,
    output reg [11:0]  port_fc_data,
    input              port_ready,

    // Session state shared with link_rx
    output reg         partner_ready,
    output reg         adv_sent,
    input              rx_write_run,
    input              rx_ready,
    input              rx_ready_fall,
    input              fc_current,
    output             tx_write_run,
    input              rx_read_run
);

    // FIFO flush states, writer side on core_clk; bit 0 is the request
    localparam [1:0] W_RUN   = 2'd0;
    localparam [1:0] W_REQ   = 2'd1;
    localparam [1:0] W_CLEAR = 2'd3;
    localparam [1:0] W_DONE  = 2'd2;

    // FIFO flush states, reader side on link_clk
    localparam [1:0] R_RUN   = 2'd0;
    localparam [1:0] R_STOP  = 2'd1;
    localparam [1:0] R_CLEAR = 2'd2;

    // Core cycles from the end of sending until every granted TLP has reached
    // the FIFO: tx_ok falls one edge later, a grant may still come at that
    // edge, its entry 0 five edges after it, at most four more entries, and
    // six cycles of margin.
    localparam [4:0] DRAIN = 5'd16;

    // A FIFO pointer is a lap bit over the entry number, for 8 to 32
    // entries. The first lap takes the first TX_ENTRIES codes of the 6-bit
    // reflected Gray code and the second lap its last TX_ENTRIES codes, so
    // the step between the laps and the wrap change one bit like every other
    // step, and a cleared pointer is code 0.
    localparam [5:0] LAP_LENGTH = TX_ENTRIES;
    localparam [4:0] LAST_ENTRY = TX_ENTRIES - 1;
    localparam [4:0] LAP_SHIFT  = 32 - TX_ENTRIES;

    function [5:0] ptr_next;
        input [5:0] ptr;
        begin
            if (ptr[4:0] == LAST_ENTRY) begin
                ptr_next = {!ptr[5], 5'd0};
            end else begin
                ptr_next = ptr + 6'd1;
            end
        end
    endfunction

    function [5:0] ptr_to_gray;
        input [5:0] ptr;
        reg   [5:0] code;
        begin
            code        = {ptr[5], ptr[4:0] + (ptr[5] ? LAP_SHIFT : 5'd0)};
            ptr_to_gray = code ^ (code >> 1);
        end
    endfunction

    // Position of a Gray code in the reflected sequence
    function [5:0] gray_to_code;
        input [5:0] gray;
        integer     k;
        begin
            gray_to_code[5] = gray[5];
            for (k = 4; k >= 0; k = k - 1) begin
                gray_to_code[k] = gray_to_code[k+1] ^ gray[k];
            end
        end
    endfunction

    function [5:0] gray_to_ptr;
        input [5:0] gray;
        reg   [5:0] code;
        begin
            code        = gray_to_code(gray);
            gray_to_ptr = {code[5], code[4:0] - (code[5] ? LAP_SHIFT : 5'd0)};
        end
    endfunction

    // Pointer moved on by 1 to 8 entries
    function [5:0] ptr_ahead;
        input [5:0] ptr;
        input [3:0] count;
        reg   [5:0] slot;
        begin
            slot = {1'b0, ptr[4:0]} + {2'b00, count};
            if (slot >= LAP_LENGTH) begin
                ptr_ahead = {!ptr[5], slot[4:0] - LAP_LENGTH[4:0]};
            end else begin
                ptr_ahead = {ptr[5], slot[4:0]};
            end
        end
    endfunction

    // Entries from pointer back to pointer ahead
    function [5:0] ptr_span;
        input [5:0] ahead;
        input [5:0] back;
        begin
            ptr_span = {1'b0, ahead[4:0]} - {1'b0, back[4:0]} + ((ahead[5] != back[5]) ? LAP_LENGTH : 6'd0);
        end
    endfunction

    // Class after the last one sent, among those pending
    function [1:0] next_class;
        input [2:0] pending;
        input [1:0] last;
        begin
            case (last)
                2'd0:    next_class = pending[1] ? 2'd1 : (pending[2] ? 2'd2 : 2'd0);
                2'd1:    next_class = pending[2] ? 2'd2 : (pending[0] ? 2'd0 : 2'd1);
                default: next_class = pending[0] ? 2'd0 : (pending[1] ? 2'd1 : 2'd2);
            endcase
        end
    endfunction

    // ========================================================================
    // Core side
    // ========================================================================

    // Handshake lanes from link_clk
    // These lanes follow the link side through a core reset, so they have no
    // reset of their own: a cleared copy would show a stale acknowledge.
    wire link_rst_seen_n;
    wire rd_need_seen;
    wire rd_ack_seen;
    wire adv_req_seen;
    reg  rd_need;
    reg  rd_ack;
    reg  adv_req;

    sync_2ff #(.WIDTH(3)) u_link_lane_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     ({link_rst_n, rd_need, rd_ack}),
        .q     ({link_rst_seen_n, rd_need_seen, rd_ack_seen})
    );

    sync_2ff #(.WIDTH(1)) u_adv_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (adv_req),
        .q     (adv_req_seen)
    );

    wire core_both_rst = !rst_n && !link_rst_seen_n;

    // ------------------------------------------------------------------------
    // FIFO flush, writer side
    // ------------------------------------------------------------------------

    reg [1:0] wr_state;
    reg [1:0] wr_state_next;
    reg [4:0] drain_count;

    wire drained = drain_count[4];

    always @(*) begin
        wr_state_next = wr_state;
        case (wr_state)
            W_RUN: begin
                if (!rst_n || rd_need_seen) begin
                    wr_state_next = W_REQ;
                end
            end
            W_REQ: begin
                if (rd_ack_seen) begin
                    wr_state_next = W_CLEAR;
                end
            end
            W_CLEAR: begin
                if (rst_n && !rd_need_seen && drained) begin
                    wr_state_next = W_DONE;
                end
            end
            default: begin
                if (!rd_ack_seen) begin
                    wr_state_next = W_RUN;
                end
            end
        endcase
        if (core_both_rst) begin
            wr_state_next = W_CLEAR;
        end
    end

    always @(posedge clk) begin
        wr_state <= wr_state_next;
    end

    // A core reset also clears the egress pipeline, so nothing is left to
    // drain after it.
    always @(posedge clk) begin
        if (!rst_n) begin
            drain_count <= DRAIN;
        end else if (wr_state == W_RUN) begin
            drain_count <= 5'd0;
        end else if (!drained) begin
            drain_count <= drain_count + 5'd1;
        end
    end

    wire wr_req = wr_state[0];
    wire wr_clear = core_both_rst || ((wr_state == W_REQ) && rd_ack_seen);

    assign tx_write_run = (wr_state == W_RUN);

    // ------------------------------------------------------------------------
    // Egress formatter
    // ------------------------------------------------------------------------

    // TLP size from its header: 3 or 4 DW header, payload only with data
    wire       head_4dw     = xo_hdr[29];
    wire [5:0] payload_dw   = xo_hdr[30] ? xo_hdr[5:0] : 6'd0;
    wire [5:0] total_dw     = payload_dw + (head_4dw ? 6'd4 : 6'd3);
    wire [5:0] total_less   = total_dw - 6'd1;
    wire [2:0] entries      = total_less[5:3] + 3'd1;
    wire [2:0] last_dw      = total_less[2:0];
    wire [2:0] beats        = (payload_dw == 6'd0) ? 3'd1 : (payload_dw[5:3] + {2'b00, |payload_dw[2:0]});
    wire       extra_now    = (entries != beats);

    reg         wr_open;
    reg         extra_due;
    reg         extra_last;
    reg         fmt_4dw;
    reg [2:0]   last_dw_held;
    reg [127:0] prev_hi;

    wire accept      = tx_write_run && rst_n && !rd_need_seen;
    wire sop_write   = accept && xo_valid && xo_sop && !extra_due;
    wire beat_write  = accept && xo_valid && !xo_sop && wr_open;
    wire extra_write = accept && extra_due;
    wire entry_write = sop_write || beat_write || extra_write;
    wire prev_clk;

    always @(posedge clk) begin
        if (!accept) begin
            wr_open   <= 1'b0;
            extra_due <= 1'b0;
        end else if (sop_write) begin
            wr_open   <= !xo_eop;
            extra_due <= xo_eop && extra_now;
        end else if (beat_write) begin
            wr_open   <= !xo_eop;
            extra_due <= xo_eop && extra_last;
        end else if (extra_write) begin
            extra_due <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (sop_write) begin
            fmt_4dw      <= head_4dw;
            extra_last   <= extra_now;
            last_dw_held <= last_dw;
        end
    end

    // Upper half of the previous beat, which leads the next entry
    clk_gate u_prev_gate (
        .clk     (clk),
        .en      (sop_write || beat_write),
        .test_en (scan_en),
        .gclk    (prev_clk)
    );

    always @(posedge prev_clk) begin
        prev_hi <= xo_data[255:128];
    end

    // Entry: the header or the previous beat's tail, then this beat. The
    // selects leave out the write qualifiers, which matter only to the
    // clock gates: on a write, first is exactly sop_write.
    wire         first      = xo_sop && !extra_due;
    wire         use_4dw    = first ? head_4dw : fmt_4dw;
    wire [127:0] lead_4dw   = first ? xo_hdr : prev_hi;
    wire [95:0]  lead_3dw   = first ? xo_hdr[95:0] : prev_hi[127:32];
    wire [127:0] entry_lo   = use_4dw ? lead_4dw : {xo_data[31:0], lead_3dw};
    wire [127:0] entry_hi   = use_4dw ? xo_data[127:0] : xo_data[159:32];
    wire         entry_eop  = extra_due || (xo_eop && !(first ? extra_now : extra_last));
    wire [2:0]   entry_end  = first ? last_dw : last_dw_held;
    wire [7:0]   entry_flag = {first, entry_eop, entries, entry_end};

    // Write pointer, published in Gray code
    reg  [5:0] wr_bin;
    reg  [5:0] wr_gray;
    wire [5:0] wr_bin_inc   = ptr_next(wr_bin);
    wire [5:0] wr_gray_inc  = ptr_to_gray(wr_bin_inc);
    wire [5:0] wr_gray_next = wr_clear ? 6'd0 : (entry_write ? wr_gray_inc : wr_gray);

    always @(posedge clk) begin
        if (wr_clear) begin
            wr_bin <= 6'd0;
        end else if (entry_write) begin
            wr_bin <= wr_bin_inc;
        end
    end

    always @(posedge clk) begin
        wr_gray <= wr_gray_next;
    end

    // ------------------------------------------------------------------------
    // Entry store
    // ------------------------------------------------------------------------

    wire [127:0] store_lo   [0:TX_ENTRIES-1];
    wire [127:0] store_hi   [0:TX_ENTRIES-1];
    wire [7:0]   store_flag [0:TX_ENTRIES-1];

    genvar entry;
    generate
        for (entry = 0; entry < TX_ENTRIES; entry = entry + 1) begin : g_store
            wire         entry_clk;
            reg  [127:0] lo;
            reg  [127:0] hi;
            reg  [7:0]   flag;

            clk_gate u_gate (
                .clk     (clk),
                .en      (entry_write && (wr_bin[4:0] == entry)),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            // sop, eop, entries of the TLP, last DW of the last entry
            always @(posedge entry_clk) begin
                lo   <= entry_lo;
                hi   <= entry_hi;
                flag <= entry_flag;
            end

            assign store_lo[entry]   = lo;
            assign store_hi[entry]   = hi;
            assign store_flag[entry] = flag;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Entries released
    // ------------------------------------------------------------------------

    // The pointer copy is held at zero while the flush request is up, since
    // the reader clears its pointer in that time.
    wire [5:0] rd_view_gray;
    reg  [5:0] rd_view_last;
    reg  [5:0] rd_gray;

    sync_2ff #(.WIDTH(6)) u_rd_ptr_sync (
        .clk   (clk),
        .rst_n (!wr_req),
        .d     (rd_gray),
        .q     (rd_view_gray)
    );

    wire [5:0] rd_view_bin = gray_to_ptr(rd_view_gray);
    wire [5:0] freed       = ptr_span(rd_view_bin, rd_view_last);

    always @(posedge clk) begin
        rd_view_last <= rd_view_bin;
    end

    // The count goes to the scheduler without a register, so a release is
    // in the space count one edge after it leaves the synchronizer.
    assign txf_freed = tx_write_run ? freed[1:0] : 2'd0;

    // ------------------------------------------------------------------------
    // Advertised limits
    // ------------------------------------------------------------------------

    // A copy is marked armed only from the fourth cycle of a receive session,
    // so slot_alloc has restarted its limits and dropped adv_init_done.
    reg  [2:0]  armed_count;
    reg         adv_ack;
    reg         snap_armed;
    reg         snap_init;
    reg  [23:0] snap_hdr;
    reg  [35:0] snap_data;
    wire        armed     = armed_count[2];
    wire        snap_take = rst_n && adv_req_seen && !adv_ack;
    wire        snap_clk;

    always @(posedge clk) begin
        if (!rst_n || !rx_read_run) begin
            armed_count <= 3'd0;
        end else if (!armed) begin
            armed_count <= armed_count + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            adv_ack    <= 1'b0;
            snap_armed <= 1'b0;
            snap_init  <= 1'b0;
        end else if (snap_take) begin
            adv_ack    <= 1'b1;
            snap_armed <= armed;
            snap_init  <= armed && adv_init_done;
        end else if (!adv_req_seen) begin
            adv_ack    <= 1'b0;
        end
    end

    clk_gate u_snap_gate (
        .clk     (clk),
        .en      (snap_take),
        .test_en (scan_en),
        .gclk    (snap_clk)
    );

    always @(posedge snap_clk) begin
        snap_hdr  <= adv_hdr_limit;
        snap_data <= adv_data_limit;
    end

    // ========================================================================
    // Link side
    // ========================================================================

    // Handshake lanes from core_clk
    wire core_rst_seen_n;
    wire wr_req_seen;
    wire adv_ack_seen;

    sync_2ff #(.WIDTH(3)) u_core_lane_sync (
        .clk   (link_clk),
        .rst_n (1'b1),
        .d     ({rst_n, wr_req, adv_ack}),
        .q     ({core_rst_seen_n, wr_req_seen, adv_ack_seen})
    );

    wire link_both_rst = !link_rst_n && !core_rst_seen_n;

    // Partner ready port register
    always @(posedge link_clk) begin
        partner_ready <= port_ready;
    end

    // ------------------------------------------------------------------------
    // Transmit session
    // ------------------------------------------------------------------------

    // Sending needs the tile's own ready as well as the partner's. A session
    // then always ends with the tile's ready falling, on which the partner
    // restarts its limits, so the consumed counts may restart at zero even
    // after a core reset during a receive restart. No TLP starts from the
    // edge at which the tile's ready falls.
    reg       send_active;
    reg [1:0] rd_state;
    reg [1:0] rd_state_next;

    wire rd_trigger = !link_rst_n || !partner_ready || !rx_ready || !fc_current;

    // ------------------------------------------------------------------------
    // FIFO flush, reader side
    // ------------------------------------------------------------------------

    wire stop_request = rd_trigger || wr_req_seen || rx_ready_fall;

    // A TLP already started is finished before the reader stops, except in
    // a link reset or when the partner's ready falls (see send_cut).
    always @(*) begin
        rd_state_next = rd_state;
        case (rd_state)
            R_RUN: begin
                if (stop_request && !send_active) begin
                    rd_state_next = R_STOP;
                end
            end
            R_STOP: begin
                if (wr_req_seen) begin
                    rd_state_next = R_CLEAR;
                end
            end
            default: begin
                if (!wr_req_seen) begin
                    rd_state_next = rd_trigger ? R_STOP : R_RUN;
                end
            end
        endcase
        if (link_both_rst) begin
            rd_state_next = R_CLEAR;
        end
    end

    always @(posedge link_clk) begin
        rd_state <= rd_state_next;
        rd_need  <= (rd_state_next == R_STOP) || rd_trigger;
        rd_ack   <= rd_state[1];
    end

    wire rd_clear = link_both_rst || ((rd_state == R_STOP) && wr_req_seen);

    // ------------------------------------------------------------------------
    // Entry read
    // ------------------------------------------------------------------------

    wire [5:0] wr_view_gray;
    reg  [5:0] rd_bin;

    sync_2ff #(.WIDTH(6)) u_wr_ptr_sync (
        .clk   (link_clk),
        .rst_n (!rd_state[1]),
        .d     (wr_gray),
        .q     (wr_view_gray)
    );

    wire [5:0] wr_view_code = rd_state[1] ? 6'd0 : gray_to_code(wr_view_gray);

    // Entries ready to read, flag n for at least max(n, 1), registered and
    // shifted by one when an entry is read, so the read loop only picks a
    // flag. Each compares the write pointer with the read pointer moved on
    // by n. The FIFO never holds more than TX_ENTRIES, so the write pointer
    // has passed the mark when its entry number is at or above the mark's
    // in the same lap, or below it in the other lap.
    wire [8:1] span_at_least;
    reg  [7:0] ready_at_least;

    genvar need;
    generate
        for (need = 1; need <= 8; need = need + 1) begin : g_ready
            wire [5:0] mark      = ptr_ahead(rd_bin, need);
            wire [4:0] threshold = wr_view_code[5] ? (mark[4:0] + LAP_SHIFT) : mark[4:0];
            wire       passed    = (wr_view_code[4:0] >= threshold);

            assign span_at_least[need] = (wr_view_code[5] == mark[5]) ? passed : !passed;
        end
    endgenerate

    // Head entry select, one AND-OR over the entries. The flags take a
    // one-hot copy of the entry number, which keeps the decode and the load
    // of the data select out of the read loop.
    reg  [TX_ENTRIES-1:0] rd_hot;
    reg  [127:0]          head_lo;
    reg  [127:0]          head_hi;
    reg  [7:0]            head_flag;
    integer               slot;

    always @(*) begin
        head_lo   = 128'd0;
        head_hi   = 128'd0;
        head_flag = 8'd0;
        for (slot = 0; slot < TX_ENTRIES; slot = slot + 1) begin
            head_lo   = head_lo | (store_lo[slot] & {128{rd_bin[4:0] == slot}});
            head_hi   = head_hi | (store_hi[slot] & {128{rd_bin[4:0] == slot}});
            head_flag = head_flag | (store_flag[slot] & {8{rd_hot[slot]}});
        end
    end

    wire         head_sop    = head_flag[7];
    wire         head_eop    = head_flag[6];
    wire [2:0]   head_count  = head_flag[5:3];
    wire [2:0]   head_end    = head_flag[2:0];

    reg          send_half;
    reg          sop_gap;
    reg  [2:0]   send_left;
    reg  [2:0]   send_end;

    // The rest of a TLP is framed from its first entry. A core reset can
    // stop the writer inside a started TLP, and the entries it leaves
    // unwritten then hold older flags.
    wire         tlp_last    = send_active ? (send_left == 3'd1) : head_eop;
    wire [2:0]   tlp_end     = send_active ? send_end : head_end;
    wire         head_two    = !tlp_last || tlp_end[2];

    // A TLP starts once its first two entries are in the FIFO, and at most
    // one TLP starts in two link cycles. The writer takes the entries of a
    // TLP on consecutive core edges and the reader takes one in two link
    // cycles, so every later entry is written before its read.
    wire         start_seen  = (head_count == 3'd1) || ready_at_least[2];
    wire         can_start   = (rd_state == R_RUN) && !stop_request && !send_active && !sop_gap &&
                               ready_at_least[0] && head_sop && start_seen;

    // Read stage between the FIFO select and the port register
    reg          stage_valid;
    reg          stage_sop;
    reg          stage_eop;
    reg  [3:0]   stage_keep;
    reg  [127:0] stage_data;

    // A half reaches the pins one cycle after the reader picks it, so the
    // port register checks the session again with the newest samples. A
    // start goes out only while R is high and not falling at this edge and
    // P is high, the rest of a TLP only while P is high. Otherwise the
    // reader's TLP is cut: the partner ignores the pins while P is low, so
    // after a short low the rest would reach it as a fragment.
    wire start_ok   = rx_ready && !rx_ready_fall && partner_ready;
    wire start_drop = stage_valid && stage_sop && !start_ok;
    wire port_take  = stage_valid && partner_ready && !start_drop;

    // The valid register takes P from its pin as well, so that the half
    // driven from the edge that samples P low is never valid. This is the
    // one gate between a port pin and its register.
    wire port_valid_next = port_take && port_ready;
    wire send_cut   = send_active && (!partner_ready || start_drop);
    wire send_go    = (send_active && !send_cut) || can_start;
    wire last_half  = tlp_last && (send_half || !head_two);
    wire entry_done = send_half || !head_two;
    wire rd_advance = send_go && entry_done;

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            stage_valid <= 1'b0;
            stage_sop   <= 1'b0;
            stage_eop   <= 1'b0;
            port_valid  <= 1'b0;
            port_sop    <= 1'b0;
            port_eop    <= 1'b0;
            send_active <= 1'b0;
            send_half   <= 1'b0;
            sop_gap     <= 1'b0;
        end else begin
            stage_valid <= send_go;
            stage_sop   <= can_start;
            stage_eop   <= send_go && last_half;
            port_valid  <= port_valid_next;
            port_sop    <= port_take && stage_sop;
            port_eop    <= port_take && stage_eop;
            sop_gap     <= can_start;
            if (send_cut) begin
                send_active <= 1'b0;
                send_half   <= 1'b0;
            end else if (send_go) begin
                send_active <= !last_half;
                send_half   <= !entry_done;
            end
        end
    end

    // Entries of the TLP from the head on, and its last DW
    always @(posedge link_clk) begin
        if (can_start) begin
            send_left <= head_count;
            send_end  <= head_end;
        end else if (rd_advance) begin
            send_left <= send_left - 3'd1;
        end
    end

    // Half select into the stage, zero padding past the last DW on the way out
    wire [127:0] half_word = send_half ? head_hi : head_lo;
    wire [3:0]   half_keep;
    wire [127:0] stage_mask;
    wire         stage_clk;
    wire         data_clk;

    genvar dw;
    generate
        for (dw = 0; dw < 4; dw = dw + 1) begin : g_mask
            assign half_keep[dw] = !tlp_last || ({send_half, dw[1:0]} <= tlp_end);

            assign stage_mask[32*dw +: 32] = {32{stage_keep[dw]}};
        end
    endgenerate

    clk_gate u_stage_gate (
        .clk     (link_clk),
        .en      (send_go),
        .test_en (scan_en),
        .gclk    (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_data <= half_word;
        stage_keep <= half_keep;
    end

    clk_gate u_data_gate (
        .clk     (link_clk),
        .en      (port_take),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    always @(posedge data_clk) begin
        port_data <= stage_data & stage_mask;
    end

    // Read pointer
    wire [5:0] rd_bin_inc = ptr_next(rd_bin);

    always @(posedge link_clk) begin
        if (rd_clear) begin
            rd_bin <= 6'd0;
            rd_hot <= {{(TX_ENTRIES-1){1'b0}}, 1'b1};
        end else if (rd_advance) begin
            rd_bin <= rd_bin_inc;
            rd_hot <= {rd_hot[TX_ENTRIES-2:0], rd_hot[TX_ENTRIES-1]};
        end
    end

    // Release pointer, published in Gray code as rd_gray. The entries of a
    // TLP are released one a link cycle from its start, ahead of their reads.
    // Each is read at most four link cycles after its release, and the writer
    // reaches it again at least 10 ns after it, through the synchronizer, the
    // space count, the grant and the egress pipeline. A TLP that is cut
    // leaves released entries unread, but the flush request stops the writer
    // before it reaches them.
    reg  [5:0] release_bin;
    reg  [2:0] release_left;
    wire       release_step = can_start || (release_left != 3'd0);
    wire [5:0] release_inc  = ptr_next(release_bin);
    wire [5:0] rd_gray_next = rd_clear ? 6'd0 : (release_step ? ptr_to_gray(release_inc) : rd_gray);

    always @(posedge link_clk) begin
        if (rd_clear) begin
            release_bin  <= 6'd0;
            release_left <= 3'd0;
        end else if (can_start) begin
            release_bin  <= release_inc;
            release_left <= head_count - 3'd1;
        end else if (release_step) begin
            release_bin  <= release_inc;
            release_left <= release_left - 3'd1;
        end
    end

    always @(posedge link_clk) begin
        rd_gray <= rd_gray_next;
    end

    // A cleared read pointer is used again only after R_CLEAR, in which
    // both pointers are zero.
    always @(posedge link_clk) begin
        if (rd_advance) begin
            ready_at_least <= {span_at_least[8:2], span_at_least[2]};
        end else begin
            ready_at_least <= {span_at_least[7:1], span_at_least[1]};
        end
    end

    // ------------------------------------------------------------------------
    // Advertised limits
    // ------------------------------------------------------------------------

    // Copies are pulled without pause. One launched before the receive
    // session began, or taken before slot_alloc restarted, is not used.
    reg  pull_fresh;
    wire pull_launch = !adv_req && !adv_ack_seen;
    wire pull_done   = adv_req && adv_ack_seen;
    wire pull_use    = pull_done && pull_fresh && rx_write_run && snap_armed;

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            adv_req <= 1'b0;
        end else if (pull_launch) begin
            adv_req <= 1'b1;
        end else if (pull_done) begin
            adv_req <= 1'b0;
        end
    end

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            pull_fresh <= 1'b0;
        end else if (pull_launch) begin
            pull_fresh <= rx_write_run && !rx_ready_fall;
        end else if (!rx_write_run || rx_ready_fall) begin
            pull_fresh <= 1'b0;
        end
    end

    reg        adv_valid;
    reg        init_got;
    reg [7:0]  repeat_count;
    reg [2:0]  pending;
    reg [1:0]  last_class;

    wire [23:0] adv_hdr;
    wire [35:0] adv_data;
    wire [2:0]  changed;
    wire        first_init = pull_use && snap_init && !init_got;
    wire        repeat_due = adv_valid && (repeat_count == 8'd255);

    // The partner ignores updates while its ready is low, so every class goes
    // out again once it is high. No update of the ended session leaves in
    // the cycle that the tile's ready falls.
    wire        adv_end    = !rx_write_run || rx_ready_fall;
    wire        fc_go      = !adv_end && partner_ready && adv_valid && (pending != 3'd0);
    wire [1:0]  fc_pick    = next_class(pending, last_class);

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_adv
            reg  [7:0]  hdr;
            reg  [11:0] data;
            wire        sent = fc_go && (fc_pick == c);

            always @(posedge link_clk) begin
                if (pull_use) begin
                    hdr  <= snap_hdr[8*c +: 8];
                    data <= snap_data[12*c +: 12];
                end
            end

            assign changed[c] = pull_use && ((snap_hdr[8*c +: 8] != hdr) || (snap_data[12*c +: 12] != data));

            // A value loaded in the cycle it is sent goes out again
            always @(posedge link_clk) begin
                if (!link_rst_n || adv_end) begin
                    pending[c] <= 1'b0;
                end else if (changed[c] || first_init || repeat_due || !partner_ready) begin
                    pending[c] <= 1'b1;
                end else if (sent) begin
                    pending[c] <= 1'b0;
                end
            end

            assign adv_hdr[8*c +: 8]   = hdr;
            assign adv_data[12*c +: 12] = data;
        end
    endgenerate

    always @(posedge link_clk) begin
        if (!link_rst_n || adv_end) begin
            adv_valid <= 1'b0;
            init_got  <= 1'b0;
        end else if (pull_use) begin
            adv_valid <= 1'b1;
            init_got  <= init_got || snap_init;
        end
    end

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            repeat_count <= 8'd0;
        end else begin
            repeat_count <= repeat_count + 8'd1;
        end
    end

    // Initial credits sent: every class went out after adv_init_done and
    // after the partner's ready rose
    always @(posedge link_clk) begin
        if (!link_rst_n || adv_end || !partner_ready) begin
            adv_sent <= 1'b0;
        end else if (init_got && (pending == 3'd0)) begin
            adv_sent <= 1'b1;
        end
    end

    // Credit update port registers
    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            port_fc_valid <= 1'b0;
            port_fc_class <= 2'd0;
            port_fc_hdr   <= 8'd0;
            port_fc_data  <= 12'd0;
            last_class    <= 2'd2;
        end else begin
            port_fc_valid <= fc_go;
            if (fc_go) begin
                port_fc_class <= fc_pick;
                port_fc_hdr   <= adv_hdr[8*fc_pick +: 8];
                port_fc_data  <= adv_data[12*fc_pick +: 12];
                last_class    <= fc_pick;
            end
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Published Gray pointers move one bit an edge, and a clear that changes
    // one comes only while the other side holds its copy at zero or is in
    // reset. Each side sees the other's reset through its synchronizer, so
    // the clear forced in both resets can follow the other side's release by
    // three edges. The pointer is then already zero, since the flush of that
    // reset has cleared it and the FIFO stays stopped.
    always @(posedge clk) begin
        if (rst_n && !wr_clear) begin
            assert (((wr_gray ^ wr_gray_next) & ((wr_gray ^ wr_gray_next) - 6'd1)) == 6'd0)
                else $error("link_tx: write pointer moved more than one Gray bit");
        end else if (wr_clear && (wr_gray != 6'd0)) begin
            assert (rd_state[1] || !link_rst_n)
                else $error("link_tx: write pointer cleared while the reader runs");
        end
    end

    always @(posedge link_clk) begin
        if (link_rst_n && !rd_clear) begin
            assert (((rd_gray ^ rd_gray_next) & ((rd_gray ^ rd_gray_next) - 6'd1)) == 6'd0)
                else $error("link_tx: release pointer moved more than one Gray bit");
        end else if (rd_clear && (rd_gray != 6'd0)) begin
            assert (wr_req || !rst_n)
                else $error("link_tx: release pointer cleared while the writer runs");
        end
    end

    // The scheduler counts FIFO space from txf_freed, which follows this copy
    // of the release pointer, so a write never finds the FIFO full.
    always @(posedge clk) begin
        if (entry_write) begin
            assert (ptr_span(wr_bin, rd_view_bin) < LAP_LENGTH)
                else $error("link_tx: transmit FIFO overflow");
        end
        if (rst_n && tx_write_run) begin
            assert (freed <= 6'd2)
                else $error("link_tx: more than two entries freed in a cycle");
        end
        if (accept) begin
            assert (!(extra_due && xo_valid))
                else $error("link_tx: beat arrived while the last entry was due");
        end
    end

    always @(posedge link_clk) begin
        if ((rd_state == R_RUN) && !stop_request && !send_active && ready_at_least[0]) begin
            assert (head_sop)
                else $error("link_tx: FIFO head is not the start of a TLP");
        end
    end

    // The writer never lands on an entry that the reader has yet to take,
    // released or not.
    always @(posedge clk) begin
        if (entry_write) begin
            assert (ptr_span(wr_bin, rd_bin) < LAP_LENGTH)
                else $error("link_tx: write on a released entry that is not read");
        end
    end

    // The reader takes only written entries while R is high. After R falls
    // the partner discards the TLP on the pins, whose later entries a core
    // reset or a flush may have left unwritten.
    always @(posedge link_clk) begin
        if (link_rst_n && send_go && rx_ready) begin
            assert ((ptr_span(wr_bin, rd_bin) != 6'd0) && (ptr_span(wr_bin, rd_bin) <= LAP_LENGTH))
                else $error("link_tx: read of an entry that is not written");
        end
    end

    // A TLP starts only once every entry before it is read and released, so
    // the release pointer never runs further ahead than the TLP being sent.
    always @(posedge link_clk) begin
        if (can_start) begin
            assert ((release_left == 3'd0) && (release_bin == rd_bin))
                else $error("link_tx: release pointer apart from the read pointer at a start");
        end
    end

endmodule
