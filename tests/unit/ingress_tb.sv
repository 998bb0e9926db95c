// ----------------------------------------------------------------------------
// ingress_tb.sv    Unit testbench of the ingress chain, link and uplink
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ingress_tb;

    localparam int        LINK      = 1;
    localparam int        UP        = 4;
    localparam logic [2:0] TILE_ID  = 3'd5;
    localparam int        CHAINS    = 2;
    localparam int        WINDOW    = 4;

    // ------------------------------------------------------------------------
    // Clock, reset, cycle count
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;
    int   errors = 0;

    always #0.625 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string text);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, text);
        if (errors > 20) begin
            $display("BENCH FAIL");
            $fatal(1, "too many errors");
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus and scheduler driven signals
    // ------------------------------------------------------------------------
    logic         rx_valid = 0;
    logic         rx_sop = 0;
    logic         rx_eop = 0;
    logic         rx_two = 0;
    logic [255:0] rx_data = '0;
    logic         rx_restart = 0;

    logic         up_valid = 0;
    logic         up_sop = 0;
    logic         up_eop = 0;
    logic [127:0] up_hdr = '0;
    logic [255:0] up_data = '0;

    logic [3:0]   head_pop   [CHAINS];
    logic         gnt_valid  [CHAINS];
    logic [6:0]   gnt_slot   [CHAINS];
    logic [2:0]   gnt_dbeats [CHAINS];
    logic         gnt_first  [CHAINS];

    // ------------------------------------------------------------------------
    // Tile registers, shared
    // ------------------------------------------------------------------------
    wire          cfg_valid;
    wire          cfg_write;
    wire  [9:0]   cfg_addr;
    wire  [3:0]   cfg_be;
    wire  [31:0]  cfg_wdata;
    wire  [31:0]  cfg_rdata;
    wire  [4:0]   drop_inc;
    wire  [4:0]   ur_inc;
    wire  [3:0]   link_en;
    wire  [175:0] mem_base;
    wire  [175:0] mem_limit;
    wire  [31:0]  bus_secondary;
    wire  [31:0]  bus_subordinate;

    tile_regs #(.WINDOW_DEPTH(16)) u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .tile_id         (TILE_ID),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_be          (cfg_be),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .drop_inc        (drop_inc),
        .ur_inc          (ur_inc),
        .end_drop_inc    (5'd0),
        .end_ur_inc      (5'd0),
        .link_en         (link_en),
        .mem_base        (mem_base),
        .mem_limit       (mem_limit),
        .bus_secondary   (bus_secondary),
        .bus_subordinate (bus_subordinate)
    );

    // ------------------------------------------------------------------------
    // Two ingress chains: index 0 is link LINK, index 1 the uplink
    // ------------------------------------------------------------------------
    wire          alloc_valid [CHAINS];
    wire  [1:0]   alloc_class [CHAINS];
    wire  [8:0]   alloc_dcred [CHAINS];
    wire  [6:0]   alloc_slot  [CHAINS];
    wire          alloc_ok    [CHAINS];
    wire          dfree_valid [CHAINS];
    wire  [6:0]   dfree_slot  [CHAINS];
    wire  [1:0]   dfree_class [CHAINS];
    wire          wr_valid    [CHAINS];
    wire          wr_macro    [CHAINS];
    wire  [7:0]   wr_line     [CHAINS];
    wire  [255:0] wr_data     [CHAINS];
    wire          hw_valid    [CHAINS];
    wire  [6:0]   hw_slot     [CHAINS];
    wire  [127:0] hw_data     [CHAINS];
    wire          enq_valid   [CHAINS];
    wire  [1:0]   enq_queue   [CHAINS];
    wire  [6:0]   enq_slot    [CHAINS];
    wire  [10:0]  enq_info    [CHAINS];
    wire          drop_event  [CHAINS];
    wire          ur_event    [CHAINS];
    wire          rfree_valid [CHAINS];
    wire  [6:0]   rfree_slot  [CHAINS];
    wire  [23:0]  hdr_limit   [CHAINS];
    wire  [35:0]  data_limit  [CHAINS];
    wire          cr_valid    [CHAINS];
    wire  [1:0]   cr_class    [CHAINS];
    wire  [3:0]   cr_data     [CHAINS];
    wire          init_done   [CHAINS];
    wire  [3:0]   head_valid  [CHAINS];
    wire  [115:0] head_info   [CHAINS];
    wire          bo_valid    [CHAINS];
    wire          bo_sop      [CHAINS];
    wire          bo_eop      [CHAINS];
    wire  [127:0] bo_hdr      [CHAINS];
    wire  [255:0] bo_data     [CHAINS];

    wire          unused_cfg_valid;
    wire          unused_cfg_write;
    wire  [9:0]   unused_cfg_addr;
    wire  [3:0]   unused_cfg_be;
    wire  [31:0]  unused_cfg_wdata;

    assign drop_inc = {drop_event[1], 3'd0, 1'b0} | (5'd1 << LINK) & {5{drop_event[0]}};
    assign ur_inc   = {ur_event[1], 3'd0, 1'b0} | (5'd1 << LINK) & {5{ur_event[0]}};

    tlp_parser #(.PORT(LINK)) u_link_parser (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .tile_id         (TILE_ID),
        .rx_valid        (rx_valid),
        .rx_sop          (rx_sop),
        .rx_eop          (rx_eop),
        .rx_two          (rx_two),
        .rx_data         (rx_data),
        .rx_restart      (rx_restart),
        .up_valid        (1'b0),
        .up_sop          (1'b0),
        .up_eop          (1'b0),
        .up_hdr          (128'd0),
        .up_data         (256'd0),
        .link_en         (link_en),
        .mem_base        (mem_base),
        .mem_limit       (mem_limit),
        .bus_secondary   (bus_secondary),
        .bus_subordinate (bus_subordinate),
        .cfg_valid       (unused_cfg_valid),
        .cfg_write       (unused_cfg_write),
        .cfg_addr        (unused_cfg_addr),
        .cfg_be          (unused_cfg_be),
        .cfg_wdata       (unused_cfg_wdata),
        .cfg_rdata       (32'd0),
        .alloc_valid     (alloc_valid[0]),
        .alloc_class     (alloc_class[0]),
        .alloc_dcred     (alloc_dcred[0]),
        .alloc_slot      (alloc_slot[0]),
        .alloc_ok        (alloc_ok[0]),
        .drop_free_valid (dfree_valid[0]),
        .drop_free_slot  (dfree_slot[0]),
        .drop_free_class (dfree_class[0]),
        .wr_valid        (wr_valid[0]),
        .wr_macro        (wr_macro[0]),
        .wr_line         (wr_line[0]),
        .wr_data         (wr_data[0]),
        .hw_valid        (hw_valid[0]),
        .hw_slot         (hw_slot[0]),
        .hw_data         (hw_data[0]),
        .enq_valid       (enq_valid[0]),
        .enq_queue       (enq_queue[0]),
        .enq_slot        (enq_slot[0]),
        .enq_info        (enq_info[0]),
        .drop_event      (drop_event[0]),
        .ur_event        (ur_event[0])
    );

    tlp_parser #(.PORT(UP)) u_up_parser (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .tile_id         (TILE_ID),
        .rx_valid        (1'b0),
        .rx_sop          (1'b0),
        .rx_eop          (1'b0),
        .rx_two          (1'b0),
        .rx_data         (256'd0),
        .rx_restart      (1'b0),
        .up_valid        (up_valid),
        .up_sop          (up_sop),
        .up_eop          (up_eop),
        .up_hdr          (up_hdr),
        .up_data         (up_data),
        .link_en         (link_en),
        .mem_base        (mem_base),
        .mem_limit       (mem_limit),
        .bus_secondary   (bus_secondary),
        .bus_subordinate (bus_subordinate),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_be          (cfg_be),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .alloc_valid     (alloc_valid[1]),
        .alloc_class     (alloc_class[1]),
        .alloc_dcred     (alloc_dcred[1]),
        .alloc_slot      (alloc_slot[1]),
        .alloc_ok        (alloc_ok[1]),
        .drop_free_valid (dfree_valid[1]),
        .drop_free_slot  (dfree_slot[1]),
        .drop_free_class (dfree_class[1]),
        .wr_valid        (wr_valid[1]),
        .wr_macro        (wr_macro[1]),
        .wr_line         (wr_line[1]),
        .wr_data         (wr_data[1]),
        .hw_valid        (hw_valid[1]),
        .hw_slot         (hw_slot[1]),
        .hw_data         (hw_data[1]),
        .enq_valid       (enq_valid[1]),
        .enq_queue       (enq_queue[1]),
        .enq_slot        (enq_slot[1]),
        .enq_info        (enq_info[1]),
        .drop_event      (drop_event[1]),
        .ur_event        (ur_event[1])
    );

    genvar ch;
    generate
        for (ch = 0; ch < CHAINS; ch = ch + 1) begin : g_chain
            slot_alloc #(
                .UPLINK (ch == 1)
            ) u_slots (
                .clk             (clk),
                .rst_n           (rst_n),
                .restart         (ch == 0 ? rx_restart : 1'b0),
                .alloc_valid     (alloc_valid[ch]),
                .alloc_class     (alloc_class[ch]),
                .alloc_dcred     (alloc_dcred[ch]),
                .alloc_slot      (alloc_slot[ch]),
                .alloc_ok        (alloc_ok[ch]),
                .drop_free_valid (dfree_valid[ch]),
                .drop_free_slot  (dfree_slot[ch]),
                .drop_free_class (dfree_class[ch]),
                .read_free_valid (rfree_valid[ch]),
                .read_free_slot  (rfree_slot[ch]),
                .adv_hdr_limit   (hdr_limit[ch]),
                .adv_data_limit  (data_limit[ch]),
                .cr_valid        (cr_valid[ch]),
                .cr_class        (cr_class[ch]),
                .cr_data         (cr_data[ch]),
                .adv_init_done   (init_done[ch])
            );

            class_queue u_queues (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (1'b0),
                .enq_valid  (enq_valid[ch]),
                .enq_queue  (enq_queue[ch]),
                .enq_slot   (enq_slot[ch]),
                .enq_info   (enq_info[ch]),
                .head_valid (head_valid[ch]),
                .head_info  (head_info[ch]),
                .head_pop   (head_pop[ch])
            );

            buf_ctrl u_buffer (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (1'b0),
                .tile_id    (TILE_ID),
                .wr_valid   (wr_valid[ch]),
                .wr_macro   (wr_macro[ch]),
                .wr_line    (wr_line[ch]),
                .wr_data    (wr_data[ch]),
                .hw_valid   (hw_valid[ch]),
                .hw_slot    (hw_slot[ch]),
                .hw_data    (hw_data[ch]),
                .gnt_valid  (gnt_valid[ch]),
                .gnt_slot   (gnt_slot[ch]),
                .gnt_dbeats (gnt_dbeats[ch]),
                .gnt_first  (gnt_first[ch]),
                .gnt_ur     (1'b0),         // no link is down here
                .bo_valid   (bo_valid[ch]),
                .bo_sop     (bo_sop[ch]),
                .bo_eop     (bo_eop[ch]),
                .bo_hdr     (bo_hdr[ch]),
                .bo_data    (bo_data[ch]),
                .free_valid (rfree_valid[ch]),
                .free_slot  (rfree_slot[ch])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // TLP model
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic [1023:0] pay;
        logic [127:0]  hdr;
    } tlp_t;

    typedef struct packed {
        logic [1023:0] pay;
        logic [127:0]  hdr;
        logic [5:0]    len;
        logic [3:0]    dcred;
        logic [2:0]    entries;
        logic [2:0]    dbeats;
        logic [2:0]    out;
        logic [1:0]    queue_index;
    } expect_t;

    typedef struct packed {
        logic [255:0] data;
        logic [127:0] hdr;
        logic [3:0]   dwords;
        logic         eop;
        logic         sop;
    } beat_t;

    function automatic logic [2:0]  fmt_of(tlp_t t);   return t.hdr[31:29]; endfunction
    function automatic logic [4:0]  type_of(tlp_t t);  return t.hdr[28:24]; endfunction
    function automatic int          len_of(tlp_t t);   return t.hdr[30] ? (t.hdr[9:0] == 0 ? 1024 : int'(t.hdr[9:0])) : 0; endfunction
    function automatic int          hdw_of(tlp_t t);   return t.hdr[29] ? 4 : 3; endfunction

    function automatic logic [31:0] dw0(logic [2:0] fmt, logic [4:0] kind, int len);
        logic [2:0] tc;
        logic [1:0] attr;
        tc   = 3'($urandom_range(0, 7));
        attr = 2'($urandom_range(0, 3));
        return {fmt, kind, 1'b0, tc, 4'd0, 2'd0, attr, 2'd0, 10'(len)};
    endfunction

    function automatic logic [1023:0] payload(int len, int pattern);
        logic [1023:0] value;
        value = '0;
        for (int i = 0; i < len; i++) begin
            case (pattern)
                1:       value[32*i +: 32] = 32'hffffffff;
                2:       value[32*i +: 32] = 32'h00000000;
                default: value[32*i +: 32] = $urandom;
            endcase
        end
        return value;
    endfunction

    function automatic logic [31:0] requester();
        return {8'($urandom_range(0, 255)), 8'($urandom_range(0, 255)), 8'($urandom_range(0, 255)), 4'd0, 4'($urandom_range(0, 15))};
    endfunction

    // Memory request (read or write), 3 or 4 DW header
    function automatic tlp_t memory(bit write, bit four, logic [63:0] address, int len, int pattern);
        tlp_t t;
        logic [2:0] fmt;
        fmt   = {1'b0, write, four};
        t.hdr = '0;
        t.hdr[31:0]  = dw0(fmt, 5'b00000, len);
        t.hdr[63:32] = requester() | 32'hf;
        if (four) begin
            t.hdr[95:64]  = address[63:32];
            t.hdr[127:96] = {address[31:2], 2'b00};
        end else begin
            t.hdr[95:64]  = {address[31:2], 2'b00};
        end
        t.pay = write ? payload(len, pattern) : '0;
        return t;
    endfunction

    function automatic tlp_t config_request(bit write, bit type1, logic [7:0] bus, logic [4:0] device,
                                            logic [9:0] register, logic [3:0] be, logic [31:0] value);
        tlp_t t;
        t.hdr = '0;
        t.hdr[31:0]  = dw0({1'b0, write, 1'b0}, type1 ? 5'b00101 : 5'b00100, 1);
        t.hdr[63:32] = {requester() & 32'hfffffff0} | {28'd0, be};
        t.hdr[95:64] = {bus, device, 3'($urandom_range(0, 7)), 4'd0, register, 2'b00};
        t.pay = '0;
        t.pay[31:0] = value;
        return t;
    endfunction

    function automatic tlp_t io_request(bit write, logic [31:0] address);
        tlp_t t;
        t.hdr = '0;
        t.hdr[31:0]  = dw0({1'b0, write, 1'b0}, 5'b00010, 1);
        t.hdr[63:32] = requester() | 32'hf;
        t.hdr[95:64] = {address[31:2], 2'b00};
        t.pay = write ? payload(1, 0) : '0;
        return t;
    endfunction

    function automatic tlp_t completion(bit with_data, logic [7:0] bus, int len);
        tlp_t t;
        t.hdr = '0;
        t.hdr[31:0]  = dw0({1'b0, with_data, 1'b0}, 5'b01010, with_data ? len : 0);
        t.hdr[63:32] = $urandom;
        t.hdr[95:64] = {bus, 24'($urandom)};
        t.pay = with_data ? payload(len, 0) : '0;
        return t;
    endfunction

    function automatic tlp_t message(bit with_data, logic [2:0] routing, logic [7:0] bus, int len);
        tlp_t t;
        t.hdr = '0;
        t.hdr[31:0]   = dw0({1'b0, with_data, 1'b1}, {2'b10, routing}, with_data ? len : 0);
        t.hdr[63:32]  = $urandom;
        t.hdr[95:64]  = {bus, 24'($urandom)};
        t.hdr[127:96] = $urandom;
        t.pay = with_data ? payload(len, 0) : '0;
        return t;
    endfunction

    function automatic tlp_t raw(logic [2:0] fmt, logic [4:0] kind, int len);
        tlp_t t;
        t.hdr = '0;
        t.hdr[31:0]  = dw0(fmt, kind, len);
        t.hdr[63:32] = $urandom;
        t.hdr[95:64] = $urandom;
        if (fmt[0]) begin
            t.hdr[127:96] = $urandom;
        end
        t.pay = fmt[1] ? payload(len, 0) : '0;
        return t;
    endfunction

    // ------------------------------------------------------------------------
    // Reference model of registers, routing and tile completions
    // ------------------------------------------------------------------------
    logic [3:0]  m_link_en = '0;
    logic [43:0] m_base [4] = '{default: '0};
    logic [43:0] m_limit [4] = '{default: '0};
    logic [7:0]  m_secondary [4] = '{default: '0};
    logic [7:0]  m_subordinate [4] = '{default: '0};
    int          m_drop [5] = '{default: 0};
    int          m_ur [5] = '{default: 0};
    int          total_drop [5] = '{default: 0};
    int          total_ur [5] = '{default: 0};

    function automatic logic [31:0] register_value(logic [9:0] address);
        int k;
        k = address[4:3];
        if (address == 10'h000) return {8'd0, 8'd127, 8'd16, 5'd0, TILE_ID};
        if (address == 10'h001) return {28'd0, m_link_en};
        if (address[9:5] == 5'b00010) begin
            case (address[2:0])
                3'd0: return {m_base[k][11:0], 20'd0};
                3'd1: return m_base[k][43:12];
                3'd2: return {m_limit[k][11:0], 20'd0};
                3'd3: return m_limit[k][43:12];
                3'd4: return {16'd0, m_subordinate[k], m_secondary[k]};
                default: return 32'd0;
            endcase
        end
        if (address[9:3] == 7'b0010000 && address[2:0] < 5) return 32'(m_drop[address[2:0]] > 65535 ? 65535 : m_drop[address[2:0]]);
        if (address[9:3] == 7'b0010001 && address[2:0] < 5) return 32'(m_ur[address[2:0]] > 65535 ? 65535 : m_ur[address[2:0]]);
        return 32'd0;
    endfunction

    function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] value, logic [3:0] be);
        logic [31:0] mask;
        mask = {{8{be[3]}}, {8{be[2]}}, {8{be[1]}}, {8{be[0]}}};
        return (old & ~mask) | (value & mask);
    endfunction

    function automatic void register_write(logic [9:0] address, logic [3:0] be, logic [31:0] value);
        int k;
        logic [31:0] word;
        k = address[4:3];
        if (address == 10'h001 && be[0]) m_link_en = value[3:0];
        if (address[9:5] == 5'b00010) begin
            case (address[2:0])
                3'd0: begin word = merge({m_base[k][11:0], 20'd0}, value, be); m_base[k][11:0] = word[31:20]; end
                3'd1: m_base[k][43:12] = merge(m_base[k][43:12], value, be);
                3'd2: begin word = merge({m_limit[k][11:0], 20'd0}, value, be); m_limit[k][11:0] = word[31:20]; end
                3'd3: m_limit[k][43:12] = merge(m_limit[k][43:12], value, be);
                3'd4: begin
                    if (be[0]) m_secondary[k] = value[7:0];
                    if (be[1]) m_subordinate[k] = value[15:8];
                end
                default: ;
            endcase
        end
        if (address[9:3] == 7'b0010000 && address[2:0] < 5) m_drop[address[2:0]] = 0;
        if (address[9:3] == 7'b0010001 && address[2:0] < 5) m_ur[address[2:0]] = 0;
    endfunction

    function automatic logic [1:0] credit_class(tlp_t t);
        logic [4:0] kind;
        kind = type_of(t);
        if (kind[4:1] == 4'b0101) return 2;
        if (kind[4:3] == 2'b10) return 0;
        if (kind == 5'b00000 && t.hdr[30]) return 0;
        return 1;
    endfunction

    function automatic int data_credits(tlp_t t);
        return (len_of(t) + 3) / 4;
    endfunction

    function automatic int first_hit(logic [3:0] hits);
        for (int k = 0; k < 4; k++) if (hits[k]) return k;
        return -1;
    endfunction

    // Disposition: 0 forward, 1 tile completion, 2 drop
    function automatic int classify(int port, tlp_t t, output expect_t e);
        logic [2:0]  fmt;
        logic [4:0]  kind;
        logic [31:0] d1;
        logic [31:0] d2;
        logic [31:0] d3;
        logic [43:0] address;
        logic [7:0]  bus;
        logic [3:0]  mem_hits;
        logic [3:0]  bus_hits;
        bit          is_mem, is_io, is_cfg0, is_cfg1, is_cpl, is_msg, is_read, known, good;
        bit          routed, tile, with_data;
        int          target, len, klass;
        logic [31:0] value;
        fmt   = fmt_of(t);
        kind  = type_of(t);
        d1    = t.hdr[63:32];
        d2    = t.hdr[95:64];
        d3    = t.hdr[127:96];
        len   = t.hdr[9:0];
        klass = credit_class(t);
        address = fmt[0] ? {d2, d3[31:20]} : {32'd0, d2[31:20]};
        bus   = d2[31:24];
        for (int k = 0; k < 4; k++) begin
            mem_hits[k] = m_link_en[k] && address >= m_base[k] && address <= m_limit[k];
            bus_hits[k] = m_link_en[k] && bus >= m_secondary[k] && bus <= m_subordinate[k];
        end
        is_mem  = kind == 5'b00000;
        is_io   = kind == 5'b00010;
        is_cfg0 = kind == 5'b00100;
        is_cfg1 = kind == 5'b00101;
        is_cpl  = kind == 5'b01010;
        is_msg  = kind[4:3] == 2'b10;
        is_read = kind[4:1] == 4'b0000 && !fmt[1];
        known   = is_mem || is_io || is_cfg0 || is_cfg1 || is_cpl || is_msg;
        good    = !fmt[2] && known && (is_mem || (is_msg ? fmt[0] : !fmt[0])) && !(fmt[1] && (len == 0 || len > 32));
        routed  = 0;
        target  = 4;
        tile    = 0;
        if (port == UP) begin
            if (is_mem && mem_hits != 0) begin routed = 1; target = first_hit(mem_hits); end
            if ((is_cfg1 || is_cpl || (is_msg && kind[2:0] == 3'b010)) && bus_hits != 0) begin routed = 1; target = first_hit(bus_hits); end
            tile = is_cfg0 && !fmt[2] && !fmt[0] && d2[23:19] == {2'b00, TILE_ID};
        end else begin
            if (is_mem) begin routed = 1; target = mem_hits != 0 ? first_hit(mem_hits) : 4; end
            if (is_cpl) begin routed = 1; target = bus_hits != 0 ? first_hit(bus_hits) : 4; end
            if (is_msg) begin routed = 1; target = 4; end
        end
        routed = routed && good && target != port;
        e = '0;
        if (tile) begin
            if (fmt[1]) register_write(d2[11:2], d1[3:0], t.pay[31:0]);
        end
        if (routed) begin
            e.queue_index   = klass;
            e.out     = target;
            e.hdr     = t.hdr;
            if (!fmt[0]) e.hdr[127:96] = '0;
            e.pay     = t.pay;
            e.len     = fmt[1] ? len : 0;
            e.dbeats  = fmt[1] ? (len + 7) / 8 : 0;
            e.dcred   = fmt[1] ? (len + 3) / 4 : 0;
            e.entries = (hdw_of(t) + (fmt[1] ? len : 0) + 7) / 8;
            return 0;
        end
        if (klass == 1) begin
            with_data = tile && !fmt[1];
            value = register_value(d2[11:2]) & {{8{d1[3]}}, {8{d1[2]}}, {8{d1[1]}}, {8{d1[0]}}};
            e.queue_index   = 3;
            e.out     = port;
            e.hdr     = '0;
            e.hdr[31:0]  = {with_data ? 3'b010 : 3'b000, 5'b01010, 1'b0, t.hdr[22:20], 4'd0, 2'd0, t.hdr[13:12], 2'd0, with_data ? 10'd1 : 10'd0};
            e.hdr[63:32] = {(is_cfg0 || is_cfg1) ? d2[31:24] : 8'd0, 2'b00, TILE_ID, 3'b000, tile ? 3'b000 : 3'b001, 1'b0, 12'd4};
            e.hdr[95:64] = {d1[31:16], d1[15:8], 1'b0, is_read ? {fmt[0] ? d3[6:2] : d2[6:2], 2'b00} : 7'd0};
            e.pay     = '0;
            e.pay[31:0] = value;
            e.len     = with_data ? 1 : 0;
            e.dbeats  = with_data ? 1 : 0;
            e.dcred   = with_data ? 1 : 0;
            e.entries = 1;
            if (!tile) begin
                m_ur[port]++;
                total_ur[port]++;
            end
            return 1;
        end
        m_drop[port]++;
        total_drop[port]++;
        return 2;
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard state
    // ------------------------------------------------------------------------
    expect_t  expected  [CHAINS][4][$];
    expect_t  window    [CHAINS][$];
    logic [28:0] window_info [CHAINS][$];
    beat_t    due       [CHAINS][int];
    int       sent      [CHAINS];
    int       delivered [CHAINS];
    int       forwarded [CHAINS];
    int       completed [CHAINS];
    int       dropped   [CHAINS];
    int       seen_drop [CHAINS];
    int       seen_ur   [CHAINS];
    int       phase_bins [2][2][5];
    int       cover_same_macro;
    int       pending_send [CHAINS];

    bit       pause_grants = 0;
    bit       pause_pops = 0;
    int       grant_chance = 70;
    int       pop_chance = 80;

    function automatic void record(int chain, int disposition, expect_t e);
        if (disposition == 2) begin
            dropped[chain]++;
            return;
        end
        if (disposition == 1) completed[chain]++;
        else forwarded[chain]++;
        expected[chain][e.queue_index].push_back(e);
    endfunction

    // ------------------------------------------------------------------------
    // Link sender: cumulative limits from slot_alloc, entries as link_rx
    // ------------------------------------------------------------------------
    tlp_t link_queue[$];
    int   link_gap = 30;
    int   link_cut = 0;
    bit   link_busy = 0;
    logic [7:0]  link_used_hdr  [3] = '{default: '0};
    logic [11:0] link_used_data [3] = '{default: '0};

    function automatic bit link_credit_ok(tlp_t t);
        int c;
        logic [7:0]  hl;
        logic [11:0] dl;
        c  = credit_class(t);
        hl = hdr_limit[0][8*c +: 8];
        dl = data_limit[0][12*c +: 12];
        return 8'(hl - (link_used_hdr[c] + 8'd1)) <= 8'd128 && 12'(dl - (link_used_data[c] + 12'(data_credits(t)))) <= 12'd2048;
    endfunction

    task automatic link_sender();
        tlp_t        t;
        expect_t     e;
        int          dwords, halves, entries, disposition, c;
        logic [31:0] stream [0:63];
        forever begin
            @(negedge clk);
            rx_valid  = 0;
            rx_sop    = 0;
            rx_eop    = 0;
            link_busy = 0;
            if (link_queue.size() == 0 || !rst_n || rx_restart) continue;
            t = link_queue[0];
            if (!link_credit_ok(t)) continue;
            if ($urandom_range(0, 99) < link_gap) continue;
            void'(link_queue.pop_front());
            link_busy = 1;
            c = credit_class(t);
            link_used_hdr[c]  = link_used_hdr[c] + 8'd1;
            link_used_data[c] = link_used_data[c] + 12'(data_credits(t));
            dwords  = hdw_of(t) + len_of(t);
            halves  = (dwords + 3) / 4;
            entries = (halves + 1) / 2;
            sent[0]++;

            // A TLP cut after its first entry, by a new sop or a restart. It
            // frees its slot and is not counted.
            if (link_cut != 0 && entries > 1) begin
                dropped[0]++;
                rx_valid = 1;
                rx_sop   = 1;
                rx_eop   = 0;
                rx_two   = 1;
                for (int i = 0; i < 8; i++) rx_data[32*i +: 32] = i < hdw_of(t) ? t.hdr[32*i +: 32] : t.pay[32*(i - hdw_of(t)) +: 32];
                if (link_cut == 2) begin
                    @(negedge clk);
                    rx_valid   = 0;
                    rx_sop     = 0;
                    rx_restart = 1;
                    @(negedge clk);
                    rx_restart = 0;
                    link_used_hdr  = '{default: '0};
                    link_used_data = '{default: '0};
                end
                link_cut = 0;
                continue;
            end

            disposition = classify(LINK, t, e);
            record(0, disposition, e);
            for (int i = 0; i < 64; i++) stream[i] = 32'd0;
            for (int i = 0; i < hdw_of(t); i++) stream[i] = t.hdr[32*i +: 32];
            for (int i = 0; i < len_of(t); i++) stream[hdw_of(t) + i] = t.pay[32*i +: 32];
            for (int n = 0; n < entries; n++) begin
                if (n != 0) begin
                    @(negedge clk);
                    while ($urandom_range(0, 99) < link_gap) begin
                        rx_valid = 0;
                        rx_sop   = 0;
                        rx_eop   = 0;
                        @(negedge clk);
                    end
                end
                rx_valid = 1;
                rx_sop   = n == 0;
                rx_eop   = n == entries - 1;
                rx_two   = 2 * n + 1 < halves;
                for (int i = 0; i < 8; i++) rx_data[32*i +: 32] = stream[8*n + i];
                if (!rx_two) rx_data[255:128] = 128'($urandom) << 64;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Uplink sender: credit increments from slot_alloc
    // ------------------------------------------------------------------------
    tlp_t up_queue[$];
    int   up_gap = 20;
    bit   up_busy = 0;
    int   up_hdr_credits  [3] = '{default: 0};
    int   up_data_credits [3] = '{default: 0};
    int   up_excess       [3] = '{default: 0};
    int   data_only_beats [3] = '{default: 0};
    int   data_only_sum   [3] = '{default: 0};

    // A header beat carries 0 to 8 data credits, a data-only beat (9 to 15)
    // 1 to 7. Data-only beats return no more than the data credits charged
    // beyond 8 per TLP.
    always @(posedge clk) begin
        if (cr_valid[1] && cr_data[1] <= 4'd8) begin
            up_hdr_credits[cr_class[1]]  <= up_hdr_credits[cr_class[1]] + 1;
            up_data_credits[cr_class[1]] <= up_data_credits[cr_class[1]] + cr_data[1];
        end else if (cr_valid[1]) begin
            up_data_credits[cr_class[1]] <= up_data_credits[cr_class[1]] + cr_data[1] - 8;
            data_only_beats[cr_class[1]] <= data_only_beats[cr_class[1]] + 1;
            data_only_sum[cr_class[1]]   <= data_only_sum[cr_class[1]] + cr_data[1] - 8;
            if (cr_data[1] - 8 > up_excess[cr_class[1]])
                fail($sformatf("uplink class %0d: data-only beat of %0d with %0d charged beyond 8", cr_class[1], cr_data[1] - 8, up_excess[cr_class[1]]));
            else
                up_excess[cr_class[1]] <= up_excess[cr_class[1]] - (cr_data[1] - 8);
        end
    end

    task automatic up_sender();
        tlp_t    t;
        expect_t e;
        int      beats, disposition, c;
        forever begin
            @(negedge clk);
            up_valid = 0;
            up_sop   = 0;
            up_eop   = 0;
            up_busy  = 0;
            if (up_queue.size() == 0 || !rst_n) continue;
            t = up_queue[0];
            c = credit_class(t);
            if (up_hdr_credits[c] < 1 || up_data_credits[c] < data_credits(t)) continue;
            if ($urandom_range(0, 99) < up_gap) continue;
            void'(up_queue.pop_front());
            up_busy = 1;
            up_hdr_credits[c]  = up_hdr_credits[c] - 1;
            up_data_credits[c] = up_data_credits[c] - data_credits(t);
            if (data_credits(t) > 8) up_excess[c] = up_excess[c] + data_credits(t) - 8;
            disposition = classify(UP, t, e);
            record(1, disposition, e);
            sent[1]++;
            beats = (len_of(t) + 7) / 8;
            if (beats == 0) beats = 1;
            for (int n = 0; n < beats; n++) begin
                if (n != 0) begin
                    @(negedge clk);
                    while ($urandom_range(0, 99) < up_gap) begin
                        up_valid = 0;
                        up_sop   = 0;
                        up_eop   = 0;
                        @(negedge clk);
                    end
                end
                up_valid = 1;
                up_sop   = n == 0;
                up_eop   = n == beats - 1;
                up_hdr   = n == 0 ? (t.hdr[29] ? t.hdr : {32'd0, t.hdr[95:0]}) : 128'($urandom);
                up_data  = n < 4 ? t.pay[256*n +: 256] : {8{$urandom}};
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Window and scheduler model
    // ------------------------------------------------------------------------
    int          last_grant    [CHAINS];
    int          last_beats    [CHAINS];
    bit          last_data     [CHAINS];
    bit          last_macro    [CHAINS];
    bit          plan_valid    [CHAINS];
    expect_t     plan_expect   [CHAINS];
    logic [28:0] plan_info     [CHAINS];
    bit          plan_tight    [CHAINS];
    bit          plan_same     [CHAINS];
    bit          grant_tight   [CHAINS];
    bit          grant_same    [CHAINS];

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            head_pop[c]   = '0;
            gnt_valid[c]  = 0;
            gnt_slot[c]   = '0;
            gnt_dbeats[c] = '0;
            gnt_first[c]  = 0;
            last_grant[c] = -100;
            last_beats[c] = 1;
            last_data[c]  = 0;
            last_macro[c] = 0;
            plan_valid[c] = 0;
        end
    end

    function automatic int earliest(int c, logic [28:0] info);
        bit has_data;
        bit same;
        has_data = info[12:10] != 0;
        same     = last_data[c] && has_data && info[20] == last_macro[c];
        return last_grant[c] + last_beats[c] + (same ? 1 : 0);
    endfunction

    always @(negedge clk) begin
        if (rst_n) begin
            for (int c = 0; c < CHAINS; c++) begin
                int          choice;
                int          tries;
                expect_t     e;
                logic [28:0] info;

                // Window load
                head_pop[c] = '0;
                if (!pause_pops && window[c].size() < WINDOW && head_valid[c] != 0 && $urandom_range(0, 99) < pop_chance) begin
                    choice = -1;
                    tries  = 0;
                    while (choice < 0 && tries < 16) begin
                        int q;
                        q = $urandom_range(0, 3);
                        if (head_valid[c][q]) choice = q;
                        tries++;
                    end
                    if (choice >= 0) begin
                        info = head_info[c][29*choice +: 29];
                        if (expected[c][choice].size() == 0) begin
                            fail($sformatf("chain %0d queue %0d head with nothing expected", c, choice));
                        end else begin
                            e = expected[c][choice].pop_front();
                            if (info[9:7] != e.out || info[12:10] != e.dbeats || info[15:13] != e.entries || info[19:16] != e.dcred)
                                fail($sformatf("chain %0d queue %0d head_info %h: out %0d dbeats %0d entries %0d dcred %0d, expected %0d %0d %0d %0d",
                                               c, choice, info, info[9:7], info[12:10], info[15:13], info[19:16], e.out, e.dbeats, e.entries, e.dcred));
                            window[c].push_back(e);
                            window_info[c].push_back(info);
                        end
                        head_pop[c][choice] = 1'b1;
                    end
                end

                // Grant for the next edge
                plan_valid[c] = 0;
                if (!pause_grants && window[c].size() != 0) begin
                    int first_edge;
                    info = window_info[c][0];
                    first_edge = earliest(c, info);
                    if (cycle + 1 >= first_edge && $urandom_range(0, 99) < grant_chance) begin
                        plan_valid[c]  = 1;
                        plan_expect[c] = window[c].pop_front();
                        plan_info[c]   = window_info[c].pop_front();
                        plan_tight[c]  = cycle + 1 == first_edge;
                        plan_same[c]   = first_edge != last_grant[c] + last_beats[c];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (int c = 0; c < CHAINS; c++) begin
            gnt_valid[c] <= plan_valid[c] && rst_n;
            if (plan_valid[c] && rst_n) begin
                logic [28:0] info;
                expect_t     e;
                int          beats;
                info = plan_info[c];
                e    = plan_expect[c];
                gnt_slot[c]   <= info[6:0];
                gnt_dbeats[c] <= info[12:10];
                gnt_first[c]  <= info[20];
                beats = info[12:10] == 0 ? 1 : info[12:10];
                for (int n = 0; n < beats; n++) begin
                    beat_t b;
                    int    left;
                    left     = e.len - 8 * n;
                    b.sop    = n == 0;
                    b.eop    = n == beats - 1;
                    b.hdr    = e.hdr;
                    b.data   = e.pay[256*n +: 256];
                    b.dwords = left <= 0 ? 0 : (left > 8 ? 8 : left);
                    if (due[c].exists(cycle + 1 + 3 + n)) fail($sformatf("chain %0d two beats due at %0d", c, cycle + 4 + n));
                    due[c][cycle + 1 + 3 + n] = b;
                end
                last_grant[c] <= cycle + 1;
                last_beats[c] <= beats;
                last_data[c]  <= info[12:10] != 0;
                last_macro[c] <= info[20] ^ (info[12:10] == 3'd2 || info[12:10] == 3'd4);
                grant_tight[c] <= plan_tight[c];
                grant_same[c]  <= plan_same[c];
            end
        end
    end

    // Phase and spacing coverage, sampled in the cycle after the grant edge
    always @(negedge clk) begin
        for (int c = 0; c < CHAINS; c++) begin
            if (rst_n && gnt_valid[c] && cycle == last_grant[c]) begin
                bit phase;
                phase = c == 0 ? g_chain[0].u_buffer.write_next : g_chain[1].u_buffer.write_next;
                phase_bins[phase][grant_tight[c]][gnt_dbeats[c]]++;
                if (grant_tight[c] && grant_same[c]) cover_same_macro++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output checks, every cycle
    // ------------------------------------------------------------------------
    always @(negedge clk) begin
        if (rst_n) begin
            for (int c = 0; c < CHAINS; c++) begin
                if (due[c].exists(cycle)) begin
                    beat_t b;
                    b = due[c][cycle];
                    due[c].delete(cycle);
                    if (!bo_valid[c] || bo_sop[c] != b.sop || bo_eop[c] != b.eop) begin
                        fail($sformatf("chain %0d beat due: valid %0d sop %0d eop %0d, expected sop %0d eop %0d",
                                       c, bo_valid[c], bo_sop[c], bo_eop[c], b.sop, b.eop));
                    end else begin
                        if (b.sop && bo_hdr[c] !== b.hdr) fail($sformatf("chain %0d header %h, expected %h", c, bo_hdr[c], b.hdr));
                        for (int i = 0; i < b.dwords; i++) begin
                            if (bo_data[c][32*i +: 32] !== b.data[32*i +: 32]) begin
                                fail($sformatf("chain %0d payload DW %0d: %h, expected %h (header %h)", c, i, bo_data[c][32*i +: 32], b.data[32*i +: 32], b.hdr));
                                break;
                            end
                        end
                        if (b.eop) delivered[c]++;
                    end
                end else if (bo_valid[c] !== 1'b0) begin
                    fail($sformatf("chain %0d unexpected output beat", c));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event counts
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        for (int c = 0; c < CHAINS; c++) begin
            if (drop_event[c]) seen_drop[c] <= seen_drop[c] + 1;
            if (ur_event[c])   seen_ur[c]   <= seen_ur[c] + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Credit and buffer invariants, every cycle
    // ------------------------------------------------------------------------
    function automatic int free_slots(logic [127:0] map);
        int n;
        n = 0;
        for (int i = 0; i < 128; i++) n += map[i];
        return n;
    endfunction

    task automatic check_slots(int c, logic [127:0] map, logic [7:0] unpromised,
                               logic [5:0] a0, logic [5:0] a1, logic [5:0] a2,
                               logic [8:0] b0, logic [8:0] b1, logic [8:0] b2,
                               logic [7:0] h0, logic [7:0] h1, logic [7:0] h2);
        int a [3];
        int b [3];
        int h [3];
        int shortfall;
        a = '{a0, a1, a2};
        b = '{b0, b1, b2};
        h = '{h0, h1, h2};
        if (int'(unpromised) != free_slots(map) - a[0] - a[1] - a[2])
            fail($sformatf("chain %0d unpromised %0d, free %0d, advertised %0d %0d %0d", c, unpromised, free_slots(map), a[0], a[1], a[2]));
        shortfall = 0;
        for (int k = 0; k < 3; k++) begin
            if (a[k] > 32) fail($sformatf("chain %0d class %0d advertised %0d", c, k, a[k]));
            if (b[k] > 256 || (b[k] < 8 * a[k] && !(c == 1 && up_excess[k] > 0)))
                fail($sformatf("chain %0d class %0d data credits %0d for %0d headers", c, k, b[k], a[k]));
            if (h[k] < a[k]) fail($sformatf("chain %0d class %0d held %0d below advertised %0d", c, k, h[k], a[k]));
            shortfall += h[k] < 8 ? 8 - h[k] : 0;
        end
        if (int'(unpromised) < shortfall) fail($sformatf("chain %0d unpromised %0d below class shortfall %0d", c, unpromised, shortfall));
    endtask

    always @(negedge clk) begin
        if (rst_n && !rx_restart) begin
            check_slots(0, g_chain[0].u_slots.free_map, g_chain[0].u_slots.unpromised,
                        g_chain[0].u_slots.advertised[0], g_chain[0].u_slots.advertised[1], g_chain[0].u_slots.advertised[2],
                        g_chain[0].u_slots.data_adv[0], g_chain[0].u_slots.data_adv[1], g_chain[0].u_slots.data_adv[2],
                        g_chain[0].u_slots.held[0], g_chain[0].u_slots.held[1], g_chain[0].u_slots.held[2]);
            check_slots(1, g_chain[1].u_slots.free_map, g_chain[1].u_slots.unpromised,
                        g_chain[1].u_slots.advertised[0], g_chain[1].u_slots.advertised[1], g_chain[1].u_slots.advertised[2],
                        g_chain[1].u_slots.data_adv[0], g_chain[1].u_slots.data_adv[1], g_chain[1].u_slots.data_adv[2],
                        g_chain[1].u_slots.held[0], g_chain[1].u_slots.held[1], g_chain[1].u_slots.held[2]);
            for (int k = 0; k < 3; k++) begin
                int out_hdr;
                int out_data;
                out_hdr  = 8'(hdr_limit[0][8*k +: 8] - link_used_hdr[k]);
                out_data = 12'(data_limit[0][12*k +: 12] - link_used_data[k]);
                if (out_hdr > 32) fail($sformatf("link class %0d: %0d header credits outstanding", k, out_hdr));
                if (out_data > 256 || out_data < 8 * out_hdr) fail($sformatf("link class %0d: %0d data credits for %0d headers", k, out_data, out_hdr));
                if (up_hdr_credits[k] < 0 || up_hdr_credits[k] > 32) fail($sformatf("uplink class %0d: %0d header credits", k, up_hdr_credits[k]));
                if (up_data_credits[k] > 256 || (up_data_credits[k] < 8 * up_hdr_credits[k] && up_excess[k] == 0))
                    fail($sformatf("uplink class %0d: %0d data credits for %0d headers", k, up_data_credits[k], up_hdr_credits[k]));
            end
        end
    end

    // Control outputs known from reset on (meaningful in four-state runs)
    always @(negedge clk) begin
        if (rst_n) begin
            for (int c = 0; c < CHAINS; c++) begin
                if ($isunknown({bo_valid[c], bo_sop[c], bo_eop[c], rfree_valid[c], rfree_slot[c], head_valid[c], head_info[c],
                                hdr_limit[c], data_limit[c], cr_valid[c], cr_class[c], cr_data[c], init_done[c],
                                alloc_slot[c], alloc_ok[c], dfree_valid[c], dfree_slot[c], dfree_class[c], wr_valid[c], wr_macro[c],
                                hw_valid[c], enq_valid[c], enq_queue[c], enq_slot[c], enq_info[c], drop_event[c], ur_event[c]}))
                    fail($sformatf("chain %0d control output unknown", c));
                if (wr_valid[c] && $isunknown(wr_line[c])) fail($sformatf("chain %0d write line unknown", c));
                if (hw_valid[c] && $isunknown(hw_slot[c])) fail($sformatf("chain %0d header slot unknown", c));
            end
            if ($isunknown({cfg_valid, cfg_rdata, link_en, mem_base, mem_limit, bus_secondary, bus_subordinate}))
                fail("tile register output unknown");
        end
    end

    // Staging never overwritten
    always @(posedge clk) begin
        if (rst_n) begin
            if (g_chain[0].u_buffer.g_macro[0].stage_valid && g_chain[0].u_buffer.g_macro[0].stage_en && !g_chain[0].u_buffer.write_next) fail("link staging 0 overwritten");
            if (g_chain[0].u_buffer.g_macro[1].stage_valid && g_chain[0].u_buffer.g_macro[1].stage_en && !g_chain[0].u_buffer.write_next) fail("link staging 1 overwritten");
            if (g_chain[1].u_buffer.g_macro[0].stage_valid && g_chain[1].u_buffer.g_macro[0].stage_en && !g_chain[1].u_buffer.write_next) fail("uplink staging 0 overwritten");
            if (g_chain[1].u_buffer.g_macro[1].stage_valid && g_chain[1].u_buffer.g_macro[1].stage_en && !g_chain[1].u_buffer.write_next) fail("uplink staging 1 overwritten");
        end
    end

    // ------------------------------------------------------------------------
    // Sequences
    // ------------------------------------------------------------------------
    function automatic int outstanding(int k);
        return int'(8'(hdr_limit[0][8*k +: 8] - link_used_hdr[k]));
    endfunction

    function automatic bit full_credits();
        for (int k = 0; k < 3; k++) begin
            if (outstanding(k) != 32 || 12'(data_limit[0][12*k +: 12] - link_used_data[k]) != 12'd256) return 0;
            if (up_hdr_credits[k] != 32 || up_data_credits[k] != 256) return 0;
        end
        return 1;
    endfunction

    function automatic bit idle();
        for (int c = 0; c < CHAINS; c++) begin
            for (int q = 0; q < 4; q++) if (expected[c][q].size() != 0) return 0;
            if (window[c].size() != 0 || due[c].size() != 0 || plan_valid[c]) return 0;
        end
        return link_queue.size() == 0 && up_queue.size() == 0 && !link_busy && !up_busy && !rx_valid && !up_valid;
    endfunction

    task automatic drain(string phase, int limit = 200000);
        int start;
        start = cycle;
        while (!idle()) begin
            @(negedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s did not drain", phase));
                for (int c = 0; c < CHAINS; c++)
                    $display("  chain %0d: expected %0d %0d %0d %0d window %0d due %0d", c,
                             expected[c][0].size(), expected[c][1].size(), expected[c][2].size(), expected[c][3].size(),
                             window[c].size(), due[c].size());
                $display("  link queue %0d uplink queue %0d", link_queue.size(), up_queue.size());
                return;
            end
        end
        repeat (20) @(negedge clk);

        // Idle inputs grant their full credits again, so nothing is owed
        start = cycle;
        while (!full_credits() && cycle - start < 300) @(negedge clk);
        if (!full_credits()) begin
            fail($sformatf("%s: credits not restored at idle", phase));
            for (int k = 0; k < 3; k++)
                $display("  class %0d: link %0d %0d, uplink %0d %0d", k, outstanding(k),
                         int'(12'(data_limit[0][12*k +: 12] - link_used_data[k])), up_hdr_credits[k], up_data_credits[k]);
        end
        up_excess = '{default: 0};

        for (int c = 0; c < CHAINS; c++) begin
            int port;
            port = c == 0 ? LINK : UP;
            if (seen_drop[c] != total_drop[port] || seen_ur[c] != total_ur[port]) begin
                fail($sformatf("%s: chain %0d drops %0d and URs %0d seen, expected %0d and %0d", phase, c, seen_drop[c], seen_ur[c], total_drop[port], total_ur[port]));
            end
        end
        $display("%-28s done at cycle %7d: link sent %0d delivered %0d dropped %0d, uplink sent %0d delivered %0d dropped %0d",
                 phase, cycle, sent[0], delivered[0], dropped[0], sent[1], delivered[1], dropped[1]);
    endtask

    function automatic logic [63:0] window_address(int k, int offset);
        return {m_base[k], 20'd0} + 64'(offset);
    endfunction

    // Only link 2 has a window below 4 GB, reached by a 3 DW header
    function automatic int reachable(int k, bit four);
        return four ? k : 2;
    endfunction

    // Configuration access from the uplink, checked by the scoreboard
    task automatic config_write(logic [9:0] register, logic [3:0] be, logic [31:0] value);
        up_queue.push_back(config_request(1, 0, 8'($urandom), {2'b00, TILE_ID}, register, be, value));
    endtask

    task automatic config_read(logic [9:0] register, logic [3:0] be);
        up_queue.push_back(config_request(0, 0, 8'($urandom), {2'b00, TILE_ID}, register, be, 32'd0));
    endtask

    task automatic program_windows();
        config_read(10'h000, 4'hf);
        config_read(10'h001, 4'hf);
        config_write(10'h001, 4'h1, 32'h0000_000f);
        for (int k = 0; k < 4; k++) begin
            logic [9:0] base;
            base = 10'h040 + 10'(8 * k);
            if (k == 2) begin
                config_write(base + 0, 4'hf, 32'h8000_0000);
                config_write(base + 1, 4'hf, 32'h0000_0000);
                config_write(base + 2, 4'hf, 32'h8ff0_0000);
                config_write(base + 3, 4'hf, 32'h0000_0000);
            end else begin
                config_write(base + 0, 4'hf, 32'h0000_0000);
                config_write(base + 1, 4'hf, 32'h10 * (k + 1));
                config_write(base + 2, 4'hf, 32'hfff0_0000);
                config_write(base + 3, 4'hf, 32'h10 * (k + 1));
            end
            config_write(base + 4, 4'h3, {16'd0, 8'(10 * k + 9), 8'(10 * k + 1)});
        end
        for (int k = 0; k < 4; k++) begin
            for (int r = 0; r < 5; r++) config_read(10'h040 + 10'(8 * k + r), 4'hf);
        end
    endtask

    task automatic register_tests();
        // Byte enables on write and read
        config_write(10'h059, 4'b0101, 32'hdead_beef);
        config_read(10'h059, 4'hf);
        config_read(10'h059, 4'b1010);
        config_write(10'h058, 4'b1000, 32'hab00_0000);
        config_read(10'h058, 4'hf);
        config_write(10'h05c, 4'b0010, 32'h0000_2200);
        config_read(10'h05c, 4'hf);
        // Unmapped and read-only addresses
        config_write(10'h3ff, 4'hf, 32'hffff_ffff);
        config_read(10'h3ff, 4'hf);
        config_write(10'h000, 4'hf, 32'hffff_ffff);
        config_read(10'h000, 4'hf);
        config_read(10'h005, 4'hf);
        config_read(10'h085, 4'hf);
        // Overlapping windows and bus ranges go to the lowest link
        config_write(10'h058, 4'hf, 32'h0000_0000);
        config_write(10'h059, 4'hf, 32'h0000_0010);
        config_write(10'h05b, 4'hf, 32'h0000_0010);
        config_write(10'h05c, 4'h3, 32'h0000_0901);
        for (int i = 0; i < 4; i++) begin
            up_queue.push_back(memory(1, 1, 64'h0000_0010_0000_0100 + 64'(i * 64), 4 + i, 0));
            up_queue.push_back(completion(1, 8'(3 + i), 2));
            up_queue.push_back(config_request(0, 1, 8'(5 + i), 5'd0, 10'h004, 4'hf, 0));
        end
        config_write(10'h040, 4'hf, 32'h0000_0000);
        config_write(10'h041, 4'hf, 32'h0000_0000);
        config_write(10'h043, 4'hf, 32'h0000_0000);
        config_write(10'h044, 4'h3, 32'h0000_0000);
        for (int i = 0; i < 4; i++) begin
            up_queue.push_back(memory(1, 1, 64'h0000_0010_0000_0100 + 64'(i * 64), 4 + i, 0));
            up_queue.push_back(completion(1, 8'(3 + i), 2));
        end
        config_write(10'h041, 4'hf, 32'h0000_0010);
        config_write(10'h043, 4'hf, 32'h0000_0010);
        config_write(10'h044, 4'h3, 32'h0000_0901);
        config_write(10'h054, 4'h3, 32'h0000_1905);
        for (int i = 0; i < 4; i++) up_queue.push_back(completion(1, 8'(12 + i), 2));
        config_write(10'h054, 4'h3, 32'h0000_1d15);
        // Restore link 3
        config_write(10'h05b, 4'hf, 32'h0000_0040);
        config_write(10'h059, 4'hf, 32'h0000_0040);
        config_write(10'h058, 4'hf, 32'h0000_0000);
        config_write(10'h05c, 4'h3, 32'h0000_271f);
        config_read(10'h058, 4'hf);
        config_read(10'h05c, 4'hf);
    endtask

    task automatic counter_tests();
        for (int i = 0; i < 5; i++) begin
            config_read(10'h080 + 10'(i), 4'hf);
            config_read(10'h088 + 10'(i), 4'hf);
        end
        drain("counter read");
        for (int i = 0; i < 5; i++) begin
            config_write(10'h080 + 10'(i), 4'h0, 32'd0);
            config_write(10'h088 + 10'(i), 4'h0, 32'd0);
            config_read(10'h080 + 10'(i), 4'hf);
            config_read(10'h088 + 10'(i), 4'hf);
        end
        drain("counter clear");
    endtask

    // Every length, 3 and 4 DW headers, to every output
    task automatic length_sweep();
        for (int len = 1; len <= 32; len++) begin
            for (int four = 0; four < 2; four++) begin
                link_queue.push_back(memory(1, four, 64'h0000_0050_0000_0000 + 64'(len * 64), len, 0));
                link_queue.push_back(memory(1, four, window_address(0, len * 128), len, 0));
                link_queue.push_back(memory(1, four, window_address(3, len * 128), len, 0));
                up_queue.push_back(memory(1, four, window_address(reachable(len % 4, four), len * 256), len, 0));
                link_queue.push_back(completion(1, 8'(10 * ((len + 1) % 4) + 2), len));
                up_queue.push_back(completion(1, 8'(10 * (len % 4) + 3), len));
            end
        end
    endtask

    // Every request that the tile ends
    task automatic ended_requests();
        // Uplink: configuration to the tile, other devices, unrouted
        config_write(10'h001, 4'h1, 32'h0000_000f);
        config_read(10'h041, 4'hf);
        up_queue.push_back(config_request(0, 0, 8'd7, 5'd3, 10'h010, 4'hf, 0));
        up_queue.push_back(config_request(1, 0, 8'd7, 5'd2, 10'h010, 4'hf, 32'h1234));
        up_queue.push_back(config_request(1, 1, 8'd200, 5'd0, 10'h004, 4'hf, 32'h1234));
        up_queue.push_back(config_request(0, 1, 8'd200, 5'd0, 10'h004, 4'hf, 0));
        up_queue.push_back(config_request(0, 1, 8'd15, 5'd0, 10'h004, 4'hf, 0));
        up_queue.push_back(memory(0, 0, 64'h0000_0000_1234_5674, 4, 0));
        up_queue.push_back(memory(0, 1, 64'h0000_0077_0000_0048, 16, 0));
        up_queue.push_back(memory(0, 1, window_address(1, 64'h40), 16, 0));
        up_queue.push_back(io_request(0, 32'h0000_1004));
        up_queue.push_back(io_request(1, 32'h0000_1008));
        up_queue.push_back(raw(3'b000, 5'b00001, 1));
        up_queue.push_back(raw(3'b100, 5'b00000, 1));
        up_queue.push_back(memory(1, 1, 64'h0000_0077_0000_0000, 8, 0));
        up_queue.push_back(message(0, 3'b000, 8'd12, 0));
        up_queue.push_back(message(1, 3'b010, 8'd250, 4));
        up_queue.push_back(message(1, 3'b010, 8'd22, 4));
        up_queue.push_back(completion(1, 8'd250, 3));
        up_queue.push_back(raw(3'b011, 5'b11011, 2));
        // Configuration reads right behind multi-beat TLPs
        for (int len = 9; len <= 32; len += 7) begin
            up_queue.push_back(memory(1, 1, window_address(len % 4, 64'h200), len, 0));
            config_read(10'h001, 4'hf);
            up_queue.push_back(memory(1, 1, window_address(len % 4, 64'h300), len, 0));
            config_read(10'h044 + 10'(8 * (len % 4)), 4'hf);
            config_read(10'h044 + 10'(8 * (len % 4)), 4'hf);
        end
        // Link: configuration, IO, own port, malformed
        link_queue.push_back(config_request(0, 0, 8'd0, TILE_ID, 10'h000, 4'hf, 0));
        link_queue.push_back(config_request(1, 0, 8'd0, TILE_ID, 10'h001, 4'hf, 32'hffff));
        link_queue.push_back(config_request(0, 1, 8'd12, 5'd0, 10'h001, 4'hf, 0));
        link_queue.push_back(config_request(1, 1, 8'd12, 5'd0, 10'h001, 4'hf, 7));
        link_queue.push_back(io_request(0, 32'h0000_2000));
        link_queue.push_back(io_request(1, 32'h0000_2000));
        link_queue.push_back(memory(0, 1, window_address(LINK, 64'h64), 8, 0));
        link_queue.push_back(memory(0, 0, 64'h0000_0000_8000_0020, 8, 0));
        link_queue.push_back(memory(1, 1, window_address(LINK, 64'h100), 8, 0));
        link_queue.push_back(completion(1, 8'd12, 4));
        link_queue.push_back(completion(0, 8'd14, 0));
        link_queue.push_back(raw(3'b000, 5'b00001, 1));
        link_queue.push_back(raw(3'b100, 5'b00000, 1));
        link_queue.push_back(raw(3'b001, 5'b01010, 0));
        link_queue.push_back(raw(3'b011, 5'b11011, 3));
        link_queue.push_back(message(1, 3'b000, 8'd0, 2));
    endtask

    // Uplink TLPs charged beyond 8 data credits, each alone at idle. Each is
    // dropped or ended, and data-only beats return what its header credit
    // beat could not.
    task automatic data_only_test();
        tlp_t cases [$];
        cases.push_back(raw(3'b011, 5'b00000, 0));
        cases.push_back(raw(3'b010, 5'b00000, 64));
        cases.push_back(raw(3'b010, 5'b01100, 40));
        cases.push_back(completion(1, 8'd250, 100));
        foreach (cases[n]) begin
            int c;
            int owed;
            int beats;
            int sum;
            c     = credit_class(cases[n]);
            owed  = data_credits(cases[n]) - 8;
            beats = data_only_beats[c];
            sum   = data_only_sum[c];
            up_queue.push_back(cases[n]);
            drain($sformatf("data-only beats, class %0d", c));
            if (data_only_beats[c] - beats != (owed + 6) / 7 || data_only_sum[c] - sum != owed)
                fail($sformatf("class %0d: %0d data-only beats of %0d, expected %0d of %0d", c,
                               data_only_beats[c] - beats, data_only_sum[c] - sum, (owed + 6) / 7, owed));
        end
    endtask

    // Slot reuse: all ones, then all zeros, several times over every slot
    task automatic reuse_test();
        for (int round = 0; round < 2; round++) begin
            for (int i = 0; i < 300; i++) begin
                link_queue.push_back(memory(1, i % 2, 64'h0000_0060_0000_0000 + 64'(i * 128), 32, 1 + round));
                up_queue.push_back(memory(1, i % 2, window_address(reachable(i % 4, i % 2), i * 128), 32, 1 + round));
            end
            drain(round == 0 ? "reuse, all ones" : "reuse, all zeros");
        end
    endtask

    function automatic tlp_t random_tlp(int port);
        int pick;
        int len;
        bit four;
        pick = $urandom_range(0, 99);
        len  = $urandom_range(0, 3) == 0 ? $urandom_range(1, 8) : $urandom_range(1, 32);
        four = $urandom_range(0, 1);
        if (pick < 35) return memory(1, four, port == UP ? window_address($urandom_range(0, 3), $urandom_range(0, 4095) * 4)
                                                          : ($urandom_range(0, 1) ? window_address($urandom_range(0, 3), $urandom_range(0, 4095) * 4)
                                                                                  : 64'h0000_0090_0000_0000 + 64'($urandom)), len, 0);
        if (pick < 55) return memory(0, four, port == UP ? window_address($urandom_range(0, 3), 64'($urandom_range(0, 4095) * 4))
                                                          : 64'h0000_0090_0000_0000 + 64'($urandom), len, 0);
        if (pick < 75) return completion($urandom_range(0, 3) != 0, 8'(10 * $urandom_range(0, 3) + $urandom_range(1, 9)), len);
        if (pick < 80) return completion($urandom_range(0, 1), 8'($urandom_range(50, 255)), len);
        if (pick < 85) return message($urandom_range(0, 1), 3'($urandom_range(0, 7)), 8'($urandom_range(0, 60)), len);
        // Random accesses to the tile stay off mapped registers: a write there
        // would race the other chain's routing in the model
        if (pick < 90) return config_request($urandom_range(0, 1), $urandom_range(0, 1), 8'($urandom_range(0, 60)), 5'($urandom_range(0, 7)),
                                             10'h3f0 + 10'($urandom_range(0, 3)), 4'hf, $urandom);
        if (pick < 95) return io_request($urandom_range(0, 1), $urandom);
        return memory(0, four, 64'h0000_00a0_0000_0000 + 64'($urandom), len, 0);
    endfunction

    task automatic random_traffic(int count);
        for (int i = 0; i < count; i++) begin
            link_queue.push_back(random_tlp(LINK));
            up_queue.push_back(random_tlp(UP));
        end
    endtask

    // Posted fill with grants held, then link restarts with slots occupied.
    // Each restart advertises only the free slots; posted TLPs take them
    // until the non-posted and completion minimums are all that is left.
    task automatic restart_link();
        rx_restart = 1;
        @(negedge clk);
        rx_restart = 0;
        link_used_hdr  = '{default: '0};
        link_used_data = '{default: '0};
    endtask

    task automatic restart_test();
        int stored;
        pause_pops   = 1;
        pause_grants = 1;
        for (int i = 0; i < 200; i++) link_queue.push_back(memory(1, 0, 64'h0000_0070_0000_0000 + 64'(i * 64), 8, 0));
        repeat (600) @(negedge clk);
        stored = 200 - link_queue.size();
        if (stored != 64) fail($sformatf("posted fill stored %0d TLPs, expected 64 (32 NP and 32 CPL credits kept)", stored));
        if (outstanding(1) != 32 || outstanding(2) != 32) fail("NP or CPL credits lost during the posted fill");
        restart_link();
        @(negedge clk);
        if (init_done[0]) fail("adv_init_done still set after restart");
        if (hdr_limit[0] != 0 || data_limit[0] != 0) fail("limits not restarted from zero");
        for (int round = 0; round < 6; round++) begin
            repeat (300) begin
                int free;
                @(negedge clk);
                free = free_slots(g_chain[0].u_slots.free_map);
                if (outstanding(0) + outstanding(1) + outstanding(2) > free)
                    fail($sformatf("after restart %0d credits advertised with %0d free slots", outstanding(0) + outstanding(1) + outstanding(2), free));
            end
            if (round < 5) restart_link();
        end
        stored = 200 - link_queue.size();
        if (stored != 112) fail($sformatf("posted fill after restarts stored %0d TLPs, expected 112", stored));
        if (outstanding(1) != 8 || outstanding(2) != 8) fail($sformatf("NP and CPL hold %0d and %0d credits, expected their minimum 8", outstanding(1), outstanding(2)));
        pause_pops   = 0;
        pause_grants = 0;
        drain("posted fill and restarts");
        repeat (400) @(negedge clk);
        if (!init_done[0]) fail("adv_init_done not set again after restart");
    endtask

    // Link TLPs cut short, each followed by a whole one
    task automatic cut_test();
        for (int i = 0; i < 8; i++) begin
            while (link_queue.size() != 0) @(negedge clk);
            link_cut = 1 + i % 2;
            link_queue.push_back(memory(1, i % 2, 64'h0000_00b0_0000_0000 + 64'(i * 256), 12 + 2 * i, 0));
            link_queue.push_back(memory(1, i % 2, 64'h0000_00b0_0000_1000 + 64'(i * 256), 4 + i, 0));
            while (link_queue.size() != 0) @(negedge clk);
            repeat (20) @(negedge clk);
        end
        drain("cut TLPs");
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (int c = 0; c < CHAINS; c++) begin
            sent[c] = 0;
            delivered[c] = 0;
            forwarded[c] = 0;
            completed[c] = 0;
            dropped[c] = 0;
            seen_drop[c] = 0;
            seen_ur[c] = 0;
        end
        foreach (phase_bins[p, t, d]) phase_bins[p][t][d] = 0;
        cover_same_macro = 0;

        repeat (5) @(negedge clk);
        rst_n = 1;
        fork
            link_sender();
            up_sender();
        join_none

        // Initial credits
        repeat (400) @(negedge clk);
        if (!init_done[0] || !init_done[1]) fail("adv_init_done not set after reset");
        for (int k = 0; k < 3; k++) begin
            if (hdr_limit[0][8*k +: 8] != 32 || data_limit[0][12*k +: 12] != 256) fail($sformatf("link class %0d initial limits %0d %0d", k, hdr_limit[0][8*k +: 8], data_limit[0][12*k +: 12]));
            if (up_hdr_credits[k] != 32 || up_data_credits[k] != 256) fail($sformatf("uplink class %0d initial credits %0d %0d", k, up_hdr_credits[k], up_data_credits[k]));
        end

        program_windows();
        drain("register programming");
        register_tests();
        drain("register access");
        length_sweep();
        drain("length sweep");
        ended_requests();
        drain("ended requests");
        data_only_test();
        cut_test();
        counter_tests();
        reuse_test();
        grant_chance = 100;
        random_traffic(400);
        drain("random, tight grants");
        grant_chance = 50;
        link_gap = 5;
        up_gap = 5;
        random_traffic(1500);
        drain("random, loose grants");
        grant_chance = 85;
        random_traffic(1500);
        drain("random, mixed grants");
        restart_test();

        // Nothing left behind
        for (int c = 0; c < CHAINS; c++) begin
            if (c == 0 && free_slots(g_chain[0].u_slots.free_map) != 128) fail("link slots leaked");
            if (c == 1 && free_slots(g_chain[1].u_slots.free_map) != 128) fail("uplink slots leaked");
        end
        if (u_regs.drop_count[LINK] != 16'(m_drop[LINK]) || u_regs.drop_count[UP] != 16'(m_drop[UP])) fail("drop counters differ from the model");
        if (u_regs.ur_count[LINK] != 16'(m_ur[LINK]) || u_regs.ur_count[UP] != 16'(m_ur[UP])) fail("UR counters differ from the model");

        $display("grant phase coverage (write edge next, spacing tight, dbeats 0..4):");
        for (int p = 0; p < 2; p++) begin
            for (int t = 0; t < 2; t++) begin
                $display("  phase %0d tight %0d: %5d %5d %5d %5d %5d", p, t, phase_bins[p][t][0], phase_bins[p][t][1], phase_bins[p][t][2], phase_bins[p][t][3], phase_bins[p][t][4]);
                for (int d = 0; d < 5; d++) if (phase_bins[p][t][d] == 0) fail($sformatf("no grant with phase %0d tight %0d dbeats %0d", p, t, d));
            end
        end
        $display("  tight grants after a same-macro beat: %0d", cover_same_macro);
        if (cover_same_macro == 0) fail("no same-macro extra cycle exercised");
        $display("link: sent %0d forwarded %0d completed %0d dropped %0d delivered %0d", sent[0], forwarded[0], completed[0], dropped[0], delivered[0]);
        $display("uplink: sent %0d forwarded %0d completed %0d dropped %0d delivered %0d", sent[1], forwarded[1], completed[1], dropped[1], delivered[1]);
        if (delivered[0] != forwarded[0] + completed[0] || delivered[1] != forwarded[1] + completed[1]) fail("delivered count differs");
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

endmodule
