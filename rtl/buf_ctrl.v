// ----------------------------------------------------------------------------
// buf_ctrl.v    Data and header memory sequencing of one input
// ----------------------------------------------------------------------------
module buf_ctrl (
    input              clk,
    input              rst_n,
    input              scan_en,
    input      [2:0]   tile_id,

    // Data beats from the parser
    input              wr_valid,
    input              wr_macro,
    input      [7:0]   wr_line,
    input      [255:0] wr_data,

    // Headers from the parser, registered there
    input              hw_valid,
    input      [6:0]   hw_slot,
    input      [127:0] hw_data,

    // Grant from the scheduler, registered at edge g
    input              gnt_valid,
    input      [6:0]   gnt_slot,
    input      [2:0]   gnt_dbeats,
    input              gnt_first,
    input              gnt_ur,

    // Buffer output to the crossbar, beat n from edge g+3+n
    output reg         bo_valid,
    output reg         bo_sop,
    output reg         bo_eop,
    output reg [127:0] bo_hdr,
    output reg [255:0] bo_data,

    // Slot released after its last read
    output reg         free_valid,
    output reg [6:0]   free_slot
);

    // ------------------------------------------------------------------------
    // Beat schedule
    //   entry k describes the beat due at the output register k edges ahead
    //   fields: {ur, valid, data, macro, half, sop, eop, slot[6:0]}
    // ------------------------------------------------------------------------
    localparam LAST = 5;

    reg  [13:0]  due [1:LAST];

    // Beats of the new grant land at 3 to 6 edges ahead
    wire [2:0]   gnt_beats = (gnt_dbeats == 3'd0) ? 3'd1 : gnt_dbeats;
    wire         gnt_data  = gnt_dbeats != 3'd0;
    wire [13:0]  fresh [3:6];

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_fresh
            wire beat_valid = gnt_valid & (n < gnt_beats);
            wire beat_macro = gnt_first ^ n[0];
            wire beat_half  = n[1];
            wire beat_sop   = (n == 0);
            wire beat_eop   = (n == gnt_beats - 1);

            assign fresh[n+3] = {gnt_ur, beat_valid, gnt_data, beat_macro, beat_half, beat_sop, beat_eop, gnt_slot};
        end
    endgenerate

    wire [13:0]  merged [1:6];

    assign merged[1] = due[1];
    assign merged[2] = due[2];
    assign merged[3] = fresh[3][12] ? fresh[3] : due[3];
    assign merged[4] = fresh[4][12] ? fresh[4] : due[4];
    assign merged[5] = fresh[5][12] ? fresh[5] : due[5];
    assign merged[6] = fresh[6];

    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (k = 1; k <= LAST; k = k + 1) begin
                due[k] <= 14'd0;
            end
        end else begin
            for (k = 1; k <= LAST; k = k + 1) begin
                due[k] <= merged[k+1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write and read cycles alternate
    // ------------------------------------------------------------------------
    reg          write_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_next <= 1'b0;
        end else begin
            write_next <= ~write_next;
        end
    end

    // ------------------------------------------------------------------------
    // Header store: written from the parser, read one edge before its beat
    // ------------------------------------------------------------------------
    wire [127:0] hdr_rdata;
    wire         hdr_read = merged[2][12] & merged[2][8];

    hdr_ram u_hdr_ram (
        .clk   (clk),
        .wen   (hw_valid),
        .waddr (hw_slot),
        .wdata (hw_data),
        .ren   (hdr_read),
        .raddr (merged[2][6:0]),
        .rdata (hdr_rdata)
    );

    // ------------------------------------------------------------------------
    // Data macros
    // ------------------------------------------------------------------------
    // A beat due at edge d is read at edge d-1 when that is a read edge and
    // goes straight to the output register, else at edge d-2 through the
    // macro's hold register. Two beats due at d and d+1 in one macro would
    // need the same read edge when d-1 is one. The scheduler keeps an input
    // busy one cycle more in that case.
    wire [255:0] ram_rdata [0:1];
    wire [255:0] hold_data [0:1];

    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_macro
            reg          stage_valid;
            reg  [7:0]   stage_line;
            reg  [255:0] stage_data;
            reg          hold_load;
            reg  [255:0] hold_value;
            wire         stage_en   = wr_valid & (wr_macro == m);
            wire         read_now   = merged[2][12] & merged[2][11] & (merged[2][10] == m);
            wire         read_early = ~read_now & merged[3][12] & merged[3][11] & (merged[3][10] == m);
            wire         read_en    = ~write_next & (read_now | read_early);
            wire [7:0]   read_line  = read_now ? {merged[2][6:0], merged[2][9]} : {merged[3][6:0], merged[3][9]};
            wire         ram_ce     = write_next ? stage_valid : read_en;
            wire [7:0]   ram_addr   = write_next ? stage_line : read_line;
            wire         stage_clk;
            wire         hold_clk;

            // Write staging
            always @(posedge clk) begin
                if (!rst_n) begin
                    stage_valid <= 1'b0;
                end else if (stage_en) begin
                    stage_valid <= 1'b1;
                end else if (write_next) begin
                    stage_valid <= 1'b0;
                end
            end

            clk_gate u_stage_gate (
                .clk     (clk),
                .en      (stage_en),
                .test_en (scan_en),
                .gclk    (stage_clk)
            );

            always @(posedge stage_clk) begin
                stage_line <= wr_line;
                stage_data <= wr_data;
            end

            data_ram u_data_ram (
                .clk   (clk),
                .ce    (ram_ce),
                .we    (write_next),
                .addr  (ram_addr),
                .wdata (stage_data),
                .rdata (ram_rdata[m])
            );

            // Read hold
            always @(posedge clk) begin
                if (!rst_n) begin
                    hold_load <= 1'b0;
                end else begin
                    hold_load <= read_en & read_early;
                end
            end

            clk_gate u_hold_gate (
                .clk     (clk),
                .en      (hold_load),
                .test_en (scan_en),
                .gclk    (hold_clk)
            );

            always @(posedge hold_clk) begin
                hold_value <= ram_rdata[m];
            end

            assign hold_data[m] = hold_value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    // After a read edge the beat comes straight from the macro, after a
    // write edge from the hold register.
    wire         out_macro  = merged[1][10];
    wire [255:0] out_direct = out_macro ? ram_rdata[1] : ram_rdata[0];
    wire [255:0] out_held   = out_macro ? hold_data[1] : hold_data[0];
    wire         data_clk;
    wire         hdr_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            bo_valid   <= 1'b0;
            bo_sop     <= 1'b0;
            bo_eop     <= 1'b0;
            free_valid <= 1'b0;
            free_slot  <= 7'd0;
        end else begin
            bo_valid   <= merged[1][12];
            bo_sop     <= merged[1][12] & merged[1][8];
            bo_eop     <= merged[1][12] & merged[1][7];
            free_valid <= merged[1][12] & merged[1][7];
            free_slot  <= merged[1][6:0];
        end
    end

    clk_gate u_data_gate (
        .clk     (clk),
        .en      (merged[1][12] & merged[1][11]),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    always @(posedge data_clk) begin
        bo_data <= write_next ? out_direct : out_held;
    end

    clk_gate u_hdr_gate (
        .clk     (clk),
        .en      (merged[1][12] & merged[1][8]),
        .test_en (scan_en),
        .gclk    (hdr_clk)
    );

    // Unsupported Request completion for a request held for a down link,
    // made from the request's header as the parser makes its own
    wire [31:0]  req_dw0   = hdr_rdata[31:0];
    wire [31:0]  req_dw1   = hdr_rdata[63:32];
    wire [31:0]  req_dw2   = hdr_rdata[95:64];
    wire [31:0]  req_dw3   = hdr_rdata[127:96];
    wire         req_cfg   = (req_dw0[28:25] == 4'b0010);
    wire         req_read  = (req_dw0[28:25] == 4'b0000) & ~req_dw0[30];
    wire [4:0]   req_low   = req_dw0[29] ? req_dw3[6:2] : req_dw2[6:2];
    wire [7:0]   completer = req_cfg ? req_dw2[31:24] : 8'd0;
    wire [6:0]   lower     = req_read ? {req_low, 2'b00} : 7'd0;
    wire [31:0]  ur_dw0    = {3'b000, 5'b01010, 1'b0, req_dw0[22:20], 4'd0, 2'd0, req_dw0[13:12], 2'd0, 10'd0};
    wire [31:0]  ur_dw1    = {completer, 2'b00, tile_id, 3'b000, 3'b001, 1'b0, 12'd4};
    wire [31:0]  ur_dw2    = {req_dw1[31:16], req_dw1[15:8], 1'b0, lower};
    wire [127:0] ur_hdr    = {32'd0, ur_dw2, ur_dw1, ur_dw0};

    always @(posedge hdr_clk) begin
        bo_hdr <= merged[1][13] ? ur_hdr : hdr_rdata;
    end

endmodule
