// ----------------------------------------------------------------------------
// slot_alloc.v    Buffer slot allocation and credit advertisement
// ----------------------------------------------------------------------------
module slot_alloc #(
    parameter UPLINK = 0
) (
    input              clk,
    input              rst_n,
    input              restart,

    // Allocation at the parser's header stage
    input              alloc_valid,
    input      [1:0]   alloc_class,
    input      [8:0]   alloc_dcred,
    output     [6:0]   alloc_slot,
    output             alloc_ok,

    // Slots of dropped TLPs
    input              drop_free_valid,
    input      [6:0]   drop_free_slot,
    input      [1:0]   drop_free_class,

    // Slots after their last buffer read
    input              read_free_valid,
    input      [6:0]   read_free_slot,

    // Credits advertised to the sender
    output     [23:0]  adv_hdr_limit,
    output     [35:0]  adv_data_limit,
    output reg         cr_valid,
    output reg [1:0]   cr_class,
    output reg [3:0]   cr_data,
    output             adv_init_done
);

    localparam [5:0] HDR_TARGET  = 6'd32;
    localparam [7:0] CLASS_MIN   = 8'd8;

    // ------------------------------------------------------------------------
    // Free map and next free slot
    // ------------------------------------------------------------------------
    reg  [127:0] free_map;
    reg  [6:0]   next_slot;
    reg          next_valid;

    wire         take = alloc_valid & next_valid;
    wire [127:0] take_mask;
    wire [127:0] drop_mask;
    wire [127:0] read_mask;
    wire [127:0] avail = free_map & ~take_mask;

    genvar s;
    generate
        for (s = 0; s < 128; s = s + 1) begin : g_decode
            assign take_mask[s] = take & (next_slot == s);
            assign drop_mask[s] = drop_free_valid & (drop_free_slot == s);
            assign read_mask[s] = read_free_valid & (read_free_slot == s);
        end
    endgenerate

    // Lowest free slot, a balanced tree of two-way picks
    genvar level;
    genvar node;
    generate
        for (level = 1; level <= 7; level = level + 1) begin : g_find
            localparam NODES = 128 >> level;
            wire [NODES-1:0]       valid;
            wire [NODES*level-1:0] index;

            for (node = 0; node < NODES; node = node + 1) begin : g_node
                if (level == 1) begin : g_leaf
                    assign valid[node] = avail[2*node] | avail[2*node+1];
                    assign index[node] = ~avail[2*node];
                end else begin : g_pair
                    wire             low_valid  = g_find[level-1].valid[2*node];
                    wire             high_valid = g_find[level-1].valid[2*node+1];
                    wire [level-2:0] low_index  = g_find[level-1].index[(2*node)*(level-1) +: level-1];
                    wire [level-2:0] high_index = g_find[level-1].index[(2*node+1)*(level-1) +: level-1];

                    assign valid[node]                = low_valid | high_valid;
                    assign index[node*level +: level] = low_valid ? {1'b0, low_index} : {1'b1, high_index};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            free_map   <= {128{1'b1}};
            next_slot  <= 7'd0;
            next_valid <= 1'b0;
        end else begin
            free_map   <= avail | drop_mask | read_mask;
            next_slot  <= g_find[7].index;
            next_valid <= g_find[7].valid[0];
        end
    end

    assign alloc_slot = next_slot;
    assign alloc_ok   = next_valid;

    // ------------------------------------------------------------------------
    // Class charged to each slot
    // ------------------------------------------------------------------------
    reg  [1:0]   slot_class [0:127];

    always @(posedge clk) begin
        if (take) begin
            slot_class[next_slot] <= alloc_class;
        end
    end

    wire [1:0]   read_class = slot_class[read_free_slot];

    // ------------------------------------------------------------------------
    // Per-class counts
    //   advertised    header credits advertised and unused (a)
    //   data_adv      data credits advertised and unused (b)
    //   held          slots occupied plus header credits advertised (o + a)
    //   unpromised    free slots less all advertised header credits
    // ------------------------------------------------------------------------
    reg  [5:0]   advertised [0:2];
    reg  [8:0]   data_adv   [0:2];
    reg  [7:0]   held       [0:2];
    reg  [7:0]   unpromised;
    reg  [1:0]   turn;
    reg  [2:0]   reached;

    // Shortfall of each class below its minimum
    wire [3:0]   short_0 = (held[0] < CLASS_MIN) ? (4'd8 - {1'b0, held[0][2:0]}) : 4'd0;
    wire [3:0]   short_1 = (held[1] < CLASS_MIN) ? (4'd8 - {1'b0, held[1][2:0]}) : 4'd0;
    wire [3:0]   short_2 = (held[2] < CLASS_MIN) ? (4'd8 - {1'b0, held[2][2:0]}) : 4'd0;

    wire [4:0]   need_0  = short_1 + short_2;
    wire [4:0]   need_1  = short_0 + short_2;
    wire [4:0]   need_2  = short_0 + short_1;

    wire [2:0]   eligible;

    assign eligible[0] = ~restart & (advertised[0] != HDR_TARGET) & ({3'd0, need_0} < unpromised);
    assign eligible[1] = ~restart & (advertised[1] != HDR_TARGET) & ({3'd0, need_1} < unpromised);
    assign eligible[2] = ~restart & (advertised[2] != HDR_TARGET) & ({3'd0, need_2} < unpromised);

    // Rotating pick of one class a cycle
    reg  [1:0]   pick;
    wire         offer = |eligible;

    always @(*) begin
        case (turn)
            2'd1:    pick = eligible[1] ? 2'd1 : eligible[2] ? 2'd2 : 2'd0;
            2'd2:    pick = eligible[2] ? 2'd2 : eligible[0] ? 2'd0 : 2'd1;
            default: pick = eligible[0] ? 2'd0 : eligible[1] ? 2'd1 : 2'd2;
        endcase
    end

    // Data credits that keep data_adv at eight per header credit. After a
    // TLP over 128 bytes this is more than 8. A link limit carries them all.
    // An uplink header beat carries 8 and data_adv counts only those, so the
    // rest shows as a shortfall that data-only beats return.
    function [8:0] data_grant;
        input [5:0] header_credits;
        input [8:0] data_credits;
        reg   [9:0] wanted;
        reg   [9:0] missing;
        begin
            wanted  = {1'b0, header_credits, 3'b000} + 10'd8;
            missing = wanted - {1'b0, data_credits};
            if (missing[9]) begin
                data_grant = 9'd0;
            end else begin
                data_grant = missing[8:0];
            end
        end
    endfunction

    // Data credits short of eight per header credit, max(0, 8a - b)
    function [8:0] data_shortfall;
        input [5:0] header_credits;
        input [8:0] data_credits;
        reg   [9:0] missing;
        begin
            missing = {1'b0, header_credits, 3'b000} - {1'b0, data_credits};
            if (missing[9]) begin
                data_shortfall = 9'd0;
            end else begin
                data_shortfall = missing[8:0];
            end
        end
    endfunction

    wire [8:0]   grant_0 = data_grant(advertised[0], data_adv[0]);
    wire [8:0]   grant_1 = data_grant(advertised[1], data_adv[1]);
    wire [8:0]   grant_2 = data_grant(advertised[2], data_adv[2]);
    wire [8:0]   grant   = (pick == 2'd0) ? grant_0 :
                           (pick == 2'd1) ? grant_1 :
                                            grant_2;

    // An uplink header beat carries at most 8 data credits
    wire [3:0]   beat_data = (grant > 9'd8) ? 4'd8 : grant[3:0];

    // Uplink data-only beat
    wire [8:0]   data_short [0:2];
    wire [2:0]   owing;
    wire         settle       = ~offer & (|owing);
    wire [1:0]   settle_class = owing[0] ? 2'd0 : owing[1] ? 2'd1 : 2'd2;
    wire [8:0]   settle_short = owing[0] ? data_short[0] : owing[1] ? data_short[1] : data_short[2];
    wire [2:0]   settle_data  = (settle_short > 9'd7) ? 3'd7 : settle_short[2:0];

    // Events of this cycle by class
    wire [1:0]   frees          = {1'b0, drop_free_valid} + {1'b0, read_free_valid};
    wire [7:0]   advertised_sum = {2'd0, advertised[0]} + {2'd0, advertised[1]} + {2'd0, advertised[2]};
    wire [2:0]   unpaid;
    wire         unpaid_any     = |unpaid;
    wire [7:0]   unpromised_after = unpromised + (restart ? advertised_sum : 8'd0) + {6'd0, frees} - {7'd0, unpaid_any};

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_class
            wire       alloc_hit  = take & (alloc_class == c);
            wire       paid       = alloc_hit & ~restart & (advertised[c] != 6'd0);
            wire       offer_hit  = offer & (pick == c);
            wire       free_drop  = drop_free_valid & (drop_free_class == c);
            wire       free_read  = read_free_valid & (read_class == c);
            wire       settle_hit = settle & (settle_class == c);
            wire [8:0] own_grant  = data_grant(advertised[c], data_adv[c]);
            wire [8:0] own_beat   = (own_grant > 9'd8) ? 9'd8 : own_grant;
            wire [8:0] data_left  = (data_adv[c] < alloc_dcred) ? 9'd0 : data_adv[c] - alloc_dcred;
            wire [8:0] data_after = alloc_hit ? data_left : data_adv[c];
            wire [8:0] data_more  = data_after + (UPLINK ? own_beat : own_grant);
            wire [8:0] data_owed  = data_after + {6'd0, settle_data};
            wire [5:0] adv_after  = advertised[c] - {5'd0, paid};
            wire [7:0] held_base  = restart ? held[c] - {2'd0, advertised[c]} : held[c];
            wire [7:0] held_after = held_base + {7'd0, unpaid[c]} - {7'd0, free_drop} - {7'd0, free_read};

            assign unpaid[c]     = alloc_hit & ~paid;
            assign data_short[c] = data_shortfall(advertised[c], data_adv[c]);
            assign owing[c]      = UPLINK & (data_short[c] != 9'd0);

            always @(posedge clk) begin
                if (!rst_n) begin
                    advertised[c] <= 6'd0;
                    data_adv[c]   <= 9'd0;
                    held[c]       <= 8'd0;
                    reached[c]    <= 1'b0;
                end else begin
                    held[c] <= offer_hit ? held_after + 8'd1 : held_after;

                    if (restart) begin
                        advertised[c] <= 6'd0;
                        data_adv[c]   <= 9'd0;
                        reached[c]    <= 1'b0;
                    end else begin
                        advertised[c] <= offer_hit ? adv_after + 6'd1 : adv_after;
                        if (offer_hit) begin
                            data_adv[c] <= data_more;
                        end else if (settle_hit) begin
                            data_adv[c] <= data_owed;
                        end else begin
                            data_adv[c] <= data_after;
                        end
                        // Done once nothing more can be offered, so that a
                        // restart with occupied slots still raises ready
                        if (!eligible[c]) begin
                            reached[c] <= 1'b1;
                        end
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            unpromised <= 8'd128;
            turn       <= 2'd0;
        end else begin
            unpromised <= offer ? unpromised_after - 8'd1 : unpromised_after;
            if (offer) begin
                turn <= (pick == 2'd2) ? 2'd0 : pick + 2'd1;
            end
        end
    end

    assign adv_init_done = &reached;

    // ------------------------------------------------------------------------
    // Uplink credit beats, one cycle behind the offer
    // ------------------------------------------------------------------------
    // A header beat has cr_data 0 to 8, a data-only beat 9 to 15 for 1 to 7
    // data credits. Data-only beats take the cycles without an offer, lowest
    // class first.
    always @(posedge clk) begin
        if (!rst_n || restart) begin
            cr_valid <= 1'b0;
            cr_class <= 2'd0;
            cr_data  <= 4'd0;
        end else begin
            cr_valid <= offer | settle;
            cr_class <= offer ? pick : settle_class;
            cr_data  <= offer ? beat_data : {1'b1, settle_data};
        end
    end

    // ------------------------------------------------------------------------
    // Cumulative limits, one cycle behind the offer
    // ------------------------------------------------------------------------
    reg  [7:0]   hdr_limit  [0:2];
    reg  [11:0]  data_limit [0:2];
    reg          offer_valid;
    reg  [1:0]   offer_class;
    reg  [8:0]   offer_data;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            offer_valid <= 1'b0;
            offer_class <= 2'd0;
            offer_data  <= 9'd0;
        end else begin
            offer_valid <= offer;
            offer_class <= pick;
            offer_data  <= grant;
        end
    end

    generate
        for (c = 0; c < 3; c = c + 1) begin : g_limit
            always @(posedge clk) begin
                if (!rst_n || restart) begin
                    hdr_limit[c]  <= 8'd0;
                    data_limit[c] <= 12'd0;
                end else if (offer_valid && offer_class == c) begin
                    hdr_limit[c]  <= hdr_limit[c] + 8'd1;
                    data_limit[c] <= data_limit[c] + {3'd0, offer_data};
                end
            end

            assign adv_hdr_limit[8*c+7:8*c]     = hdr_limit[c];
            assign adv_data_limit[12*c+11:12*c] = data_limit[c];
        end
    endgenerate

endmodule
