// ----------------------------------------------------------------------------
// order_window.v    Ordering window and candidate stage of one input
// ----------------------------------------------------------------------------
module order_window #(
    parameter W     = 16,
    parameter INPUT = 0
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    input  [3:0]       head_valid,
    input  [4*29-1:0]  head_info,
    output [3:0]       head_pop,

    input  [W-1:0]     gnt_entry,

    output [W-1:0]     cand_valid,
    output [W-1:0]     cand_rank,
    output [5*W-1:0]   ent_out,
    output [4*W-1:0]   ent_class,
    output [4*W-1:0]   ent_dcred,
    output [3*W-1:0]   ent_entries,
    output [3*W-1:0]   ent_dbeats,
    output [W-1:0]     ent_first,
    output [7*W-1:0]   ent_slot
);

    localparam NP_CAP  = W - 4;
    localparam PAYLOAD = 27;

    // ------------------------------------------------------------------------
    // Count of set bits as flags "at least one" and "at least two", by a tree
    // ------------------------------------------------------------------------
    function [1:0] count_two;
        input [31:0] bits;
        reg   [63:0] level;
        integer      k;
        integer      n;
        begin
            for (k = 0; k < 32; k = k + 1)
                level[2*k +: 2] = {1'b0, bits[k]};
            for (n = 16; n >= 1; n = n / 2)
                for (k = 0; k < n; k = k + 1)
                    level[2*k +: 2] = {level[4*k+1] | level[4*k+3] | (level[4*k] & level[4*k+2]),
                                       level[4*k] | level[4*k+2]};
            count_two = level[1:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    reg  [W-1:0]         valid;
    reg  [W-1:0]         cand_q;
    reg  [W-1:0]         rank_q;
    reg  [4:0]           np_count;
    reg  [1:0]           tcpl_count;
    reg  [W*W-1:0]       age;          // bit W*i+j, i < j: entry i loaded before entry j
    wire [PAYLOAD*W-1:0] payload;

    // ------------------------------------------------------------------------
    // Queue head selection
    // ------------------------------------------------------------------------
    wire [7:0] seq [0:3];
    wire [3:0] eligible;
    wire [3:0] pick;
    wire       any_free;
    wire       np_full;
    wire       tcpl_full;

    assign np_full   = (np_count >= NP_CAP);
    assign tcpl_full = tcpl_count[1];
    assign any_free  = ~&valid;

    assign eligible[0] = head_valid[0];
    assign eligible[1] = head_valid[1] & ~np_full;
    assign eligible[2] = head_valid[2];
    assign eligible[3] = head_valid[3] & ~tcpl_full;

    genvar q;
    genvar r;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_head
            wire [3:0] younger;

            assign seq[q] = head_info[29*q+21 +: 8];

            // A head is oldest when every other eligible head is younger, mod
            // 256. Old NP and TCPL heads both carry the same number, and the
            // NP head then goes first.
            for (r = 0; r < 4; r = r + 1) begin : g_cmp
                if (r == q) begin : g_self
                    assign younger[r] = 1'b1;
                end else if (q == 1 && r == 3) begin : g_tie
                    wire [7:0] diff = seq[q] - seq[r];
                    assign younger[r] = ~eligible[r] | (diff >= 8'd128) | (seq[q] == seq[r]);
                end else begin : g_other
                    wire [7:0] diff = seq[q] - seq[r];
                    assign younger[r] = ~eligible[r] | (diff >= 8'd128);
                end
            end

            assign pick[q] = eligible[q] & &younger;
        end
    endgenerate

    assign head_pop = pick & {4{any_free}};

    // ------------------------------------------------------------------------
    // New entry contents
    // ------------------------------------------------------------------------
    wire [20:0]        head_word;
    wire [2:0]         new_out_code;
    wire [4:0]         new_out;
    wire [PAYLOAD-1:0] new_payload;

    assign head_word = ({21{pick[0]}} & head_info[20:0])
                     | ({21{pick[1]}} & head_info[49:29])
                     | ({21{pick[2]}} & head_info[78:58])
                     | ({21{pick[3]}} & head_info[107:87]);

    assign new_out_code = head_word[9:7];

    // Completions made by the tile return to their own input port
    assign new_out[0] = pick[3] ? (INPUT == 0) : (new_out_code == 3'd0);
    assign new_out[1] = pick[3] ? (INPUT == 1) : (new_out_code == 3'd1);
    assign new_out[2] = pick[3] ? (INPUT == 2) : (new_out_code == 3'd2);
    assign new_out[3] = pick[3] ? (INPUT == 3) : (new_out_code == 3'd3);
    assign new_out[4] = pick[3] ? (INPUT == 4) : (new_out_code == 3'd4);

    // Payload layout: out, class, dcred, entries, dbeats, first, slot
    assign new_payload = {head_word[6:0],
                          head_word[20],
                          head_word[12:10],
                          head_word[15:13],
                          head_word[19:16],
                          pick,
                          new_out};

    // ------------------------------------------------------------------------
    // Free entry and load
    // ------------------------------------------------------------------------
    wire [W-1:0] free_first;
    wire [W-1:0] load;
    wire         loading;

    assign loading = |head_pop;

    genvar e;
    generate
        for (e = 0; e < W; e = e + 1) begin : g_free
            wire [W-1:0] lower_or_taken = valid | ({W{1'b1}} << e);
            assign free_first[e] = ~valid[e] & &lower_or_taken;
        end
    endgenerate

    assign load = free_first & {W{loading}};

    // ------------------------------------------------------------------------
    // Entry valid bits and class counts
    // ------------------------------------------------------------------------
    wire [W-1:0] entry_np;
    wire [W-1:0] entry_tcpl;
    wire         clear_np;
    wire         clear_tcpl;

    generate
        for (e = 0; e < W; e = e + 1) begin : g_class
            assign entry_np[e]   = payload[PAYLOAD*e + 6];
            assign entry_tcpl[e] = payload[PAYLOAD*e + 8];
        end
    endgenerate

    assign clear_np   = |(gnt_entry & valid & entry_np);
    assign clear_tcpl = |(gnt_entry & valid & entry_tcpl);

    always @(posedge clk) begin
        if (!rst_n) begin
            valid      <= {W{1'b0}};
            np_count   <= 5'd0;
            tcpl_count <= 2'd0;
        end else begin
            valid      <= load | (valid & ~gnt_entry);
            np_count   <= np_count + {4'd0, head_pop[1]} - {4'd0, clear_np};
            tcpl_count <= tcpl_count + {1'b0, head_pop[3]} - {1'b0, clear_tcpl};
        end
    end

    // ------------------------------------------------------------------------
    // Entry payload, clocked only on its load
    // ------------------------------------------------------------------------
    generate
        for (e = 0; e < W; e = e + 1) begin : g_entry
            wire               entry_clk;
            reg  [PAYLOAD-1:0] entry_data;

            clk_gate u_entry_gate (
                .clk     (clk),
                .en      (load[e]),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= new_payload;
            end

            assign payload[PAYLOAD*e +: PAYLOAD] = entry_data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Age matrix by load order
    // ------------------------------------------------------------------------
    genvar i;
    genvar j;
    generate
        for (i = 0; i < W; i = i + 1) begin : g_age_row
            for (j = i + 1; j < W; j = j + 1) begin : g_age_col
                always @(posedge clk) begin
                    if (load[i])
                        age[W*i+j] <= 1'b0;
                    else if (load[j])
                        age[W*i+j] <= 1'b1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage S1: rank within output and class, ordering against posted
    // ------------------------------------------------------------------------
    // The entry granted on the last edge is left out already, so that the
    // scheduler only has to mask this edge's grant and two ranks suffice.
    wire [W-1:0] live;
    wire [W-1:0] cand_next;
    wire [W-1:0] rank_next;

    assign live = valid & ~gnt_entry;

    generate
        for (i = 0; i < W; i = i + 1) begin : g_s1
            wire [4:0]   out_i = payload[PAYLOAD*i +: 5];
            wire [3:0]   cls_i = payload[PAYLOAD*i+5 +: 4];
            wire [31:0]  same_older;
            wire [W-1:0] posted_older;
            wire [1:0]   count;

            for (j = 0; j < W; j = j + 1) begin : g_pair
                if (j == i) begin : g_self
                    assign same_older[j]   = 1'b0;
                    assign posted_older[j] = 1'b0;
                end else begin : g_other
                    wire [4:0] out_j = payload[PAYLOAD*j +: 5];
                    wire [3:0] cls_j = payload[PAYLOAD*j+5 +: 4];
                    wire       j_older;
                    wire       same_out;
                    wire       same_class;

                    if (j < i) begin : g_below
                        assign j_older = age[W*j+i];
                    end else begin : g_above
                        assign j_older = ~age[W*i+j];
                    end

                    assign same_out        = |(out_i & out_j);
                    assign same_class      = |(cls_i & cls_j);
                    assign same_older[j]   = live[j] & j_older & same_out & same_class;
                    assign posted_older[j] = live[j] & j_older & same_out & cls_j[0];
                end
            end

            for (j = W; j < 32; j = j + 1) begin : g_pad
                assign same_older[j] = 1'b0;
            end

            assign count = count_two(same_older);

            // Non-posted requests and completions wait behind any older posted
            // request to the same output; posted requests only keep their order.
            assign cand_next[i] = live[i] & (cls_i[0] | ~|posted_older) & ~count[1];
            assign rank_next[i] = live[i] & count[0];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            cand_q <= {W{1'b0}};
            rank_q <= {W{1'b0}};
        end else begin
            cand_q <= cand_next;
            rank_q <= rank_next;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs to the scheduler
    // ------------------------------------------------------------------------
    assign cand_valid = cand_q;
    assign cand_rank  = rank_q;

    generate
        for (e = 0; e < W; e = e + 1) begin : g_out
            assign ent_out[5*e +: 5]     = payload[PAYLOAD*e      +: 5];
            assign ent_class[4*e +: 4]   = payload[PAYLOAD*e + 5  +: 4];
            assign ent_dcred[4*e +: 4]   = payload[PAYLOAD*e + 9  +: 4];
            assign ent_entries[3*e +: 3] = payload[PAYLOAD*e + 13 +: 3];
            assign ent_dbeats[3*e +: 3]  = payload[PAYLOAD*e + 16 +: 3];
            assign ent_first[e]          = payload[PAYLOAD*e + 19];
            assign ent_slot[7*e +: 7]    = payload[PAYLOAD*e + 20 +: 7];
        end
    endgenerate

endmodule
