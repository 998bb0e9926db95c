// ----------------------------------------------------------------------------
// sched.v    Credit check, wavefront arbiter and grants (stage S2)
// ----------------------------------------------------------------------------
module sched #(
    parameter W          = 16,
    parameter TX_ENTRIES = 16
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
    input  [3:0]       link_en,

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
    output [4:0]       gnt_ur,
    output [24:0]      xbar_sel,

    // TLPs ended for a down link, per input
    output [4:0]       end_drop,
    output [4:0]       end_ur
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

    function [4:0] first_from;
        input [4:0] request;
        input [4:0] pointer;
        reg   [4:0] result;
        reg         seen;
        integer     n;
        integer     k;
        begin
            first_from = 5'd0;
            for (n = 0; n < 5; n = n + 1) begin
                seen   = 1'b0;
                result = 5'd0;
                for (k = 0; k < 5; k = k + 1) begin
                    result[(n + k) % 5] = request[(n + k) % 5] & ~seen;
                    seen                = seen | request[(n + k) % 5];
                end
                first_from = first_from | (result & {5{pointer[n]}});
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

    // Data room of a link group ahead of the last grant's debit, as {2048
    // and above, 2048 to 2079, below 32, low five bits}. The upper seven bits
    // of the limit are compared against used and used + 1, so that no carry
    // runs from the low bits through them.
    function [7:0] link_room;
        input [11:0] limit;
        input [11:0] used;
        reg   [6:0]  high;
        reg   [6:0]  high_up;
        reg          same;
        reg          same_up;
        reg          below;
        reg          below_up;
        begin
            high     = used[11:5];
            high_up  = used[11:5] + 7'd1;
            same     = (limit[10:5] == high[5:0]);
            same_up  = (limit[10:5] == high_up[5:0]);
            below    = (limit[10:5] < high[5:0]);
            below_up = (limit[10:5] < high_up[5:0]);
            link_room[4:0] = limit[4:0] - used[4:0];
            if (limit[4:0] < used[4:0]) begin
                link_room[5] = same_up & (limit[11] == high_up[6]);
                link_room[6] = same_up & (limit[11] != high_up[6]);
                link_room[7] = limit[11] ^ high_up[6] ^ below_up;
            end else begin
                link_room[5] = same & (limit[11] == high[6]);
                link_room[6] = same & (limit[11] != high[6]);
                link_room[7] = limit[11] ^ high[6] ^ below;
            end
        end
    endfunction

    // Data room of an uplink group with this cycle's returned credit, in the
    // same form, from its registered room
    function [7:0] uplink_room;
        input [11:0] room;
        input [3:0]  credit;
        reg   [5:0]  low;
        reg   [6:0]  high;
        begin
            low  = {1'b0, room[4:0]} + {2'b00, credit};
            high = room[11:5];
            uplink_room[4:0] = low[4:0];
            if (low[5]) begin
                uplink_room[5] = (high == 7'h7f);
                uplink_room[6] = (high == 7'h3f);
                uplink_room[7] = high[6] ^ (high[5:0] == 6'h3f);
            end else begin
                uplink_room[5] = (high == 7'h00);
                uplink_room[6] = (high == 7'h40);
                uplink_room[7] = high[6];
            end
        end
    endfunction

    // Data credits available after the last grant's debit, clamped to the
    // largest need, as {less 8 for a grant on this edge, as they are}. Room
    // beyond 2048 is outside the partner's window and counts as none.
    function [7:0] data_flags;
        input [7:0] room;
        input [3:0] debit;
        reg   [5:0] left;
        reg         open;
        begin
            left = {1'b0, room[4:0]} - {2'b00, debit};
            open = room[7] ? (room[6] & (left[5] | (left == 6'd0))) : 1'b1;
            if (room[5]) begin
                data_flags[3:0] = left[5] ? 4'd0 : ((left[4] | left[3]) ? 4'd8 : left[3:0]);
                data_flags[7:4] = (left[5] | ~(left[4] | left[3])) ? 4'd0 : (left[4] ? 4'd8 : {1'b0, left[2:0]});
            end else begin
                data_flags[3:0] = open ? 4'd8 : 4'd0;
                data_flags[7:4] = open ? 4'd8 : 4'd0;
            end
        end
    endfunction

    // Header room of a link group in the same form, split after bit 1: {128
    // and above, 128 to 131, below 4, low two bits}
    function [4:0] link_hdr_room;
        input [7:0] limit;
        input [7:0] used;
        reg   [5:0] high;
        reg   [5:0] high_up;
        reg         same;
        reg         same_up;
        reg         below;
        reg         below_up;
        begin
            high     = used[7:2];
            high_up  = used[7:2] + 6'd1;
            same     = (limit[6:2] == high[4:0]);
            same_up  = (limit[6:2] == high_up[4:0]);
            below    = (limit[6:2] < high[4:0]);
            below_up = (limit[6:2] < high_up[4:0]);
            link_hdr_room[1:0] = limit[1:0] - used[1:0];
            if (limit[1:0] < used[1:0]) begin
                link_hdr_room[2] = same_up & (limit[7] == high_up[5]);
                link_hdr_room[3] = same_up & (limit[7] != high_up[5]);
                link_hdr_room[4] = limit[7] ^ high_up[5] ^ below_up;
            end else begin
                link_hdr_room[2] = same & (limit[7] == high[5]);
                link_hdr_room[3] = same & (limit[7] != high[5]);
                link_hdr_room[4] = limit[7] ^ high[5] ^ below;
            end
        end
    endfunction

    // Header room of an uplink group with this cycle's returned credit, in
    // the same form, from its registered room
    function [4:0] uplink_hdr_room;
        input [7:0] room;
        input       credit;
        reg   [2:0] low;
        reg   [5:0] high;
        begin
            low  = {1'b0, room[1:0]} + {2'b00, credit};
            high = room[7:2];
            uplink_hdr_room[1:0] = low[1:0];
            if (low[2]) begin
                uplink_hdr_room[2] = (high == 6'h3f);
                uplink_hdr_room[3] = (high == 6'h1f);
                uplink_hdr_room[4] = high[5] ^ (high[4:0] == 5'h1f);
            end else begin
                uplink_hdr_room[2] = (high == 6'h00);
                uplink_hdr_room[3] = (high == 6'h20);
                uplink_hdr_room[4] = high[5];
            end
        end
    endfunction

    // Header flags after the last grant, as {room for this edge's grant and
    // one more, room for one}. Room beyond 128 is outside the partner's
    // window and counts as none.
    function [1:0] hdr_flags;
        input [4:0] room;
        input       took;
        reg   [2:0] fits;               // bit n-1: room at least n and at most 128 + n
        begin
            if (room[2]) begin
                fits[0] = (room[1:0] != 2'd0);
                fits[1] = room[1];
                fits[2] = (room[1:0] == 2'd3);
            end else if (room[4]) begin
                fits[0] = room[3] & ~room[1];
                fits[1] = room[3] & (room[1:0] != 2'd3);
                fits[2] = room[3];
            end else begin
                fits = 3'b111;
            end
            hdr_flags = took ? fits[2:1] : fits[1:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    reg              cr_valid_q;
    reg  [1:0]       cr_class_q;
    reg  [3:0]       cr_data_q;

    reg  [14:0]      hdr_ok;                // per output o and class c at 3*o+c
    reg  [4*15-1:0]  data_avail;            // credits available, at most 8
    reg  [8*12-1:0]  hdr_used;              // links
    reg  [12*12-1:0] data_used;
    reg  [8*3-1:0]   up_hdr_room;           // uplink: limit less used
    reg  [12*3-1:0]  up_data_room;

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
    reg  [24:0]      last_group;            // 5*i+o: output of the group last granted at input i
    reg  [19:0]      last_class;
    reg  [19:0]      class_ptr;

    reg  [24:0]      input_ptr;             // per output o at 5*o: input whose turn it is
    reg  [24:0]      ptr_after;             // first requester after the claimed input, last edge
    reg  [24:0]      claimed_last;          // per output, input claimed on the last edge
    reg  [24:0]      turn_last;             // per output, input of the turn on the last edge
    reg  [24:0]      held;                  // per output o at 5*o: input the output is held for
    reg  [24:0]      allow;                 // 5*i+o: request passes the holds
    reg  [24:0]      share;                 // 5*i+o: request passes while the held input is not ready
    wire [4:0]       held_ready;            // per output, the held input is ready
    reg  [4:0]       held_last;             // per input, some output held for it on the last edge
    reg  [4:0]       held_sent;             // per input, granted a TLP while held
    wire [4:0]       held_now;              // per input, some output held for it
    wire [4:0]       sent_now;              // per input, granted a TLP while held
    reg  [4:0]       chosen_last;           // output whose claim set the last diagonal
    reg  [9:0]       choice_order;          // outputs a < b: a chosen less recently than b

    reg  [4:0]       gnt_valid_q;
    reg  [34:0]      gnt_slot_q;
    reg  [14:0]      gnt_dbeats_q;
    reg  [4:0]       gnt_first_q;
    reg  [14:0]      gnt_entries_q;
    reg  [19:0]      gnt_dcred_q;
    reg  [24:0]      xbar_sel_q;
    reg  [4:0]       gnt_ur_q;
    reg  [4:0]       end_drop_q;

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
    // Link down
    // ------------------------------------------------------------------------
    // A link is down while link_en is clear, or once its transmit session
    // has not run for 4096 cycles. Every TLP granted to it is then ended
    // without a beat on the crossbar, except that a non-posted request goes
    // to its own input port as an Unsupported Request completion.
    reg  [12:0]     down_count [0:3];
    reg  [3:0]      down;                   // granted TLPs are ended
    reg  [3:0]      down_last;              // as it was for the last edge's grant
    wire [3:0]      down_next;
    wire [4:0]      last_ended = {1'b0, down_last};

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_down
            always @(posedge clk) begin
                if (!rst_n || tx_ok[q]) begin
                    down_count[q] <= 13'd0;
                end else if (!down_count[q][12]) begin
                    down_count[q] <= down_count[q] + 13'd1;
                end
            end

            assign down_next[q] = ~link_en[q] | down_count[q][12];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            down      <= 4'd0;
            down_last <= 4'd0;
        end else begin
            down      <= down_next;
            down_last <= down;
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
                    // The diagonal carries tile completions alone
                    if (k == o)
                        last_credit_class[3*o +: 3] = last_credit_class[3*o +: 3] | {from[k], 2'b00};
                    else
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
    // Answer turn per input
    // ------------------------------------------------------------------------
    // Each input answers the requests of one down link at a time, so that its
    // diagonal carries one such group. The turn stays on a link while the
    // input holds a non-posted candidate for it, so that its head requests
    // the diagonal in every cycle until it is answered. After an answer of
    // that link it moves to the next down link with a candidate, or stays.
    //
    // The entry flags take the turn from its register, and answer_hot keeps
    // the turn that the flags of this cycle were registered with.
    reg  [19:0] answer_turn;                // per input i at 4*i: down link answered next
    reg  [19:0] answer_hot;                 // down link answered in this cycle
    wire [19:0] answer_next;

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_answer_turn
            wire [3:0] turn = answer_turn[4*i +: 4];
            wire [3:0] waiting;
            wire [3:0] after;
            wire       answered;
            wire       stay;
            reg  [3:0] np_outputs;
            integer    k;

            // Outputs of the non-posted candidates
            always @(*) begin
                np_outputs = 4'd0;
                for (k = 0; k < W; k = k + 1)
                    np_outputs = np_outputs | (ent_out[5*W*i + 5*k +: 4]
                                               & {4{cand_valid[W*i+k] & ent_class[4*W*i + 4*k + 1]}});
            end

            assign waiting  = np_outputs & down_next;
            assign answered = gnt_ur_q[i] & |(last_group[5*i +: 4] & turn);
            assign stay     = (|(waiting & turn) & ~answered) | ~|waiting;
            assign after    = rotate_pick(waiting, {turn[2:0], turn[3]});

            assign answer_next[4*i +: 4] = stay ? turn : after;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            answer_turn <= {5{4'b0001}};
            answer_hot  <= {5{4'b0001}};
        end else begin
            answer_turn <= answer_next;
            answer_hot  <= answer_turn;
        end
    end

    // ------------------------------------------------------------------------
    // Entry eligibility
    // ------------------------------------------------------------------------
    wire [5*W-1:0]  eligible;
    wire [5*W-1:0]  waiting;                // allowed by order and credit
    wire [25*W-1:0] out_col;                // (5*i+o)*W+e: entry e of input i goes to o
    wire [20*W-1:0] class_col;              // (4*i+c)*W+e: entry e of input i has class c
    wire [4:0]      out_open;
    wire [15*W-1:0] use_entries;            // entry fields as granted
    wire [15*W-1:0] use_dbeats;
    wire [20*W-1:0] use_dcred;
    reg  [5*W-1:0]  end_flag;               // P, CPL or TCPL entry for a down link
    reg  [5*W-1:0]  answer_flag;            // NP entry for the down link of its input's turn
    reg  [5*W-1:0]  hold_flag;              // NP entry for another down link

    assign out_open = {1'b1, (tx_ok & ~tx_restart & room_ok) | down};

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
                wire        ended     = end_flag[W*i + e];
                wire        answered  = answer_flag[W*i + e];
                wire        plain     = ~ended & ~answered;
                wire        own_cpl;
                integer     k;

                assign credit_hot = {class_hot[3] | class_hot[2], class_hot[1], class_hot[0]};

                // Flags for a down link, registered from the entry as the
                // window's candidates are, so both describe the same entry
                always @(posedge clk) begin
                    if (!rst_n) begin
                        end_flag[W*i + e]    <= 1'b0;
                        answer_flag[W*i + e] <= 1'b0;
                        hold_flag[W*i + e]   <= 1'b0;
                    end else begin
                        end_flag[W*i + e]    <= ~class_hot[1] & |(out_hot[3:0] & down_next);
                        answer_flag[W*i + e] <= class_hot[1] & |(out_hot[3:0] & down_next & answer_turn[4*i +: 4]);
                        hold_flag[W*i + e]   <= class_hot[1] & |(out_hot[3:0] & down_next & ~answer_turn[4*i +: 4]);
                    end
                end

                // An ended TLP is read as its header alone, and an answered
                // request leaves as a completion of one header beat.
                assign use_dbeats[3*W*i + 3*e +: 3]  = beats & {3{plain}};
                assign use_dcred[4*W*i + 4*e +: 4]   = need_data & {4{plain}};
                assign use_entries[3*W*i + 3*e +: 3] = plain ? ent_entries[3*W*i + 3*e +: 3] : 3'd1;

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

                // An answered request needs a CPL header credit of its own
                // input port, as a tile completion does.
                if (i < 4) begin : g_own_link
                    assign own_cpl = hdr_ok[3*i+2] | down[i];
                end else begin : g_own_uplink
                    assign own_cpl = hdr_ok[3*i+2];
                end

                assign hdr_pass   = answered ? own_cpl : ((ended | |(group & hdr_ok)) & ~hold_flag[W*i + e]);
                assign data_pass  = (avail >= use_dcred[4*W*i + 4*e +: 4]);
                assign macro_pass = ~(tail_now[i] & |use_dbeats[3*W*i + 3*e +: 3] & (first == macro_now[i]));

                // The window's candidates already leave out the entry granted two
                // edges ago. The one granted on the last edge is still there as
                // the oldest of its own group, so that group's head is its second
                // rank.
                assign behind = |(out_hot & last_group[5*i +: 5]) & |(class_hot & last_class[4*i +: 4]);
                assign head   = cand_valid[W*i+e] & (rank == behind);

                assign waiting[W*i+e]  = head & hdr_pass & data_pass;
                assign eligible[W*i+e] = waiting[W*i+e] & macro_pass;

                // An answered request goes to its own input port
                for (o = 0; o < 5; o = o + 1) begin : g_out_col
                    if (o == i) begin : g_own
                        assign out_col[(5*i+o)*W + e] = out_hot[o] | answered;
                    end else begin : g_other
                        assign out_col[(5*i+o)*W + e] = out_hot[o] & ~answered;
                    end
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
    wire [24:0]     waits;                  // 5*i+o: input waits for the output
    wire [4*25-1:0] chosen;                 // class one-hot per 5*i+o
    wire [W*25-1:0] winner;                 // entry one-hot per 5*i+o

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_pair_in
            for (o = 0; o < 5; o = o + 1) begin : g_pair_out
                wire [W-1:0] to_out = eligible[W*i +: W] & out_col[(5*i+o)*W +: W];
                wire [W-1:0] for_out = waiting[W*i +: W] & out_col[(5*i+o)*W +: W];
                wire [3:0]   class_request;

                for (c = 0; c < 4; c = c + 1) begin : g_class_req
                    assign class_request[c] = |(to_out & class_col[(4*i+c)*W +: W]);
                end

                assign waits[5*i+o]           = |for_out;
                assign request[5*i+o]         = |to_out & out_ready[o] & out_open[o] & in_open[i] & (allow[5*i+o] | (share[5*i+o] & ~held_ready[o]));
                assign chosen[4*(5*i+o) +: 4] = rotate_pick(class_request, class_ptr[4*i +: 4]);

                for (e = 0; e < W; e = e + 1) begin : g_sel
                    assign winner[W*(5*i+o) + e] = to_out[e] & |(ent_class[4*W*i + 4*e +: 4] & chosen[4*(5*i+o) +: 4]);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Claims of the outputs
    // ------------------------------------------------------------------------
    // The turn of an output is the first input at or after its pointer that
    // waits for it. An output claims for the first input at or after its
    // pointer that requests it, which is the input of the turn whenever that
    // input requests. The claiming output chosen least recently picks the
    // arbiter copy whose first step holds its claim, so that claim is always
    // granted. This choice reads this cycle's requests and runs beside the
    // copies.
    //
    // The last edge's grant is applied here from registers, to keep it off
    // the end of the S2 path. At a grant to the claimed input of the turn
    // the pointer moves to the first input after it that waited. Otherwise
    // the pointer follows the turn, so an input that stops waiting without
    // a grant passes the turn on. The output chosen on the last edge becomes
    // the most recent.
    wire [4:0]  to_claimed;
    wire [24:0] ptr_now;                    // per output, after the last edge
    wire [24:0] turn;                       // per output, first waiting input from the pointer
    wire [24:0] claimed;                    // per output, first requester from the pointer
    wire [24:0] first_after;                // per output, first waiting input after the claimed one
    wire [24:0] ptr_kept;                   // per output, pointer for the next edge
    wire [9:0]  order;                      // choice order after the last edge
    wire [24:0] less_recent;                // 5*o+x: output x chosen less recently than o
    wire [4:0]  claim;
    wire [4:0]  out_chosen;
    wire [4:0]  diagonal;

    genvar a;
    genvar b;
    generate
        for (o = 0; o < 5; o = o + 1) begin : g_claim
            wire [4:0] column;
            wire [4:0] wait_column;

            assign to_claimed[o]     = |(xbar_sel_q[5*o +: 5] & claimed_last[5*o +: 5] & turn_last[5*o +: 5]);
            assign ptr_now[5*o +: 5] = to_claimed[o] ? ptr_after[5*o +: 5] : input_ptr[5*o +: 5];

            for (i = 0; i < 5; i = i + 1) begin : g_column
                assign column[i]      = request[5*i+o];
                assign wait_column[i] = waits[5*i+o];
            end

            assign claim[o]              = |column;
            assign turn[5*o +: 5]        = first_from(wait_column, ptr_now[5*o +: 5]);
            assign ptr_kept[5*o +: 5]    = |wait_column ? turn[5*o +: 5] : ptr_now[5*o +: 5];
            assign claimed[5*o +: 5]     = first_from(column, ptr_now[5*o +: 5]);
            assign first_after[5*o +: 5] = first_from(wait_column, {claimed[5*o +: 4], claimed[5*o+4]});
            assign out_chosen[o]         = claim[o] & ~|(claim & less_recent[5*o +: 5]);
        end

        // Pair a < b at bit 4a - a(a-1)/2 + b - a - 1
        for (a = 0; a < 5; a = a + 1) begin : g_order_a
            for (b = 0; b < 5; b = b + 1) begin : g_order_b
                localparam PAIR   = 4*a - a*(a-1)/2 + b - a - 1;
                localparam MIRROR = 4*b - b*(b-1)/2 + a - b - 1;

                if (a < b) begin : g_pair
                    assign order[PAIR]        = ~chosen_last[a] & (chosen_last[b] | choice_order[PAIR]);
                    assign less_recent[5*b+a] = order[PAIR];
                end else if (a > b) begin : g_mirror
                    assign less_recent[5*b+a] = ~order[MIRROR];
                end else begin : g_self
                    assign less_recent[5*b+a] = 1'b0;
                end
            end
        end

        // Copy 0 serves while no output claims
        for (a = 0; a < 5; a = a + 1) begin : g_diagonal
            wire [4:0] hits;

            for (o = 0; o < 5; o = o + 1) begin : g_hit
                assign hits[o] = out_chosen[o] & claimed[5*o + (o - a + 5) % 5];
            end

            if (a == 0) begin : g_fallback
                assign diagonal[a] = |hits | ~|claim;
            end else begin : g_claimed
                assign diagonal[a] = |hits;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            input_ptr    <= {5{5'b00001}};
            ptr_after    <= 25'd0;
            claimed_last <= 25'd0;
            turn_last    <= 25'd0;
            chosen_last  <= 5'd0;
            choice_order <= 10'h3ff;
        end else begin
            input_ptr    <= ptr_kept;
            ptr_after    <= first_after;
            claimed_last <= claimed;
            turn_last    <= turn;
            chosen_last  <= out_chosen;
            choice_order <= order;
        end
    end

    // ------------------------------------------------------------------------
    // Holds of the outputs
    // ------------------------------------------------------------------------
    // An output granted to another input while the input of its turn waits
    // is held for that input from the second edge after the grant. The input
    // then requests only the outputs held for it. A held output takes
    // requests from that input alone while the input is ready, which is
    // while it sends no earlier TLP and no read turn of the macros stops it.
    // While the input still sends an earlier TLP, the held output takes the
    // requests of the inputs that are held for no output. An input granted a
    // TLP while it is held counts as ready until its holds end, so that its
    // other held outputs are not lent behind that TLP. The hold ends at the
    // grant to the input, or when the input no longer waits. The holds are
    // formed beside S2 from the grant registers and act on the requests
    // through two registers, and the readiness of a held input comes from
    // the input's own registers.
    wire [24:0] held_next;                  // per output o at 5*o
    wire [4:0]  held_output;                // per output, held next cycle
    wire [4:0]  held_input;                 // per input, some output held for it
    wire [24:0] allow_next;                 // 5*i+o
    wire [24:0] share_next;                 // 5*i+o

    generate
        for (o = 0; o < 5; o = o + 1) begin : g_hold
            wire [4:0] granted = xbar_sel_q[5*o +: 5];
            wire [4:0] owner   = turn_last[5*o +: 5];
            wire [4:0] hold    = held[5*o +: 5];
            wire [4:0] wait_column;
            wire       passed;

            for (i = 0; i < 5; i = i + 1) begin : g_wait
                assign wait_column[i] = waits[5*i+o];
            end

            // Granted to another input than the one of the turn
            assign passed = |granted & ~|(granted & owner);

            assign held_next[5*o +: 5] = |hold ? (hold & ~granted & wait_column)
                                               : (owner & wait_column & {5{passed}});
            assign held_output[o]      = |held_next[5*o +: 5];
        end

        for (i = 0; i < 5; i = i + 1) begin : g_held_input
            assign held_input[i] = held_next[i] | held_next[5+i] | held_next[10+i] | held_next[15+i] | held_next[20+i];

            for (o = 0; o < 5; o = o + 1) begin : g_allow
                assign allow_next[5*i+o] = held_next[5*o+i] | (~held_output[o] & ~held_input[i]);
                assign share_next[5*i+o] = ~held_next[5*o+i] & held_output[o] & ~held_input[i];
            end
        end

        for (i = 0; i < 5; i = i + 1) begin : g_held_sent
            assign held_now[i]  = held[i] | held[5+i] | held[10+i] | held[15+i] | held[20+i];
            assign sent_now[i]  = held_sent[i] | (last_in[i] & held_last[i]);
        end

        // A hold whose input was granted the output on the last edge ends
        // at the next edge and lends the output meanwhile
        for (o = 0; o < 5; o = o + 1) begin : g_held_ready
            wire [4:0] hold = held[5*o +: 5];

            assign held_ready[o] = ~|(hold & xbar_sel_q[5*o +: 5]) & |(hold & ((in_open & ~tail_now) | sent_now));
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            held      <= 25'd0;
            allow     <= {25{1'b1}};
            share     <= 25'd0;
            held_last <= 5'd0;
            held_sent <= 5'd0;
        end else begin
            held      <= held_next;
            allow     <= allow_next;
            share     <= share_next;
            held_last <= held_now;
            held_sent <= held_input & sent_now;
        end
    end

    // ------------------------------------------------------------------------
    // Wavefront arbiter, one copy per diagonal
    // ------------------------------------------------------------------------
    wire [24:0] grant;

    assign grant = ({25{diagonal[0]}} & wavefront(request, 0))
                 | ({25{diagonal[1]}} & wavefront(request, 1))
                 | ({25{diagonal[2]}} & wavefront(request, 2))
                 | ({25{diagonal[3]}} & wavefront(request, 3))
                 | ({25{diagonal[4]}} & wavefront(request, 4));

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
                    win_dbeats[3*i +: 3]  = win_dbeats[3*i +: 3]  | (use_dbeats[3*W*i + 3*k +: 3]  & {3{win_entry[W*i+k]}});
                    win_first[i]          = win_first[i]          | (ent_first[W*i + k]            & win_entry[W*i+k]);
                    win_entries[3*i +: 3] = win_entries[3*i +: 3] | (use_entries[3*W*i + 3*k +: 3] & {3{win_entry[W*i+k]}});
                    win_dcred[4*i +: 4]   = win_dcred[4*i +: 4]   | (use_dcred[4*W*i + 4*k +: 4]   & {4{win_entry[W*i+k]}});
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
                    if (k == o)
                        out_credit_class[3*o +: 3] = out_credit_class[3*o +: 3] | {grant[5*k+o], 2'b00};
                    else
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
    // The counters take the last edge's grant from the grant registers. The
    // room ahead of that grant comes from registers alone, and its debit then
    // moves only the low five bits. A group granted on this edge gets flags
    // for its credit less a full TLP (8 data credits), so that the grant only
    // selects between two values.
    generate
        for (o = 0; o < 5; o = o + 1) begin : g_credit_out
            for (c = 0; c < 3; c = c + 1) begin : g_credit_class
                localparam K = 3*o + c;

                wire        restart;
                wire        took;
                wire [3:0]  debit;
                wire [4:0]  hdr_room;
                wire [7:0]  data_room;
                wire [1:0]  hdr_next;
                wire [7:0]  data_next;
                wire        take;

                assign took  = last_out[o] & ~last_ended[o] & last_credit_class[3*o+c];
                assign debit = last_dcred[4*o +: 4] & {4{took}};

                if (o < 4) begin : g_link
                    wire [7:0]  hdr_limit  = fc_hdr_limit[24*o + 8*c +: 8];
                    wire [11:0] data_limit = fc_data_limit[36*o + 12*c +: 12];
                    wire [7:0]  hdr_count  = hdr_used[8*K +: 8];
                    wire [11:0] data_count = data_used[12*K +: 12];
                    wire [5:0]  count_low  = {1'b0, data_count[4:0]} + {2'b00, debit};
                    wire [6:0]  count_high = data_count[11:5] + {6'd0, count_low[5]};

                    assign restart   = tx_restart[o];
                    assign hdr_room  = link_hdr_room(hdr_limit, hdr_count);
                    assign data_room = link_room(data_limit, data_count);

                    always @(posedge clk) begin
                        if (!rst_n || restart) begin
                            hdr_used[8*K +: 8]    <= 8'd0;
                            data_used[12*K +: 12] <= 12'd0;
                        end else begin
                            hdr_used[8*K +: 8]    <= hdr_count + {7'd0, took};
                            data_used[12*K +: 12] <= {count_high, count_low[4:0]};
                        end
                    end
                end else begin : g_uplink
                    wire        credit_in  = cr_valid_q & (cr_class_q == c);
                    wire [3:0]  credit     = cr_data_q & {4{credit_in}};
                    wire [7:0]  hdr_store  = up_hdr_room[8*c +: 8];
                    wire [11:0] data_store = up_data_room[12*c +: 12];
                    wire [6:0]  store_low  = {2'b00, data_store[4:0]} + {3'b000, credit} - {3'b000, debit};
                    wire [6:0]  store_high = data_store[11:5] + {{6{store_low[6]}}, store_low[6] | store_low[5]};

                    assign restart   = ~up_ready;
                    assign hdr_room  = uplink_hdr_room(hdr_store, credit_in);
                    assign data_room = uplink_room(data_store, credit);

                    always @(posedge clk) begin
                        if (!rst_n || restart) begin
                            up_hdr_room[8*c +: 8]    <= 8'd0;
                            up_data_room[12*c +: 12] <= 12'd0;
                        end else begin
                            up_hdr_room[8*c +: 8]    <= hdr_store + {7'd0, credit_in} - {7'd0, took};
                            up_data_room[12*c +: 12] <= {store_high, store_low[4:0]};
                        end
                    end
                end

                assign hdr_next  = hdr_flags(hdr_room, took);
                assign data_next = data_flags(data_room, debit);

                assign take = out_granted[o] & out_credit_class[3*o+c];

                always @(posedge clk) begin
                    if (!rst_n || restart) begin
                        hdr_ok[K]            <= 1'b0;
                        data_avail[4*K +: 4] <= 4'd0;
                    end else begin
                        hdr_ok[K]            <= take ? hdr_next[1] : hdr_next[0];
                        data_avail[4*K +: 4] <= take ? data_next[7:4] : data_next[3:0];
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
            wire [2:0] took_room = last_span[3*o +: 3] & {3{last_out[o] & ~last_ended[o]}};
            wire [4:0] space_now = space[5*o +: 5] + {3'd0, txf_freed[2*o +: 2]} - {2'd0, took_room};

            always @(posedge clk) begin
                if (!rst_n || tx_restart[o]) begin
                    space[5*o +: 5] <= TX_ENTRIES;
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
    // Grant registers
    // ------------------------------------------------------------------------
    wire [24:0] grant_by_out;
    wire [4:0]  answer_granted;
    wire [4:0]  end_granted;
    wire [24:0] group_out;                  // 5*i+o: output of the granted entry's own group
    wire [24:0] xbar_live;

    generate
        for (o = 0; o < 5; o = o + 1) begin : g_by_out
            for (i = 0; i < 5; i = i + 1) begin : g_by_in
                assign grant_by_out[5*o+i] = grant[5*i+o];
                assign xbar_live[5*o+i]    = xbar_sel_q[5*o+i] & ~last_ended[o];
            end
        end

        // The only NP class on the diagonal is an answered request
        for (i = 0; i < 5; i = i + 1) begin : g_answer
            assign answer_granted[i] = grant[5*i+i] & chosen[4*(5*i+i)+1];
            assign end_granted[i]    = |(grant[5*i +: 4] & down);
        end

        // An answered request is granted on the diagonal, but its own group
        // is (K, NP) for the down link K of its input's turn.
        for (i = 0; i < 5; i = i + 1) begin : g_group
            for (o = 0; o < 5; o = o + 1) begin : g_own_group
                if (o == i) begin : g_own
                    assign group_out[5*i+o] = grant[5*i+o] & ~answer_granted[i];
                end else if (o < 4) begin : g_link
                    assign group_out[5*i+o] = grant[5*i+o] | (answer_granted[i] & answer_hot[4*i+o]);
                end else begin : g_uplink
                    assign group_out[5*i+o] = grant[5*i+o];
                end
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
            gnt_ur_q      <= 5'd0;
            end_drop_q    <= 5'd0;
            last_group    <= 25'd0;
        end else begin
            gnt_valid_q   <= in_granted;
            gnt_slot_q    <= win_slot;
            gnt_dbeats_q  <= win_dbeats;
            gnt_first_q   <= win_first;
            gnt_entries_q <= win_entries;
            gnt_dcred_q   <= win_dcred;
            xbar_sel_q    <= grant_by_out;
            gnt_ur_q      <= answer_granted;
            end_drop_q    <= end_granted;
            last_group    <= group_out;
        end
    end

    assign gnt_valid  = gnt_valid_q;
    assign gnt_slot   = gnt_slot_q;
    assign gnt_dbeats = gnt_dbeats_q;
    assign gnt_first  = gnt_first_q;
    assign gnt_ur     = gnt_ur_q;
    assign xbar_sel   = xbar_live;
    assign end_drop   = end_drop_q;
    assign end_ur     = gnt_ur_q;
    assign gnt_entry  = last_entry;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // The entry granted on the last edge is still among the candidates, and
    // a chosen claim lies on the first step of the arbiter copy in use.
    wire [4:0] claim_won;

    generate
        for (o = 0; o < 5; o = o + 1) begin : g_claim_won
            assign claim_won[o] = |(claimed[5*o +: 5] & grant_by_out[5*o +: 5]);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst_n) begin
            assert (~|(win_entry & last_entry))
                else $error("sched: entry granted on two edges in a row");
            assert (~|(out_chosen & ~claim_won))
                else $error("sched: chosen claim not granted");
            assert (~|(grant_by_out & ~held & {{5{held_ready[4]}}, {5{held_ready[3]}}, {5{held_ready[2]}}, {5{held_ready[1]}}, {5{held_ready[0]}}}))
                else $error("sched: held output granted to another input while its input is ready");
        end
    end

endmodule
