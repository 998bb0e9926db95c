// ----------------------------------------------------------------------------
// tlp_parser.v    Ingress parser with routing, realignment and tile completions
// ----------------------------------------------------------------------------
module tlp_parser #(
    parameter PORT = 0
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input      [2:0]   tile_id,

    // Link entries from link_rx
    input              rx_valid,
    input              rx_sop,
    input              rx_eop,
    input              rx_two,
    input      [255:0] rx_data,
    input              rx_restart,

    // Uplink receive port
    input              up_valid,
    input              up_sop,
    input              up_eop,
    input      [127:0] up_hdr,
    input      [255:0] up_data,

    // Routing registers
    input      [3:0]   link_en,
    input      [175:0] mem_base,
    input      [175:0] mem_limit,
    input      [31:0]  bus_secondary,
    input      [31:0]  bus_subordinate,

    // Configuration access to the tile registers
    output             cfg_valid,
    output             cfg_write,
    output     [9:0]   cfg_addr,
    output     [3:0]   cfg_be,
    output     [31:0]  cfg_wdata,
    input      [31:0]  cfg_rdata,

    // Slot allocation and release
    output             alloc_valid,
    output     [1:0]   alloc_class,
    output     [8:0]   alloc_dcred,
    input      [6:0]   alloc_slot,
    input              alloc_ok,
    output reg         drop_free_valid,
    output reg [6:0]   drop_free_slot,
    output reg [1:0]   drop_free_class,

    // Buffer writes
    output             wr_valid,
    output             wr_macro,
    output     [7:0]   wr_line,
    output     [255:0] wr_data,
    output reg         hw_valid,
    output reg [6:0]   hw_slot,
    output reg [127:0] hw_data,

    // Queue entry
    output reg         enq_valid,
    output reg [1:0]   enq_queue,
    output reg [6:0]   enq_slot,
    output reg [10:0]  enq_info,

    // Events for the tile counters
    output reg         drop_event,
    output reg         ur_event
);

    localparam       UPLINK     = (PORT == 4);
    localparam [2:0] OWN_PORT   = PORT[2:0];

    localparam [1:0] CLASS_P    = 2'd0;
    localparam [1:0] CLASS_NP   = 2'd1;
    localparam [1:0] CLASS_CPL  = 2'd2;
    localparam [1:0] QUEUE_TCPL = 2'd3;

    localparam [4:0] TYPE_MEM   = 5'b00000;
    localparam [4:0] TYPE_IO    = 5'b00010;
    localparam [4:0] TYPE_CFG0  = 5'b00100;
    localparam [4:0] TYPE_CFG1  = 5'b00101;
    localparam [4:0] TYPE_CPL   = 5'b01010;

    // ------------------------------------------------------------------------
    // Header field functions
    // ------------------------------------------------------------------------
    function [1:0] credit_class;
        input       with_data;
        input [4:0] kind;
        begin
            if (kind[4:1] == 4'b0101) begin
                credit_class = CLASS_CPL;
            end else if (kind[4:3] == 2'b10) begin
                credit_class = CLASS_P;
            end else if (kind == TYPE_MEM && with_data) begin
                credit_class = CLASS_P;
            end else begin
                credit_class = CLASS_NP;
            end
        end
    endfunction

    function length_bad;
        input [9:0] length;
        begin
            length_bad = (length == 10'd0) || (length > 10'd32);
        end
    endfunction

    // A malformed length is charged as the sender counts it, Length 0
    // being 1024 DW, so that the credits it held are returned in full.
    function [8:0] data_credits;
        input        with_data;
        input  [9:0] length;
        reg   [10:0] rounded;
        begin
            rounded = {1'b0, length} + 11'd3;
            if (!with_data) begin
                data_credits = 9'd0;
            end else if (length == 10'd0) begin
                data_credits = 9'd256;
            end else begin
                data_credits = rounded[10:2];
            end
        end
    endfunction

    function [2:0] data_beats;
        input       with_data;
        input [9:0] length;
        reg   [5:0] rounded;
        begin
            rounded = length[5:0] + 6'd7;
            if (!with_data) begin
                data_beats = 3'd0;
            end else if (length_bad(length)) begin
                data_beats = 3'd4;
            end else begin
                data_beats = rounded[5:3];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Front end: header stage, beat register and end of each TLP
    // ------------------------------------------------------------------------
    wire         head_valid;
    wire [127:0] head;
    wire [31:0]  head_data_dw;
    reg          beat_valid;
    reg  [1:0]   beat_index;
    reg  [255:0] beat_data;
    wire [1:0]   end_count;
    wire         end_abort;

    generate
        if (UPLINK) begin : g_uplink

            // Tile input port registers
            reg          port_valid;
            reg          port_sop;
            reg          port_eop;
            reg  [127:0] port_hdr;
            reg  [255:0] port_data;

            always @(posedge clk) begin
                if (!rst_n) begin
                    port_valid <= 1'b0;
                    port_sop   <= 1'b0;
                    port_eop   <= 1'b0;
                end else begin
                    port_valid <= up_valid;
                    port_sop   <= up_sop;
                    port_eop   <= up_eop;
                end
            end

            always @(posedge clk) begin
                port_hdr  <= up_hdr;
                port_data <= up_data;
            end

            // Beats arrive aligned, header with the first
            reg          open;
            reg  [2:0]   next_beat;
            reg  [2:0]   beats;

            wire         start  = port_valid & port_sop;
            wire         more   = port_valid & ~port_sop & open;
            wire [2:0]   index  = start ? 3'd0 : next_beat;
            wire [2:0]   count  = start ? data_beats(port_hdr[30], port_hdr[9:0]) : beats;
            wire         emit   = (start | more) & (index < count);
            wire         finish = (start | more) & port_eop;
            wire         abort  = start & open;
            wire         beat_clk;

            always @(posedge clk) begin
                if (!rst_n) begin
                    open      <= 1'b0;
                    next_beat <= 3'd0;
                    beats     <= 3'd0;
                end else if (start || more) begin
                    open      <= ~port_eop;
                    next_beat <= (index == 3'd7) ? index : index + 3'd1;
                    beats     <= count;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    beat_valid <= 1'b0;
                    beat_index <= 2'd0;
                end else begin
                    beat_valid <= emit;
                    beat_index <= index[1:0];
                end
            end

            clk_gate u_beat_gate (
                .clk     (clk),
                .en      (emit),
                .test_en (scan_en),
                .gclk    (beat_clk)
            );

            always @(posedge beat_clk) begin
                beat_data <= port_data;
            end

            assign head_valid   = start;
            assign head         = port_hdr;
            assign head_data_dw = port_data[31:0];
            assign end_count    = {1'b0, finish} + {1'b0, abort};
            assign end_abort    = abort;

        end else begin : g_link

            // Entries hold halves in place, a TLP from bit 0 of its first
            // entry. Beat j of the payload takes the upper part of entry j
            // and the lower part of entry j+1; after the last entry a
            // closing cycle sends the final beat from the upper part alone.
            reg          open;
            reg          closing;
            reg  [2:0]   entry;
            reg  [2:0]   beats;
            reg          four_dw;
            reg  [159:0] upper;
            reg          head_live;
            reg  [127:0] head_hold;

            wire         sop_in    = rx_valid & rx_sop & ~rx_restart;
            wire         tail      = open & closing;
            wire         more      = rx_valid & ~rx_sop & open & ~closing & ~rx_restart;
            wire         abort     = open & ~closing & (sop_in | rx_restart);
            wire         emit      = (tail | more) & (entry < beats);
            wire [255:0] realigned = four_dw ? {rx_data[127:0], upper[159:32]} : {rx_data[95:0], upper};
            wire         upper_clk;
            wire         head_clk;
            wire         beat_clk;

            always @(posedge clk) begin
                if (!rst_n) begin
                    open    <= 1'b0;
                    closing <= 1'b0;
                    entry   <= 3'd0;
                    beats   <= 3'd0;
                    four_dw <= 1'b0;
                end else if (sop_in) begin
                    open    <= 1'b1;
                    closing <= rx_eop;
                    entry   <= 3'd0;
                    beats   <= data_beats(rx_data[30], rx_data[9:0]);
                    four_dw <= rx_data[29];
                end else if (more) begin
                    closing <= rx_eop;
                    entry   <= (entry == 3'd7) ? entry : entry + 3'd1;
                end else if (tail || rx_restart) begin
                    open    <= 1'b0;
                end
            end

            clk_gate u_upper_gate (
                .clk     (clk),
                .en      (sop_in | more),
                .test_en (scan_en),
                .gclk    (upper_clk)
            );

            always @(posedge upper_clk) begin
                upper <= rx_data[255:96];
            end

            // Header stage
            always @(posedge clk) begin
                if (!rst_n) begin
                    head_live <= 1'b0;
                end else begin
                    head_live <= sop_in;
                end
            end

            clk_gate u_head_gate (
                .clk     (clk),
                .en      (sop_in),
                .test_en (scan_en),
                .gclk    (head_clk)
            );

            always @(posedge head_clk) begin
                head_hold <= {rx_data[127:96] & {32{rx_data[29]}}, rx_data[95:0]};
            end

            // Realigned beat
            always @(posedge clk) begin
                if (!rst_n) begin
                    beat_valid <= 1'b0;
                    beat_index <= 2'd0;
                end else begin
                    beat_valid <= emit;
                    beat_index <= entry[1:0];
                end
            end

            clk_gate u_beat_gate (
                .clk     (clk),
                .en      (emit),
                .test_en (scan_en),
                .gclk    (beat_clk)
            );

            always @(posedge beat_clk) begin
                beat_data <= realigned;
            end

            assign head_valid   = head_live;
            assign head         = head_hold;
            assign head_data_dw = 32'd0;
            assign end_count    = {1'b0, tail | abort};
            assign end_abort    = abort;

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Header stage: credit class, slot, tile configuration access
    // ------------------------------------------------------------------------
    wire [2:0]   head_fmt  = head[31:29];
    wire [4:0]   head_type = head[28:24];
    wire         to_tile   = UPLINK & head_valid & alloc_ok & (head_type == TYPE_CFG0) &
                             (head_fmt[2] == 1'b0) & (head_fmt[0] == 1'b0) &
                             ~(head_fmt[1] & length_bad(head[9:0])) &
                             (head[87:83] == {2'b00, tile_id});

    assign alloc_valid = head_valid;
    assign alloc_class = credit_class(head_fmt[1], head_type);
    assign alloc_dcred = data_credits(head_fmt[1], head[9:0]);

    assign cfg_valid   = to_tile;
    assign cfg_write   = head_fmt[1];
    assign cfg_addr    = head[75:66];
    assign cfg_be      = head[35:32];
    assign cfg_wdata   = head_data_dw;

    // Slot of the TLP whose beats are in the beat register
    reg  [6:0]   beat_slot;
    reg          beat_slot_ok;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_slot    <= 7'd0;
            beat_slot_ok <= 1'b0;
        end else if (head_valid) begin
            beat_slot    <= alloc_slot;
            beat_slot_ok <= alloc_ok;
        end
    end

    // ------------------------------------------------------------------------
    // Route stage: window and bus range compares
    // ------------------------------------------------------------------------
    reg          r1_valid;
    reg  [127:0] r1_hdr;
    reg  [6:0]   r1_slot;
    reg          r1_slot_ok;
    reg  [1:0]   r1_class;
    reg          r1_tile;
    reg          r1_read;
    reg  [43:0]  r1_address;
    wire         r1_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            r1_valid   <= 1'b0;
            r1_slot    <= 7'd0;
            r1_slot_ok <= 1'b0;
            r1_class   <= 2'd0;
            r1_tile    <= 1'b0;
            r1_read    <= 1'b0;
        end else begin
            r1_valid   <= head_valid;
            r1_slot    <= alloc_slot;
            r1_slot_ok <= alloc_ok;
            r1_class   <= alloc_class;
            r1_tile    <= to_tile;
            r1_read    <= to_tile & ~head_fmt[1];
        end
    end

    clk_gate u_r1_gate (
        .clk     (clk),
        .en      (head_valid),
        .test_en (scan_en),
        .gclk    (r1_clk)
    );

    // The window address is selected here to keep the compares short
    always @(posedge r1_clk) begin
        r1_hdr     <= head;
        r1_address <= head_fmt[0] ? {head[95:64], head[127:116]} : {32'd0, head[95:84]};
    end

    wire [2:0]   r1_fmt     = r1_hdr[31:29];
    wire [4:0]   r1_type    = r1_hdr[28:24];
    wire [9:0]   r1_length  = r1_hdr[9:0];
    wire [31:0]  r1_dw2     = r1_hdr[95:64];
    wire [31:0]  r1_dw3     = r1_hdr[127:96];
    wire [7:0]   r1_bus     = r1_dw2[31:24];

    wire         r1_mem     = (r1_type == TYPE_MEM);
    wire         r1_io      = (r1_type == TYPE_IO);
    wire         r1_cfg0    = (r1_type == TYPE_CFG0);
    wire         r1_cfg1    = (r1_type == TYPE_CFG1);
    wire         r1_cpl     = (r1_type == TYPE_CPL);
    wire         r1_msg     = (r1_type[4:3] == 2'b10);
    wire         r1_by_id   = r1_msg & (r1_type[2:0] == 3'b010);
    wire         r1_known   = r1_mem | r1_io | r1_cfg0 | r1_cfg1 | r1_cpl | r1_msg;
    wire         r1_fmt_ok  = r1_mem | (r1_msg ? r1_fmt[0] : ~r1_fmt[0]);
    wire         r1_bad     = r1_fmt[2] | ~r1_known | ~r1_fmt_ok | (r1_fmt[1] & length_bad(r1_length));

    // Lower address of a completion, from a memory read alone
    wire         r1_mem_read = (r1_type[4:1] == 4'b0000) & ~r1_fmt[1];
    wire [4:0]   r1_low      = r1_fmt[0] ? r1_dw3[6:2] : r1_dw2[6:2];

    wire [3:0]   r1_mem_hit;
    wire [3:0]   r1_bus_hit;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_window
            wire [43:0] base      = mem_base[44*j+43:44*j];
            wire [43:0] limit     = mem_limit[44*j+43:44*j];
            wire [7:0]  secondary = bus_secondary[8*j+7:8*j];
            wire [7:0]  subordinate = bus_subordinate[8*j+7:8*j];

            assign r1_mem_hit[j] = link_en[j] & (r1_address >= base) & (r1_address <= limit);
            assign r1_bus_hit[j] = link_en[j] & (r1_bus >= secondary) & (r1_bus <= subordinate);
        end
    endgenerate

    // Payload length as queued, in DWs
    wire [5:0]   r1_payload = r1_fmt[1] ? r1_length[5:0] : 6'd0;

    // ------------------------------------------------------------------------
    // Data beats to the staging registers
    // ------------------------------------------------------------------------
    // A configuration read to the tile has no payload, so its beat slot in
    // the stream is free one cycle later, when the register data is ready.
    wire         insert = UPLINK & r1_read;
    reg          parity;
    reg          first;

    assign wr_valid = (beat_valid & beat_slot_ok) | insert;
    assign wr_macro = parity;
    assign wr_line  = {beat_slot, beat_index[1] & ~insert};
    assign wr_data  = insert ? {224'd0, cfg_rdata} : beat_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            parity <= 1'b0;
            first  <= 1'b0;
        end else if (wr_valid) begin
            parity <= ~parity;
            if (insert || beat_index == 2'd0) begin
                first <= parity;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decision stage
    // ------------------------------------------------------------------------
    reg          r2_valid;
    reg  [127:0] r2_hdr;
    reg  [6:0]   r2_slot;
    reg          r2_slot_ok;
    reg  [1:0]   r2_class;
    reg          r2_tile;
    reg          r2_mem;
    reg          r2_cfg;
    reg          r2_cfg1;
    reg          r2_cpl;
    reg          r2_msg;
    reg          r2_by_id;
    reg          r2_bad;
    reg  [3:0]   r2_mem_hit;
    reg  [3:0]   r2_bus_hit;
    reg  [5:0]   r2_payload;
    reg  [4:0]   r2_lower;
    wire         r2_clk;
    wire         commit;

    always @(posedge clk) begin
        if (!rst_n) begin
            r2_valid <= 1'b0;
        end else if (r1_valid) begin
            r2_valid <= 1'b1;
        end else if (commit) begin
            r2_valid <= 1'b0;
        end
    end

    clk_gate u_r2_gate (
        .clk     (clk),
        .en      (r1_valid),
        .test_en (scan_en),
        .gclk    (r2_clk)
    );

    always @(posedge r2_clk) begin
        r2_hdr     <= r1_hdr;
        r2_slot    <= r1_slot;
        r2_slot_ok <= r1_slot_ok;
        r2_class   <= r1_class;
        r2_tile    <= r1_tile;
        r2_mem     <= r1_mem;
        r2_cfg     <= r1_cfg0 | r1_cfg1;
        r2_cfg1    <= r1_cfg1;
        r2_cpl     <= r1_cpl;
        r2_msg     <= r1_msg;
        r2_by_id   <= r1_by_id;
        r2_bad     <= r1_bad;
        r2_mem_hit <= r1_mem_hit;
        r2_bus_hit <= r1_bus_hit;
        r2_payload <= r1_payload;
        r2_lower   <= r1_mem_read ? r1_low : 5'd0;
    end

    // Ends of TLPs, two cycles late, so that the last beat is staged
    reg  [1:0]   end_count_d1;
    reg  [1:0]   end_count_d2;
    reg          end_abort_d1;
    reg          end_abort_d2;
    reg  [2:0]   ended;
    reg          aborted;

    always @(posedge clk) begin
        if (!rst_n) begin
            end_count_d1 <= 2'd0;
            end_count_d2 <= 2'd0;
            end_abort_d1 <= 1'b0;
            end_abort_d2 <= 1'b0;
        end else begin
            end_count_d1 <= end_count;
            end_count_d2 <= end_count_d1;
            end_abort_d1 <= end_abort;
            end_abort_d2 <= end_abort_d1;
        end
    end

    assign commit = r2_valid & ((ended != 3'd0) | (end_count_d2 != 2'd0));

    wire         cut_short = aborted | (end_abort_d2 & (ended == 3'd0));

    always @(posedge clk) begin
        if (!rst_n) begin
            ended   <= 3'd0;
            aborted <= 1'b0;
        end else begin
            ended   <= ended + {1'b0, end_count_d2} - {2'd0, commit};
            if (commit) begin
                aborted <= end_abort_d2 & (ended != 3'd0);
            end else if (end_abort_d2) begin
                aborted <= 1'b1;
            end
        end
    end

    // Lowest link that matches
    function [2:0] lowest;
        input [3:0] hits;
        begin
            if (hits[0]) begin
                lowest = 3'd0;
            end else if (hits[1]) begin
                lowest = 3'd1;
            end else if (hits[2]) begin
                lowest = 3'd2;
            end else begin
                lowest = 3'd3;
            end
        end
    endfunction

    reg          route_found;
    reg  [2:0]   route_port;

    always @(*) begin
        route_found = 1'b0;
        route_port  = 3'd4;
        if (UPLINK) begin
            if (r2_mem) begin
                route_found = |r2_mem_hit;
                route_port  = lowest(r2_mem_hit);
            end else if (r2_cfg1 || r2_cpl || r2_by_id) begin
                route_found = |r2_bus_hit;
                route_port  = lowest(r2_bus_hit);
            end
        end else begin
            if (r2_mem) begin
                route_found = 1'b1;
                route_port  = (|r2_mem_hit) ? lowest(r2_mem_hit) : 3'd4;
            end else if (r2_cpl) begin
                route_found = 1'b1;
                route_port  = (|r2_bus_hit) ? lowest(r2_bus_hit) : 3'd4;
            end else if (r2_msg) begin
                route_found = 1'b1;
                route_port  = 3'd4;
            end
        end
    end

    wire         forward  = r2_slot_ok & ~cut_short & ~r2_bad & route_found & (route_port != OWN_PORT);
    wire         complete = r2_slot_ok & ~cut_short & ~forward & (r2_class == CLASS_NP);
    wire         drop     = ~forward & ~complete;

    // Only the uplink parser ends requests to the tile. The link parsers read
    // 0 here, so that synthesis leaves out their r2_tile, which has no reset
    // and could only ever load 0.
    wire         tile_request = UPLINK & r2_tile;
    wire         with_data    = tile_request & ~r2_hdr[30];

    // Completion made by the tile
    wire [31:0]  r2_dw1    = r2_hdr[63:32];
    wire [31:0]  r2_dw2    = r2_hdr[95:64];
    wire [2:0]   status    = tile_request ? 3'b000 : 3'b001;
    wire [7:0]   completer = r2_cfg ? r2_dw2[31:24] : 8'd0;
    wire [6:0]   lower     = {r2_lower, 2'b00};
    wire [31:0]  cpl_dw0   = {with_data ? 3'b010 : 3'b000, TYPE_CPL, 1'b0, r2_hdr[22:20], 4'd0, 2'd0, r2_hdr[13:12], 2'd0, with_data ? 10'd1 : 10'd0};
    wire [31:0]  cpl_dw1   = {completer, 2'b00, tile_id, 3'b000, status, 1'b0, 12'd4};
    wire [31:0]  cpl_dw2   = {r2_dw1[31:16], r2_dw1[15:8], 1'b0, lower};
    wire [127:0] cpl_hdr   = {32'd0, cpl_dw2, cpl_dw1, cpl_dw0};

    wire [10:0]  fwd_info  = {first, r2_hdr[29], r2_payload, route_port};
    wire [10:0]  cpl_info  = {first, 1'b0, 5'd0, with_data, OWN_PORT};

    // ------------------------------------------------------------------------
    // Commit outputs
    // ------------------------------------------------------------------------
    wire         hw_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            enq_valid       <= 1'b0;
            enq_queue       <= 2'd0;
            enq_slot        <= 7'd0;
            enq_info        <= 11'd0;
            hw_valid        <= 1'b0;
            hw_slot         <= 7'd0;
            drop_free_valid <= 1'b0;
            drop_free_slot  <= 7'd0;
            drop_free_class <= 2'd0;
            drop_event      <= 1'b0;
            ur_event        <= 1'b0;
        end else begin
            enq_valid       <= commit & (forward | complete);
            hw_valid        <= commit & (forward | complete);
            drop_free_valid <= commit & drop & r2_slot_ok;
            // A TLP cut by a restart frees its slot without a count
            drop_event      <= commit & drop & ~cut_short;
            ur_event        <= commit & complete & ~tile_request;
            if (commit) begin
                enq_queue       <= complete ? QUEUE_TCPL : r2_class;
                enq_slot        <= r2_slot;
                enq_info        <= complete ? cpl_info : fwd_info;
                hw_slot         <= r2_slot;
                drop_free_slot  <= r2_slot;
                drop_free_class <= r2_class;
            end
        end
    end

    clk_gate u_hw_gate (
        .clk     (clk),
        .en      (commit),
        .test_en (scan_en),
        .gclk    (hw_clk)
    );

    always @(posedge hw_clk) begin
        hw_data <= complete ? cpl_hdr : r2_hdr;
    end

endmodule
