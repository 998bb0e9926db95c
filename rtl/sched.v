// ----------------------------------------------------------------------------
// sched.v    Credit check, wavefront arbiter and grants (stage S2)
// ----------------------------------------------------------------------------
module sched #(
    parameter W = 16
) (
    input              clk,
    input              rst_n,

    // Order windows, input i in slice i
    input  [5*W-1:0]   cand_valid,
    input  [5*W-1:0]   cand_rank,
    input  [25*W-1:0]  ent_out,
    input  [20*W-1:0]  ent_class,
    input  [20*W-1:0]  ent_dcred,
    input  [15*W-1:0]  ent_entries,
    input  [15*W-1:0]  ent_dbeats,
    input  [5*W-1:0]   ent_first,
    input  [35*W-1:0]  ent_slot,
    output [5*W-1:0]   gnt_entry,

    // Link credits and transmit FIFO space
    input  [95:0]      fc_hdr_limit,
    input  [143:0]     fc_data_limit,
    input  [3:0]       tx_ok,
    input  [3:0]       tx_restart,
    input  [7:0]       txf_freed,

    // Uplink credit return from the fabric
    input              up_rx_cr_valid,
    input  [1:0]       up_rx_cr_class,
    input  [3:0]       up_rx_cr_data,
    input              up_ready,

    // Grants to the input buffers and the crossbar
    output [4:0]       gnt_valid,
    output [34:0]      gnt_slot,
    output [14:0]      gnt_dbeats,
    output [4:0]       gnt_first,
    output [24:0]      xbar_sel
);

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------
    function [3:0] rotate_pick;
        input [3:0] request;
        input [3:0] pointer;
        reg   [3:0] result;
        reg         seen;
        reg   [1:0] c;
        reg   [1:0] s;
        integer     n;
        integer     k;
        begin
            rotate_pick = 4'd0;
            for (n = 0; n < 4; n = n + 1) begin
                s      = n[1:0];
                seen   = 1'b0;
                result = 4'd0;
                for (k = 0; k < 4; k = k + 1) begin
                    c         = s + k[1:0];
                    result[c] = request[c] & ~seen;
                    seen      = seen | request[c];
                end
                rotate_pick = rotate_pick | (result & {4{pointer[s]}});
            end
        end
    endfunction

    function [24:0] wavefront;
        input [24:0] request;
        input integer start;
        reg   [4:0]  row_open;
        reg   [4:0]  col_open;
        reg          hit;
        integer      step;
        integer      i;
        integer      o;
        begin
            wavefront = 25'd0;
            row_open  = 5'h1f;
            col_open  = 5'h1f;
            for (step = 0; step < 5; step = step + 1) begin
                for (i = 0; i < 5; i = i + 1) begin
                    o                = (i + start + step) % 5;
                    hit              = request[5*i+o] & row_open[i] & col_open[o];
                    wavefront[5*i+o] = hit;
                    row_open[i]      = row_open[i] & ~hit;
                    col_open[o]      = col_open[o] & ~hit;
                end
            end
        end
    endfunction

    // Available amount, clamped to the largest need
    function [3:0] clamp8;
        input [4:0] amount;
        begin
            clamp8 = (amount > 5'd8) ? 4'd8 : amount[3:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    reg              cr_valid_q;
    reg  [1:0]       cr_class_q;
    reg  [3:0]       cr_data_q;

    reg  [14:0]      hdr_ok;                // per output o and class c at 3*o+c
    reg  [8*15-1:0]  hdr_used;
    reg  [4*15-1:0]  data_avail;            // credits available, at most 8
    reg  [12*15-1:0] data_used;
    reg  [8*3-1:0]   up_hdr_limit;
    reg  [12*3-1:0]  up_data_limit;

    reg  [5*4-1:0]   space;                 // free link FIFO entries
    reg  [3:0]       room_ok;               // a largest TLP fits

    reg  [4:0]       out_free;
    reg  [3*5-1:0]   out_busy;
    reg  [4:0]       in_free;
    reg  [3*5-1:0]   in_busy;
    reg  [4:0]       in_tail;
    reg  [4:0]       in_last_macro;
    reg  [4:0]       in_last_data;

    reg  [5*W-1:0]   last_entry;
    reg  [19:0]      last_class;
    reg  [19:0]      class_ptr;
    reg  [4:0]       diag;
    reg  [2:0]       diag_step;

    reg  [4:0]       gnt_valid_q;
    reg  [34:0]      gnt_slot_q;
    reg  [14:0]      gnt_dbeats_q;
    reg  [4:0]       gnt_first_q;
    reg  [14:0]      gnt_entries_q;
    reg  [19:0]      gnt_dcred_q;
    reg  [24:0]      xbar_sel_q;

    // ------------------------------------------------------------------------
    // Uplink credit port register
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            cr_valid_q <= 1'b0;
            cr_class_q <= 2'd0;
            cr_data_q  <= 4'd0;
        end else begin
            cr_valid_q <= up_rx_cr_valid;
            cr_class_q <= up_rx_cr_class;
            cr_data_q  <= up_rx_cr_data;
        end
    end

    // ------------------------------------------------------------------------
    // Last edge's grant, from the grant registers
    // ------------------------------------------------------------------------
    wire [4:0]  last_in;                    // input granted on the last edge
    wire [14:0] last_beats;                 // its beat count, at least one
    wire [4:0]  last_one_data;              // one data beat
    wire [4:0]  in_open;
    wire [4:0]  tail_now;
    wire [4:0]  macro_now;
    wire [4:0]  last_out;                   // output granted on the last edge
    wire [14:0] last_span;                  // its busy cycles
    reg  [19:0] last_dcred;                 // its data credits
    reg  [14:0] last_credit_class;
    wire [4:0]  out_ready;
    wire [24:0] last_row;                   // 5*i+o: input i granted output o on the last edge

    genvar i;
    genvar o;
    genvar c;
    genvar e;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_last_in
            wire [2:0] dbeats = gnt_dbeats_q[3*i +: 3];

            assign last_in[i]          = gnt_valid_q[i];
            assign last_beats[3*i +: 3] = (dbeats == 3'd0) ? 3'd1 : dbeats;
            assign last_one_data[i]    = (dbeats == 3'd1);

            // Right after a grant the input state comes from the grant itself
            assign in_open[i]   = last_in[i] ? (last_beats[3*i +: 3] == 3'd1) : in_free[i];
            assign tail_now[i]  = last_in[i] ? last_one_data[i] : in_tail[i];
            assign macro_now[i] = last_in[i] ? gnt_first_q[i] : in_last_macro[i];
        end

        for (o = 0; o < 5; o = o + 1) begin : g_last_out
            wire [4:0] from = xbar_sel_q[5*o +: 5];

            for (i = 0; i < 5; i = i + 1) begin : g_row
                assign last_row[5*i+o] = from[i];
            end

            reg  [2:0] span;
            integer    k;

            always @(*) begin
                span                       = 3'd0;
                last_dcred[4*o +: 4]       = 4'd0;
                last_credit_class[3*o +: 3] = 3'd0;
                for (k = 0; k < 5; k = k + 1) begin
                    if (o < 4)
                        span = span | (gnt_entries_q[3*k +: 3] & {3{from[k]}});
                    else
                        span = span | (last_beats[3*k +: 3] & {3{from[k]}});
                    last_dcred[4*o +: 4]        = last_dcred[4*o +: 4] | (gnt_dcred_q[4*k +: 4] & {4{from[k]}});
                    last_credit_class[3*o +: 3] = last_credit_class[3*o +: 3]
                                                | ({last_class[4*k+3] | last_class[4*k+2],
                                                    last_class[4*k+1],
                                                    last_class[4*k]} & {3{from[k]}});
                end
            end

            assign last_out[o]         = |from;
            assign last_span[3*o +: 3] = span;
            assign out_ready[o]        = last_out[o] ? (span == 3'd1) : out_free[o];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Entry eligibility
    // ------------------------------------------------------------------------
    wire [5*W-1:0]  eligible;
    wire [25*W-1:0] out_col;                // (5*i+o)*W+e: entry e of input i goes to o
    wire [20*W-1:0] class_col;              // (4*i+c)*W+e: entry e of input i has class c
    wire [4:0]      out_open;

    assign out_open = {1'b1, tx_ok & ~tx_restart & room_ok};

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_input
            for (e = 0; e < W; e = e + 1) begin : g_entry
                wire [4:0]  out_hot   = ent_out[5*W*i + 5*e +: 5];
                wire [3:0]  class_hot = ent_class[4*W*i + 4*e +: 4];
                wire [2:0]  credit_hot;
                wire [3:0]  need_data = ent_dcred[4*W*i + 4*e +: 4];
                wire [2:0]  beats     = ent_dbeats[3*W*i + 3*e +: 3];
                wire        first     = ent_first[W*i + e];
                wire        rank      = cand_rank[W*i + e];
                wire [14:0] group;
                wire [59:0] avail_terms;
                reg  [3:0]  avail;
                wire        hdr_pass;
                wire        data_pass;
                wire        macro_pass;
                wire        behind;
                wire        head;
                integer     k;

                assign credit_hot = {class_hot[3] | class_hot[2], class_hot[1], class_hot[0]};

                // Credit group of this entry
                for (o = 0; o < 5; o = o + 1) begin : g_group_out
                    for (c = 0; c < 3; c = c + 1) begin : g_group_class
                        assign group[3*o+c]               = out_hot[o] & credit_hot[c];
                        assign avail_terms[12*o+4*c +: 4] = data_avail[12*o+4*c +: 4] & {4{group[3*o+c]}};
                    end
                end

                always @(*) begin
                    avail = 4'd0;
                    for (k = 0; k < 15; k = k + 1)
                        avail = avail | avail_terms[4*k +: 4];
                end

                assign hdr_pass   = |(group & hdr_ok);
                assign data_pass  = (avail >= need_data);
                assign macro_pass = ~(tail_now[i] & |beats & (first == macro_now[i]));

                // The window's candidates already leave out the entry granted two
                // edges ago. The one granted on the last edge is still there as
                // the oldest of its group, so that group's head is its second rank.
                assign behind = |(out_hot & last_row[5*i +: 5]) & |(class_hot & last_class[4*i +: 4]);
                assign head   = cand_valid[W*i+e] & (rank == behind);

                assign eligible[W*i+e] = head & hdr_pass & data_pass & macro_pass;

                for (o = 0; o < 5; o = o + 1) begin : g_out_col
                    assign out_col[(5*i+o)*W + e] = out_hot[o];
                end
                for (c = 0; c < 4; c = c + 1) begin : g_class_col
                    assign class_col[(4*i+c)*W + e] = class_hot[c];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Requests and class choice per input and output
    // ------------------------------------------------------------------------
    wire [24:0]     request;                // 5*i+o
    wire [4*25-1:0] chosen;                 // class one-hot per 5*i+o
    wire [W*25-1:0] winner;                 // entry one-hot per 5*i+o

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_pair_in
            for (o = 0; o < 5; o = o + 1) begin : g_pair_out
                wire [W-1:0] to_out = eligible[W*i +: W] & out_col[(5*i+o)*W +: W];
                wire [3:0]   class_request;

                for (c = 0; c < 4; c = c + 1) begin : g_class_req
                    assign class_request[c] = |(to_out & class_col[(4*i+c)*W +: W]);
                end

                assign request[5*i+o]         = |to_out & out_ready[o] & out_open[o] & in_open[i];
                assign chosen[4*(5*i+o) +: 4] = rotate_pick(class_request, class_ptr[4*i +: 4]);

                for (e = 0; e < W; e = e + 1) begin : g_sel
                    assign winner[W*(5*i+o) + e] = to_out[e] & |(ent_class[4*W*i + 4*e +: 4] & chosen[4*(5*i+o) +: 4]);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Wavefront arbiter, one copy per priority diagonal
    // ------------------------------------------------------------------------
    wire [24:0] grant;

    assign grant = ({25{diag[0]}} & wavefront(request, 0))
                 | ({25{diag[1]}} & wavefront(request, 1))
                 | ({25{diag[2]}} & wavefront(request, 2))
                 | ({25{diag[3]}} & wavefront(request, 3))
                 | ({25{diag[4]}} & wavefront(request, 4));

    // ------------------------------------------------------------------------
    // Granted work per input
    // ------------------------------------------------------------------------
    wire [4:0]     in_granted;
    wire [5*W-1:0] win_entry;
    reg  [19:0]    win_class;
    reg  [34:0]    win_slot;
    reg  [14:0]    win_dbeats;
    reg  [4:0]     win_first;
    reg  [14:0]    win_entries;
    reg  [19:0]    win_dcred;

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_in_win
            integer k;

            assign in_granted[i] = |grant[5*i +: 5];

            for (e = 0; e < W; e = e + 1) begin : g_win_entry
                wire [4:0] hits;
                for (o = 0; o < 5; o = o + 1) begin : g_hit
                    assign hits[o] = grant[5*i+o] & winner[W*(5*i+o) + e];
                end
                assign win_entry[W*i+e] = |hits;
            end

            always @(*) begin
                win_class[4*i +: 4] = 4'd0;
                for (k = 0; k < 5; k = k + 1)
                    win_class[4*i +: 4] = win_class[4*i +: 4] | (chosen[4*(5*i+k) +: 4] & {4{grant[5*i+k]}});
                win_slot[7*i +: 7]    = 7'd0;
                win_dbeats[3*i +: 3]  = 3'd0;
                win_first[i]          = 1'b0;
                win_entries[3*i +: 3] = 3'd0;
                win_dcred[4*i +: 4]   = 4'd0;
                for (k = 0; k < W; k = k + 1) begin
                    win_slot[7*i +: 7]    = win_slot[7*i +: 7]    | (ent_slot[7*W*i + 7*k +: 7]    & {7{win_entry[W*i+k]}});
                    win_dbeats[3*i +: 3]  = win_dbeats[3*i +: 3]  | (ent_dbeats[3*W*i + 3*k +: 3]  & {3{win_entry[W*i+k]}});
                    win_first[i]          = win_first[i]          | (ent_first[W*i + k]            & win_entry[W*i+k]);
                    win_entries[3*i +: 3] = win_entries[3*i +: 3] | (ent_entries[3*W*i + 3*k +: 3] & {3{win_entry[W*i+k]}});
                    win_dcred[4*i +: 4]   = win_dcred[4*i +: 4]   | (ent_dcred[4*W*i + 4*k +: 4]   & {4{win_entry[W*i+k]}});
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Granted credit group per output
    // ------------------------------------------------------------------------
    wire [4:0]  out_granted;
    reg  [14:0] out_credit_class;

    generate
        for (o = 0; o < 5; o = o + 1) begin : g_out_win
            integer k;

            assign out_granted[o] = grant[o] | grant[5+o] | grant[10+o] | grant[15+o] | grant[20+o];

            always @(*) begin
                out_credit_class[3*o +: 3] = 3'd0;
                for (k = 0; k < 5; k = k + 1)
                    out_credit_class[3*o +: 3] = out_credit_class[3*o +: 3]
                                               | ({chosen[4*(5*k+o)+3] | chosen[4*(5*k+o)+2],
                                                   chosen[4*(5*k+o)+1],
                                                   chosen[4*(5*k+o)]} & {3{grant[5*k+o]}});
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Credit counters and flags per output and class
    // ------------------------------------------------------------------------
    // The counters take the last edge's grant from the grant registers. A
    // group granted on this edge gets flags for its credit less a full TLP
    // (8 data credits), so that the grant only selects between two values.
    generate
        for (o = 0; o < 5; o = o + 1) begin : g_credit_out
            for (c = 0; c < 3; c = c + 1) begin : g_credit_class
                localparam K = 3*o + c;

                wire        restart;
                wire [7:0]  hdr_limit;
                wire [11:0] data_limit;
                wire        took;
                wire [7:0]  hdr_used_now;
                wire [11:0] data_used_now;
                wire [7:0]  hdr_left;
                wire [11:0] data_left;
                wire        hdr_one;
                wire        hdr_two;
                wire [4:0]  data_short;
                wire [4:0]  data_short_less;
                wire        take;

                if (o < 4) begin : g_link
                    assign restart    = tx_restart[o];
                    assign hdr_limit  = fc_hdr_limit[24*o + 8*c +: 8];
                    assign data_limit = fc_data_limit[36*o + 12*c +: 12];
                end else begin : g_uplink
                    wire        credit_in = cr_valid_q & (cr_class_q == c);
                    wire [7:0]  hdr_sum   = up_hdr_limit[8*c +: 8] + {7'd0, credit_in};
                    wire [11:0] data_sum  = up_data_limit[12*c +: 12] + ({8'd0, cr_data_q} & {12{credit_in}});

                    assign restart    = ~up_ready;
                    assign hdr_limit  = hdr_sum;
                    assign data_limit = data_sum;

                    always @(posedge clk) begin
                        if (!rst_n || restart) begin
                            up_hdr_limit[8*c +: 8]    <= 8'd0;
                            up_data_limit[12*c +: 12] <= 12'd0;
                        end else begin
                            up_hdr_limit[8*c +: 8]    <= hdr_sum;
                            up_data_limit[12*c +: 12] <= data_sum;
                        end
                    end
                end

                // Credit left after the last edge's grant
                assign took          = last_out[o] & last_credit_class[3*o+c];
                assign hdr_used_now  = hdr_used[8*K +: 8] + {7'd0, took};
                assign data_used_now = data_used[12*K +: 12] + ({8'd0, last_dcred[4*o +: 4]} & {12{took}});
                assign hdr_left      = hdr_limit - hdr_used_now;
                assign data_left     = data_limit - data_used_now;

                // A limit ahead by more than 128 headers or 2048 data units is
                // outside the partner's window and counts as no credit.
                assign hdr_one         = (hdr_left >= 8'd1) & (hdr_left <= 8'd129);
                assign hdr_two         = (hdr_left >= 8'd2) & (hdr_left <= 8'd130);
                assign data_short      = (data_left > 12'd2048) ? 5'd0 : ((data_left > 12'd24) ? 5'd24 : data_left[4:0]);
                assign data_short_less = (data_short < 5'd8) ? 5'd0 : (data_short - 5'd8);

                assign take = out_granted[o] & out_credit_class[3*o+c];

                always @(posedge clk) begin
                    if (!rst_n || restart) begin
                        hdr_ok[K]             <= 1'b0;
                        hdr_used[8*K +: 8]    <= 8'd0;
                        data_avail[4*K +: 4]  <= 4'd0;
                        data_used[12*K +: 12] <= 12'd0;
                    end else begin
                        hdr_ok[K]             <= take ? hdr_two : hdr_one;
                        hdr_used[8*K +: 8]    <= hdr_used_now;
                        data_avail[4*K +: 4]  <= take ? clamp8(data_short_less) : clamp8(data_short);
                        data_used[12*K +: 12] <= data_used_now;
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Link transmit FIFO space
    // ------------------------------------------------------------------------
    // A link output takes a grant only while a largest TLP (5 entries) fits,
    // and one granted on this edge then needs room for two.
    generate
        for (o = 0; o < 4; o = o + 1) begin : g_space
            wire [2:0] took_room = last_span[3*o +: 3] & {3{last_out[o]}};
            wire [4:0] space_now = space[5*o +: 5] + {3'd0, txf_freed[2*o +: 2]} - {2'd0, took_room};

            always @(posedge clk) begin
                if (!rst_n || tx_restart[o]) begin
                    space[5*o +: 5] <= 5'd16;
                    room_ok[o]      <= 1'b1;
                end else begin
                    space[5*o +: 5] <= space_now;
                    room_ok[o]      <= out_granted[o] ? (space_now >= 5'd10) : (space_now >= 5'd5);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output busy: link entries or uplink beats
    // ------------------------------------------------------------------------
    generate
        for (o = 0; o < 5; o = o + 1) begin : g_out_busy
            wire [2:0] span = last_span[3*o +: 3];
            wire [2:0] busy = out_busy[3*o +: 3];

            // The registers count from the edge after a grant
            always @(posedge clk) begin
                if (!rst_n) begin
                    out_busy[3*o +: 3] <= 3'd0;
                    out_free[o]        <= 1'b1;
                end else if (last_out[o]) begin
                    out_busy[3*o +: 3] <= (span <= 3'd2) ? 3'd0 : (span - 3'd2);
                    out_free[o]        <= (span <= 3'd2);
                end else begin
                    out_busy[3*o +: 3] <= busy - {2'd0, |busy};
                    out_free[o]        <= (busy <= 3'd1);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Input busy, read macro turn and last grant
    // ------------------------------------------------------------------------
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_in_busy
            wire [2:0] beats  = last_beats[3*i +: 3];
            wire       data   = |gnt_dbeats_q[3*i +: 3];
            wire [2:0] busy   = in_busy[3*i +: 3];

            // A grant whose first beat lies in the macro of the previous
            // grant's last beat waits one more cycle for a read turn.
            always @(posedge clk) begin
                if (!rst_n) begin
                    in_busy[3*i +: 3] <= 3'd0;
                    in_free[i]        <= 1'b1;
                    in_tail[i]        <= 1'b0;
                    in_last_macro[i]  <= 1'b0;
                    in_last_data[i]   <= 1'b0;
                end else if (last_in[i]) begin
                    in_busy[3*i +: 3] <= (beats <= 3'd2) ? 3'd0 : (beats - 3'd2);
                    in_free[i]        <= (beats <= 3'd2);
                    in_tail[i]        <= (beats == 3'd2) & data;
                    in_last_macro[i]  <= gnt_first_q[i] ^ ~gnt_dbeats_q[3*i];
                    in_last_data[i]   <= data;
                end else begin
                    in_busy[3*i +: 3] <= busy - {2'd0, |busy};
                    in_free[i]        <= (busy <= 3'd1);
                    in_tail[i]        <= (busy == 3'd1) & in_last_data[i];
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    last_entry[W*i +: W]  <= {W{1'b0}};
                    last_class[4*i +: 4]  <= 4'd0;
                    class_ptr[4*i +: 4]   <= 4'b0001;
                end else begin
                    last_entry[W*i +: W]  <= win_entry[W*i +: W];
                    last_class[4*i +: 4]  <= win_class[4*i +: 4];
                    if (in_granted[i])
                        class_ptr[4*i +: 4] <= {win_class[4*i +: 3], win_class[4*i+3]};
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Priority diagonal
    // ------------------------------------------------------------------------
    // The diagonal steps every cycle and once more every fifth cycle, so an
    // output that frees every five cycles still sees each diagonal first.
    always @(posedge clk) begin
        if (!rst_n) begin
            diag      <= 5'b00001;
            diag_step <= 3'd0;
        end else if (diag_step == 3'd4) begin
            diag      <= {diag[2:0], diag[4:3]};
            diag_step <= 3'd0;
        end else begin
            diag      <= {diag[3:0], diag[4]};
            diag_step <= diag_step + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Grant registers
    // ------------------------------------------------------------------------
    wire [24:0] grant_by_out;

    generate
        for (o = 0; o < 5; o = o + 1) begin : g_by_out
            for (i = 0; i < 5; i = i + 1) begin : g_by_in
                assign grant_by_out[5*o+i] = grant[5*i+o];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            gnt_valid_q   <= 5'd0;
            gnt_slot_q    <= 35'd0;
            gnt_dbeats_q  <= 15'd0;
            gnt_first_q   <= 5'd0;
            gnt_entries_q <= 15'd0;
            gnt_dcred_q   <= 20'd0;
            xbar_sel_q    <= 25'd0;
        end else begin
            gnt_valid_q   <= in_granted;
            gnt_slot_q    <= win_slot;
            gnt_dbeats_q  <= win_dbeats;
            gnt_first_q   <= win_first;
            gnt_entries_q <= win_entries;
            gnt_dcred_q   <= win_dcred;
            xbar_sel_q    <= grant_by_out;
        end
    end

    assign gnt_valid  = gnt_valid_q;
    assign gnt_slot   = gnt_slot_q;
    assign gnt_dbeats = gnt_dbeats_q;
    assign gnt_first  = gnt_first_q;
    assign xbar_sel   = xbar_sel_q;
    assign gnt_entry  = last_entry;

endmodule
