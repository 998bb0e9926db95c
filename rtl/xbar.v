// ----------------------------------------------------------------------------
// xbar.v    Five by five crossbar with per-slice select registers
// ----------------------------------------------------------------------------
module xbar (
    input              clk,
    input              rst_n,
    input              scan_en,

    input  [24:0]      xbar_sel,

    input  [4:0]       bo_valid,
    input  [4:0]       bo_sop,
    input  [4:0]       bo_eop,
    input  [5*128-1:0] bo_hdr,
    input  [5*256-1:0] bo_data,

    output [4:0]       xo_valid,
    output [4:0]       xo_sop,
    output [4:0]       xo_eop,
    output [5*128-1:0] xo_hdr,
    output [5*256-1:0] xo_data
);

    // Slice 0 steers the control bits, slices 1 and 2 the header, 3 to 6 the data
    localparam SLICES = 7;

    // ------------------------------------------------------------------------
    // Grant delay to the first beat at the buffer outputs
    // ------------------------------------------------------------------------
    reg [24:0] sel_delay1;
    reg [24:0] sel_delay2;

    always @(posedge clk) begin
        if (!rst_n) begin
            sel_delay1 <= 25'd0;
            sel_delay2 <= 25'd0;
        end else begin
            sel_delay1 <= xbar_sel;
            sel_delay2 <= sel_delay1;
        end
    end

    // ------------------------------------------------------------------------
    // Per output routes and registers
    // ------------------------------------------------------------------------
    genvar o;
    genvar s;
    generate
        for (o = 0; o < 5; o = o + 1) begin : g_out
            wire [4:0]         start = sel_delay2[5*o +: 5];
            wire [4:0]         route_ctrl;
            wire               ending;
            wire [4:0]         route_next;
            wire [4:0]         beat_hits;
            wire               beat;
            wire               out_clk;
            reg                valid_q;
            reg                sop_q;
            reg                eop_q;
            reg  [383:0]       word_q;
            wire [383:0]       word_next;

            // A route holds from the first beat of a grant to its eop, or
            // until the next grant of the output takes over on that edge.
            assign ending     = |(route_ctrl & bo_valid & bo_eop);
            assign route_next = (|start) ? start : (route_ctrl & {5{~ending}});

            for (s = 0; s < SLICES; s = s + 1) begin : g_slice
                reg [4:0] route;

                always @(posedge clk) begin
                    if (!rst_n)
                        route <= 5'd0;
                    else
                        route <= route_next;
                end

                if (s == 0) begin : g_ctrl
                    assign route_ctrl = route;
                end else begin : g_word
                    wire [63:0] lane0;
                    wire [63:0] lane1;
                    wire [63:0] lane2;
                    wire [63:0] lane3;
                    wire [63:0] lane4;

                    if (s < 3) begin : g_hdr
                        assign lane0 = bo_hdr[128*0 + 64*(s-1) +: 64];
                        assign lane1 = bo_hdr[128*1 + 64*(s-1) +: 64];
                        assign lane2 = bo_hdr[128*2 + 64*(s-1) +: 64];
                        assign lane3 = bo_hdr[128*3 + 64*(s-1) +: 64];
                        assign lane4 = bo_hdr[128*4 + 64*(s-1) +: 64];
                    end else begin : g_data
                        assign lane0 = bo_data[256*0 + 64*(s-3) +: 64];
                        assign lane1 = bo_data[256*1 + 64*(s-3) +: 64];
                        assign lane2 = bo_data[256*2 + 64*(s-3) +: 64];
                        assign lane3 = bo_data[256*3 + 64*(s-3) +: 64];
                        assign lane4 = bo_data[256*4 + 64*(s-3) +: 64];
                    end

                    assign word_next[64*(s-1) +: 64] = ({64{route[0]}} & lane0)
                                                     | ({64{route[1]}} & lane1)
                                                     | ({64{route[2]}} & lane2)
                                                     | ({64{route[3]}} & lane3)
                                                     | ({64{route[4]}} & lane4);
                end
            end

            // Control bits
            assign beat_hits = route_ctrl & bo_valid;
            assign beat      = |beat_hits;

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                    sop_q   <= 1'b0;
                    eop_q   <= 1'b0;
                end else begin
                    valid_q <= beat;
                    sop_q   <= |(beat_hits & bo_sop);
                    eop_q   <= |(beat_hits & bo_eop);
                end
            end

            // Header and data registers, clocked only on a beat
            clk_gate u_word_gate (
                .clk     (clk),
                .en      (beat),
                .test_en (scan_en),
                .gclk    (out_clk)
            );

            always @(posedge out_clk) begin
                word_q <= word_next;
            end

            assign xo_valid[o]          = valid_q;
            assign xo_sop[o]            = sop_q;
            assign xo_eop[o]            = eop_q;
            assign xo_hdr[128*o +: 128] = word_q[127:0];
            assign xo_data[256*o +: 256] = word_q[383:128];
        end
    endgenerate

endmodule
