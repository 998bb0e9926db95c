// ----------------------------------------------------------------------------
// tile_regs.v    Tile registers, routing windows and event counters
// ----------------------------------------------------------------------------
module tile_regs #(
    parameter WINDOW_DEPTH = 16
) (
    input              clk,
    input              rst_n,
    input      [2:0]   tile_id,

    // Configuration access from the uplink parser
    input              cfg_valid,
    input              cfg_write,
    input      [9:0]   cfg_addr,
    input      [3:0]   cfg_be,
    input      [31:0]  cfg_wdata,
    output reg [31:0]  cfg_rdata,

    // Events from the five parsers, and from the scheduler for a down link
    input      [4:0]   drop_inc,
    input      [4:0]   ur_inc,
    input      [4:0]   end_drop_inc,
    input      [4:0]   end_ur_inc,

    // Routing registers to the parsers
    output reg [3:0]   link_en,
    output     [175:0] mem_base,
    output     [175:0] mem_limit,
    output     [31:0]  bus_secondary,
    output     [31:0]  bus_subordinate
);

    // ------------------------------------------------------------------------
    // Address decode (DW numbers)
    // ------------------------------------------------------------------------
    localparam [9:0] ADDR_TILE_INFO = 10'h000;
    localparam [9:0] ADDR_CONTROL   = 10'h001;

    wire        write      = cfg_valid & cfg_write;
    wire        read       = cfg_valid & ~cfg_write;
    wire        link_page  = (cfg_addr[9:5] == 5'b00010);
    wire [1:0]  link_sel   = cfg_addr[4:3];
    wire [2:0]  link_reg   = cfg_addr[2:0];
    wire        drop_page  = (cfg_addr[9:3] == 7'b0010000);
    wire        ur_page    = (cfg_addr[9:3] == 7'b0010001);
    wire [2:0]  count_sel  = cfg_addr[2:0];

    wire [31:0] byte_mask  = {{8{cfg_be[3]}}, {8{cfg_be[2]}}, {8{cfg_be[1]}}, {8{cfg_be[0]}}};

    // ------------------------------------------------------------------------
    // CONTROL
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            link_en <= 4'b0000;
        end else if (write && cfg_addr == ADDR_CONTROL && cfg_be[0]) begin
            link_en <= cfg_wdata[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Link windows and bus ranges
    // ------------------------------------------------------------------------
    reg  [31:0] base_high  [0:3];
    reg  [11:0] base_low   [0:3];
    reg  [31:0] limit_high [0:3];
    reg  [11:0] limit_low  [0:3];
    reg  [7:0]  secondary  [0:3];
    reg  [7:0]  subordinate[0:3];

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_link
            wire hit = write & link_page & (link_sel == k);

            always @(posedge clk) begin
                if (!rst_n) begin
                    base_low[k]    <= 12'd0;
                    base_high[k]   <= 32'd0;
                    limit_low[k]   <= 12'd0;
                    limit_high[k]  <= 32'd0;
                    secondary[k]   <= 8'd0;
                    subordinate[k] <= 8'd0;
                end else if (hit) begin
                    case (link_reg)
                        3'd0: base_low[k]    <= (base_low[k]   & ~byte_mask[31:20]) | (cfg_wdata[31:20] & byte_mask[31:20]);
                        3'd1: base_high[k]   <= (base_high[k]  & ~byte_mask)        | (cfg_wdata        & byte_mask);
                        3'd2: limit_low[k]   <= (limit_low[k]  & ~byte_mask[31:20]) | (cfg_wdata[31:20] & byte_mask[31:20]);
                        3'd3: limit_high[k]  <= (limit_high[k] & ~byte_mask)        | (cfg_wdata        & byte_mask);
                        3'd4: begin
                            if (cfg_be[0]) begin
                                secondary[k] <= cfg_wdata[7:0];
                            end
                            if (cfg_be[1]) begin
                                subordinate[k] <= cfg_wdata[15:8];
                            end
                        end
                        default: ;
                    endcase
                end
            end

            assign mem_base[44*k+43:44*k]   = {base_high[k], base_low[k]};
            assign mem_limit[44*k+43:44*k]  = {limit_high[k], limit_low[k]};
            assign bus_secondary[8*k+7:8*k]   = secondary[k];
            assign bus_subordinate[8*k+7:8*k] = subordinate[k];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Drop and UR counters, saturating, cleared by any write
    // ------------------------------------------------------------------------
    reg  [15:0] drop_count [0:4];
    reg  [15:0] ur_count   [0:4];

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_count
            wire        drop_clear = write & drop_page & (count_sel == i);
            wire        ur_clear   = write & ur_page & (count_sel == i);
            wire [16:0] drop_sum   = {1'b0, drop_count[i]} + {15'd0, drop_inc[i]} + {15'd0, end_drop_inc[i]};
            wire [16:0] ur_sum     = {1'b0, ur_count[i]} + {15'd0, ur_inc[i]} + {15'd0, end_ur_inc[i]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    drop_count[i] <= 16'd0;
                end else if (drop_clear) begin
                    drop_count[i] <= 16'd0;
                end else if (drop_sum[16]) begin
                    drop_count[i] <= 16'hffff;
                end else begin
                    drop_count[i] <= drop_sum[15:0];
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    ur_count[i] <= 16'd0;
                end else if (ur_clear) begin
                    ur_count[i] <= 16'd0;
                end else if (ur_sum[16]) begin
                    ur_count[i] <= 16'hffff;
                end else begin
                    ur_count[i] <= ur_sum[15:0];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data, byte enables applied
    // ------------------------------------------------------------------------
    reg  [31:0] link_value;
    reg  [31:0] read_value;

    always @(*) begin
        case (link_reg)
            3'd0:    link_value = {base_low[link_sel], 20'd0};
            3'd1:    link_value = base_high[link_sel];
            3'd2:    link_value = {limit_low[link_sel], 20'd0};
            3'd3:    link_value = limit_high[link_sel];
            3'd4:    link_value = {16'd0, subordinate[link_sel], secondary[link_sel]};
            default: link_value = 32'd0;
        endcase
    end

    always @(*) begin
        if (cfg_addr == ADDR_TILE_INFO) begin
            read_value = {8'd0, 8'd127, WINDOW_DEPTH[7:0], 5'd0, tile_id};
        end else if (cfg_addr == ADDR_CONTROL) begin
            read_value = {28'd0, link_en};
        end else if (link_page) begin
            read_value = link_value;
        end else if (drop_page && count_sel < 3'd5) begin
            read_value = {16'd0, drop_count[count_sel]};
        end else if (ur_page && count_sel < 3'd5) begin
            read_value = {16'd0, ur_count[count_sel]};
        end else begin
            read_value = 32'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_rdata <= 32'd0;
        end else if (read) begin
            cfg_rdata <= read_value & byte_mask;
        end
    end

endmodule
