// ----------------------------------------------------------------------------
// tl_tile.v     Transaction-layer switching tile, four links and uplink
// ----------------------------------------------------------------------------
module tl_tile (
    input            core_clk,
    input            link_clk,
    input            scan_clk,
    input            core_rst_n,
    input            link_rst_n,
    input  [2:0]     tile_id,
    input            scan_mode,
    input            scan_en,
    input  [15:0]    scan_in,
    output [15:0]    scan_out,
    input            link0_rx_valid,
    input            link0_rx_sop,
    input            link0_rx_eop,
    input  [127:0]   link0_rx_data,
    input            link0_rx_fc_valid,
    input  [1:0]     link0_rx_fc_class,
    input  [7:0]     link0_rx_fc_hdr,
    input  [11:0]    link0_rx_fc_data,
    output           link0_rx_ready,
    output           link0_tx_valid,
    output           link0_tx_sop,
    output           link0_tx_eop,
    output [127:0]   link0_tx_data,
    output           link0_tx_fc_valid,
    output [1:0]     link0_tx_fc_class,
    output [7:0]     link0_tx_fc_hdr,
    output [11:0]    link0_tx_fc_data,
    input            link0_tx_ready,
    input            link1_rx_valid,
    input            link1_rx_sop,
    input            link1_rx_eop,
    input  [127:0]   link1_rx_data,
    input            link1_rx_fc_valid,
    input  [1:0]     link1_rx_fc_class,
    input  [7:0]     link1_rx_fc_hdr,
    input  [11:0]    link1_rx_fc_data,
    output           link1_rx_ready,
    output           link1_tx_valid,
    output           link1_tx_sop,
    output           link1_tx_eop,
    output [127:0]   link1_tx_data,
    output           link1_tx_fc_valid,
    output [1:0]     link1_tx_fc_class,
    output [7:0]     link1_tx_fc_hdr,
    output [11:0]    link1_tx_fc_data,
    input            link1_tx_ready,
    input            link2_rx_valid,
    input            link2_rx_sop,
    input            link2_rx_eop,
    input  [127:0]   link2_rx_data,
    input            link2_rx_fc_valid,
    input  [1:0]     link2_rx_fc_class,
    input  [7:0]     link2_rx_fc_hdr,
    input  [11:0]    link2_rx_fc_data,
    output           link2_rx_ready,
    output           link2_tx_valid,
    output           link2_tx_sop,
    output           link2_tx_eop,
    output [127:0]   link2_tx_data,
    output           link2_tx_fc_valid,
    output [1:0]     link2_tx_fc_class,
    output [7:0]     link2_tx_fc_hdr,
    output [11:0]    link2_tx_fc_data,
    input            link2_tx_ready,
    input            link3_rx_valid,
    input            link3_rx_sop,
    input            link3_rx_eop,
    input  [127:0]   link3_rx_data,
    input            link3_rx_fc_valid,
    input  [1:0]     link3_rx_fc_class,
    input  [7:0]     link3_rx_fc_hdr,
    input  [11:0]    link3_rx_fc_data,
    output           link3_rx_ready,
    output           link3_tx_valid,
    output           link3_tx_sop,
    output           link3_tx_eop,
    output [127:0]   link3_tx_data,
    output           link3_tx_fc_valid,
    output [1:0]     link3_tx_fc_class,
    output [7:0]     link3_tx_fc_hdr,
    output [11:0]    link3_tx_fc_data,
    input            link3_tx_ready,
    input            up_rx_valid,
    input            up_rx_sop,
    input            up_rx_eop,
    input  [127:0]   up_rx_hdr,
    input  [255:0]   up_rx_data,
    input            up_rx_cr_valid,
    input  [1:0]     up_rx_cr_class,
    input  [3:0]     up_rx_cr_data,
    output           up_rx_ready,
    output           up_tx_valid,
    output           up_tx_sop,
    output           up_tx_eop,
    output [127:0]   up_tx_hdr,
    output [255:0]   up_tx_data,
    output           up_tx_cr_valid,
    output [1:0]     up_tx_cr_class,
    output [3:0]     up_tx_cr_data
);

    localparam W          = 8;
    localparam TX_ENTRIES = 17;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    wire core_clk_tree;
    wire link_clk_tree;
    wire core_rst_sync_n;
    wire link_rst_sync_n;

    clk_rst u_clk_rst (
        .core_clk       (core_clk),
        .link_clk       (link_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .core_rst_pin_n (core_rst_n),
        .link_rst_pin_n (link_rst_n),
        .core_clk_tree  (core_clk_tree),
        .link_clk_tree  (link_clk_tree),
        .core_rst_n     (core_rst_sync_n),
        .link_rst_n     (link_rst_sync_n)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // ========================================================================
    // Link port buses
    // ========================================================================

    wire [3:0]     port_rx_valid;
    wire [3:0]     port_rx_sop;
    wire [3:0]     port_rx_eop;
    wire [511:0]   port_rx_data;
    wire [3:0]     port_rx_fc_valid;
    wire [7:0]     port_rx_fc_class;
    wire [31:0]    port_rx_fc_hdr;
    wire [47:0]    port_rx_fc_data;
    wire [3:0]     port_tx_ready;
    wire [3:0]     port_rx_ready;
    wire [3:0]     port_tx_valid;
    wire [3:0]     port_tx_sop;
    wire [3:0]     port_tx_eop;
    wire [511:0]   port_tx_data;
    wire [3:0]     port_tx_fc_valid;
    wire [7:0]     port_tx_fc_class;
    wire [31:0]    port_tx_fc_hdr;
    wire [47:0]    port_tx_fc_data;

    assign port_rx_valid     = {link3_rx_valid, link2_rx_valid, link1_rx_valid, link0_rx_valid};
    assign port_rx_sop       = {link3_rx_sop, link2_rx_sop, link1_rx_sop, link0_rx_sop};
    assign port_rx_eop       = {link3_rx_eop, link2_rx_eop, link1_rx_eop, link0_rx_eop};
    assign port_rx_data      = {link3_rx_data, link2_rx_data, link1_rx_data, link0_rx_data};
    assign port_rx_fc_valid  = {link3_rx_fc_valid, link2_rx_fc_valid, link1_rx_fc_valid, link0_rx_fc_valid};
    assign port_rx_fc_class  = {link3_rx_fc_class, link2_rx_fc_class, link1_rx_fc_class, link0_rx_fc_class};
    assign port_rx_fc_hdr    = {link3_rx_fc_hdr, link2_rx_fc_hdr, link1_rx_fc_hdr, link0_rx_fc_hdr};
    assign port_rx_fc_data   = {link3_rx_fc_data, link2_rx_fc_data, link1_rx_fc_data, link0_rx_fc_data};
    assign port_tx_ready     = {link3_tx_ready, link2_tx_ready, link1_tx_ready, link0_tx_ready};

    assign link0_rx_ready     = port_rx_ready[0];
    assign link1_rx_ready     = port_rx_ready[1];
    assign link2_rx_ready     = port_rx_ready[2];
    assign link3_rx_ready     = port_rx_ready[3];

    assign link0_tx_valid     = port_tx_valid[0];
    assign link1_tx_valid     = port_tx_valid[1];
    assign link2_tx_valid     = port_tx_valid[2];
    assign link3_tx_valid     = port_tx_valid[3];

    assign link0_tx_sop       = port_tx_sop[0];
    assign link1_tx_sop       = port_tx_sop[1];
    assign link2_tx_sop       = port_tx_sop[2];
    assign link3_tx_sop       = port_tx_sop[3];

    assign link0_tx_eop       = port_tx_eop[0];
    assign link1_tx_eop       = port_tx_eop[1];
    assign link2_tx_eop       = port_tx_eop[2];
    assign link3_tx_eop       = port_tx_eop[3];

    assign link0_tx_data      = port_tx_data[127:0];
    assign link1_tx_data      = port_tx_data[255:128];
    assign link2_tx_data      = port_tx_data[383:256];
    assign link3_tx_data      = port_tx_data[511:384];

    assign link0_tx_fc_valid  = port_tx_fc_valid[0];
    assign link1_tx_fc_valid  = port_tx_fc_valid[1];
    assign link2_tx_fc_valid  = port_tx_fc_valid[2];
    assign link3_tx_fc_valid  = port_tx_fc_valid[3];

    assign link0_tx_fc_class  = port_tx_fc_class[1:0];
    assign link1_tx_fc_class  = port_tx_fc_class[3:2];
    assign link2_tx_fc_class  = port_tx_fc_class[5:4];
    assign link3_tx_fc_class  = port_tx_fc_class[7:6];

    assign link0_tx_fc_hdr    = port_tx_fc_hdr[7:0];
    assign link1_tx_fc_hdr    = port_tx_fc_hdr[15:8];
    assign link2_tx_fc_hdr    = port_tx_fc_hdr[23:16];
    assign link3_tx_fc_hdr    = port_tx_fc_hdr[31:24];

    assign link0_tx_fc_data   = port_tx_fc_data[11:0];
    assign link1_tx_fc_data   = port_tx_fc_data[23:12];
    assign link2_tx_fc_data   = port_tx_fc_data[35:24];
    assign link3_tx_fc_data   = port_tx_fc_data[47:36];

    // ========================================================================
    // Internal buses, one slice per input or output
    // ========================================================================

    // Link units
    wire [4*256-1:0] rx_data;
    wire [3:0]       rx_valid;
    wire [3:0]       rx_sop;
    wire [3:0]       rx_eop;
    wire [3:0]       rx_two;
    wire [3:0]       rx_restart;
    wire [95:0]      fc_hdr_limit;
    wire [143:0]     fc_data_limit;
    wire [3:0]       tx_ok;
    wire [3:0]       tx_restart;
    wire [7:0]       txf_freed;

    // Slot allocators
    wire [5*24-1:0]  adv_hdr_limit;
    wire [5*36-1:0]  adv_data_limit;
    wire [4:0]       adv_init_done;
    wire [4:0]       cr_valid;
    wire [9:0]       cr_class;
    wire [19:0]      cr_data;

    // Window and scheduler
    wire [5*W-1:0]   cand_valid;
    wire [5*W-1:0]   cand_rank;
    wire [25*W-1:0]  ent_out;
    wire [20*W-1:0]  ent_class;
    wire [20*W-1:0]  ent_dcred;
    wire [15*W-1:0]  ent_entries;
    wire [15*W-1:0]  ent_dbeats;
    wire [5*W-1:0]   ent_first;
    wire [35*W-1:0]  ent_slot;
    wire [5*W-1:0]   gnt_entry;
    wire [4:0]       gnt_valid;
    wire [34:0]      gnt_slot;
    wire [14:0]      gnt_dbeats;
    wire [4:0]       gnt_first;
    wire [4:0]       gnt_ur;
    wire [24:0]      xbar_sel;

    // Buffer outputs and crossbar outputs
    wire [4:0]       bo_valid;
    wire [4:0]       bo_sop;
    wire [4:0]       bo_eop;
    wire [5*128-1:0] bo_hdr;
    wire [5*256-1:0] bo_data;
    wire [4:0]       xo_valid;
    wire [4:0]       xo_sop;
    wire [4:0]       xo_eop;
    wire [5*128-1:0] xo_hdr;
    wire [5*256-1:0] xo_data;

    // Registers and counters
    wire             cfg_valid;
    wire             cfg_write;
    wire [9:0]       cfg_addr;
    wire [3:0]       cfg_be;
    wire [31:0]      cfg_wdata;
    wire [31:0]      cfg_rdata;
    wire [4:0]       drop_inc;
    wire [4:0]       ur_inc;
    wire [4:0]       end_drop;
    wire [4:0]       end_ur;
    wire [3:0]       link_en;
    wire [175:0]     mem_base;
    wire [175:0]     mem_limit;
    wire [31:0]      bus_secondary;
    wire [31:0]      bus_subordinate;

    // ========================================================================
    // Link ports
    // ========================================================================

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_link
            wire partner_ready;
            wire adv_sent;
            wire rx_write_run;
            wire fc_current;
            wire tx_write_run;
            wire rx_read_run;
            wire rx_ready_fall;

            link_rx u_link_rx (
                .clk           (core_clk_tree),
                .rst_n         (core_rst_sync_n),
                .link_clk      (link_clk_tree),
                .link_rst_n    (link_rst_sync_n),
                .scan_en       (scan_en),
                .port_valid    (port_rx_valid[k]),
                .port_sop      (port_rx_sop[k]),
                .port_eop      (port_rx_eop[k]),
                .port_data     (port_rx_data[128*k+127:128*k]),
                .port_fc_valid (port_rx_fc_valid[k]),
                .port_fc_class (port_rx_fc_class[2*k+1:2*k]),
                .port_fc_hdr   (port_rx_fc_hdr[8*k+7:8*k]),
                .port_fc_data  (port_rx_fc_data[12*k+11:12*k]),
                .port_ready    (port_rx_ready[k]),
                .rx_valid      (rx_valid[k]),
                .rx_sop        (rx_sop[k]),
                .rx_eop        (rx_eop[k]),
                .rx_two        (rx_two[k]),
                .rx_data       (rx_data[256*k+255:256*k]),
                .rx_restart    (rx_restart[k]),
                .fc_hdr_limit  (fc_hdr_limit[24*k+23:24*k]),
                .fc_data_limit (fc_data_limit[36*k+35:36*k]),
                .tx_ok         (tx_ok[k]),
                .tx_restart    (tx_restart[k]),
                .partner_ready (partner_ready),
                .adv_sent      (adv_sent),
                .rx_write_run  (rx_write_run),
                .fc_current    (fc_current),
                .rx_ready_fall (rx_ready_fall),
                .tx_write_run  (tx_write_run),
                .rx_read_run   (rx_read_run)
            );

            link_tx #(
                .TX_ENTRIES (TX_ENTRIES)
            ) u_link_tx (
                .clk            (core_clk_tree),
                .rst_n          (core_rst_sync_n),
                .link_clk       (link_clk_tree),
                .link_rst_n     (link_rst_sync_n),
                .scan_en        (scan_en),
                .xo_valid       (xo_valid[k]),
                .xo_sop         (xo_sop[k]),
                .xo_eop         (xo_eop[k]),
                .xo_hdr         (xo_hdr[128*k+127:128*k]),
                .xo_data        (xo_data[256*k+255:256*k]),
                .txf_freed      (txf_freed[2*k+1:2*k]),
                .adv_hdr_limit  (adv_hdr_limit[24*k+23:24*k]),
                .adv_data_limit (adv_data_limit[36*k+35:36*k]),
                .adv_init_done  (adv_init_done[k]),
                .port_valid     (port_tx_valid[k]),
                .port_sop       (port_tx_sop[k]),
                .port_eop       (port_tx_eop[k]),
                .port_data      (port_tx_data[128*k+127:128*k]),
                .port_fc_valid  (port_tx_fc_valid[k]),
                .port_fc_class  (port_tx_fc_class[2*k+1:2*k]),
                .port_fc_hdr    (port_tx_fc_hdr[8*k+7:8*k]),
                .port_fc_data   (port_tx_fc_data[12*k+11:12*k]),
                .port_ready     (port_tx_ready[k]),
                .partner_ready  (partner_ready),
                .adv_sent       (adv_sent),
                .rx_write_run   (rx_write_run),
                .rx_ready       (port_rx_ready[k]),
                .rx_ready_fall  (rx_ready_fall),
                .fc_current     (fc_current),
                .tx_write_run   (tx_write_run),
                .rx_read_run    (rx_read_run)
            );
        end
    endgenerate

    // ========================================================================
    // Inputs: parser, slots, queues, buffer, window
    // ========================================================================

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_input
            localparam LINK = (i < 4);

            wire         in_valid   = LINK ? rx_valid[i % 4]                   : 1'b0;
            wire         in_sop     = LINK ? rx_sop[i % 4]                     : 1'b0;
            wire         in_eop     = LINK ? rx_eop[i % 4]                     : 1'b0;
            wire         in_two     = LINK ? rx_two[i % 4]                     : 1'b0;
            wire [255:0] in_data    = LINK ? rx_data[256*(i%4)+255:256*(i%4)]  : 256'd0;
            wire         in_restart = LINK ? rx_restart[i % 4]                 : 1'b0;

            wire         part_cfg_valid;
            wire         part_cfg_write;
            wire [9:0]   part_cfg_addr;
            wire [3:0]   part_cfg_be;
            wire [31:0]  part_cfg_wdata;

            wire         alloc_valid;
            wire [1:0]   alloc_class;
            wire [8:0]   alloc_dcred;
            wire [6:0]   alloc_slot;
            wire         alloc_ok;
            wire         drop_free_valid;
            wire [6:0]   drop_free_slot;
            wire [1:0]   drop_free_class;
            wire         read_free_valid;
            wire [6:0]   read_free_slot;

            wire         wr_valid;
            wire         wr_macro;
            wire [7:0]   wr_line;
            wire [255:0] wr_data;
            wire         hw_valid;
            wire [6:0]   hw_slot;
            wire [127:0] hw_data;

            wire         enq_valid;
            wire [1:0]   enq_queue;
            wire [6:0]   enq_slot;
            wire [10:0]  enq_info;

            wire [3:0]   head_valid;
            wire [115:0] head_info;
            wire [3:0]   head_pop;

            tlp_parser #(
                .PORT (i)
            ) u_parser (
                .clk             (core_clk_tree),
                .rst_n           (core_rst_sync_n),
                .scan_en         (scan_en),
                .tile_id         (tile_id),
                .rx_valid        (in_valid),
                .rx_sop          (in_sop),
                .rx_eop          (in_eop),
                .rx_two          (in_two),
                .rx_data         (in_data),
                .rx_restart      (in_restart),
                .up_valid        (LINK ? 1'b0   : up_rx_valid),
                .up_sop          (LINK ? 1'b0   : up_rx_sop),
                .up_eop          (LINK ? 1'b0   : up_rx_eop),
                .up_hdr          (LINK ? 128'd0 : up_rx_hdr),
                .up_data         (LINK ? 256'd0 : up_rx_data),
                .link_en         (link_en),
                .mem_base        (mem_base),
                .mem_limit       (mem_limit),
                .bus_secondary   (bus_secondary),
                .bus_subordinate (bus_subordinate),
                .cfg_valid       (part_cfg_valid),
                .cfg_write       (part_cfg_write),
                .cfg_addr        (part_cfg_addr),
                .cfg_be          (part_cfg_be),
                .cfg_wdata       (part_cfg_wdata),
                .cfg_rdata       (cfg_rdata),
                .alloc_valid     (alloc_valid),
                .alloc_class     (alloc_class),
                .alloc_dcred     (alloc_dcred),
                .alloc_slot      (alloc_slot),
                .alloc_ok        (alloc_ok),
                .drop_free_valid (drop_free_valid),
                .drop_free_slot  (drop_free_slot),
                .drop_free_class (drop_free_class),
                .wr_valid        (wr_valid),
                .wr_macro        (wr_macro),
                .wr_line         (wr_line),
                .wr_data         (wr_data),
                .hw_valid        (hw_valid),
                .hw_slot         (hw_slot),
                .hw_data         (hw_data),
                .enq_valid       (enq_valid),
                .enq_queue       (enq_queue),
                .enq_slot        (enq_slot),
                .enq_info        (enq_info),
                .drop_event      (drop_inc[i]),
                .ur_event        (ur_inc[i])
            );

            slot_alloc #(
                .UPLINK (i == 4)
            ) u_slot_alloc (
                .clk             (core_clk_tree),
                .rst_n           (core_rst_sync_n),
                .restart         (in_restart),
                .alloc_valid     (alloc_valid),
                .alloc_class     (alloc_class),
                .alloc_dcred     (alloc_dcred),
                .alloc_slot      (alloc_slot),
                .alloc_ok        (alloc_ok),
                .drop_free_valid (drop_free_valid),
                .drop_free_slot  (drop_free_slot),
                .drop_free_class (drop_free_class),
                .read_free_valid (read_free_valid),
                .read_free_slot  (read_free_slot),
                .adv_hdr_limit   (adv_hdr_limit[24*i+23:24*i]),
                .adv_data_limit  (adv_data_limit[36*i+35:36*i]),
                .cr_valid        (cr_valid[i]),
                .cr_class        (cr_class[2*i+1:2*i]),
                .cr_data         (cr_data[4*i+3:4*i]),
                .adv_init_done   (adv_init_done[i])
            );

            class_queue u_class_queue (
                .clk        (core_clk_tree),
                .rst_n      (core_rst_sync_n),
                .scan_en    (scan_en),
                .enq_valid  (enq_valid),
                .enq_queue  (enq_queue),
                .enq_slot   (enq_slot),
                .enq_info   (enq_info),
                .head_valid (head_valid),
                .head_info  (head_info),
                .head_pop   (head_pop)
            );

            buf_ctrl u_buf_ctrl (
                .clk        (core_clk_tree),
                .rst_n      (core_rst_sync_n),
                .scan_en    (scan_en),
                .tile_id    (tile_id),
                .wr_valid   (wr_valid),
                .wr_macro   (wr_macro),
                .wr_line    (wr_line),
                .wr_data    (wr_data),
                .hw_valid   (hw_valid),
                .hw_slot    (hw_slot),
                .hw_data    (hw_data),
                .gnt_valid  (gnt_valid[i]),
                .gnt_slot   (gnt_slot[7*i+6:7*i]),
                .gnt_dbeats (gnt_dbeats[3*i+2:3*i]),
                .gnt_first  (gnt_first[i]),
                .gnt_ur     (gnt_ur[i]),
                .bo_valid   (bo_valid[i]),
                .bo_sop     (bo_sop[i]),
                .bo_eop     (bo_eop[i]),
                .bo_hdr     (bo_hdr[128*i+127:128*i]),
                .bo_data    (bo_data[256*i+255:256*i]),
                .free_valid (read_free_valid),
                .free_slot  (read_free_slot)
            );

            order_window #(
                .W     (W),
                .INPUT (i)
            ) u_window (
                .clk         (core_clk_tree),
                .rst_n       (core_rst_sync_n),
                .scan_en     (scan_en),
                .head_valid  (head_valid),
                .head_info   (head_info),
                .head_pop    (head_pop),
                .gnt_entry   (gnt_entry[W*i+W-1:W*i]),
                .cand_valid  (cand_valid[W*i+W-1:W*i]),
                .cand_rank   (cand_rank[W*i+W-1:W*i]),
                .ent_out     (ent_out[5*W*i+5*W-1:5*W*i]),
                .ent_class   (ent_class[4*W*i+4*W-1:4*W*i]),
                .ent_dcred   (ent_dcred[4*W*i+4*W-1:4*W*i]),
                .ent_entries (ent_entries[3*W*i+3*W-1:3*W*i]),
                .ent_dbeats  (ent_dbeats[3*W*i+3*W-1:3*W*i]),
                .ent_first   (ent_first[W*i+W-1:W*i]),
                .ent_slot    (ent_slot[7*W*i+7*W-1:7*W*i])
            );

            // Only the uplink parser reaches the registers
            if (i == 4) begin : g_cfg
                assign cfg_valid = part_cfg_valid;
                assign cfg_write = part_cfg_write;
                assign cfg_addr  = part_cfg_addr;
                assign cfg_be    = part_cfg_be;
                assign cfg_wdata = part_cfg_wdata;
            end
        end
    endgenerate

    // ========================================================================
    // Scheduler, crossbar, uplink egress, registers
    // ========================================================================

    sched #(
        .W          (W),
        .TX_ENTRIES (TX_ENTRIES)
    ) u_sched (
        .clk            (core_clk_tree),
        .rst_n          (core_rst_sync_n),
        .cand_valid     (cand_valid),
        .cand_rank      (cand_rank),
        .ent_out        (ent_out),
        .ent_class      (ent_class),
        .ent_dcred      (ent_dcred),
        .ent_entries    (ent_entries),
        .ent_dbeats     (ent_dbeats),
        .ent_first      (ent_first),
        .ent_slot       (ent_slot),
        .gnt_entry      (gnt_entry),
        .fc_hdr_limit   (fc_hdr_limit),
        .fc_data_limit  (fc_data_limit),
        .tx_ok          (tx_ok),
        .tx_restart     (tx_restart),
        .txf_freed      (txf_freed),
        .link_en        (link_en),
        .up_rx_cr_valid (up_rx_cr_valid),
        .up_rx_cr_class (up_rx_cr_class),
        .up_rx_cr_data  (up_rx_cr_data),
        .up_ready       (up_rx_ready),
        .gnt_valid      (gnt_valid),
        .gnt_slot       (gnt_slot),
        .gnt_dbeats     (gnt_dbeats),
        .gnt_first      (gnt_first),
        .gnt_ur         (gnt_ur),
        .xbar_sel       (xbar_sel),
        .end_drop       (end_drop),
        .end_ur         (end_ur)
    );

    xbar u_xbar (
        .clk      (core_clk_tree),
        .rst_n    (core_rst_sync_n),
        .scan_en  (scan_en),
        .xbar_sel (xbar_sel),
        .bo_valid (bo_valid),
        .bo_sop   (bo_sop),
        .bo_eop   (bo_eop),
        .bo_hdr   (bo_hdr),
        .bo_data  (bo_data),
        .xo_valid (xo_valid),
        .xo_sop   (xo_sop),
        .xo_eop   (xo_eop),
        .xo_hdr   (xo_hdr),
        .xo_data  (xo_data)
    );

    up_egress u_up_egress (
        .clk            (core_clk_tree),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .xo_valid       (xo_valid[4]),
        .xo_sop         (xo_sop[4]),
        .xo_eop         (xo_eop[4]),
        .xo_hdr         (xo_hdr[639:512]),
        .xo_data        (xo_data[1279:1024]),
        .cr_valid       (cr_valid[4]),
        .cr_class       (cr_class[9:8]),
        .cr_data        (cr_data[19:16]),
        .adv_init_done  (adv_init_done[4]),
        .up_tx_valid    (up_tx_valid),
        .up_tx_sop      (up_tx_sop),
        .up_tx_eop      (up_tx_eop),
        .up_tx_hdr      (up_tx_hdr),
        .up_tx_data     (up_tx_data),
        .up_tx_cr_valid (up_tx_cr_valid),
        .up_tx_cr_class (up_tx_cr_class),
        .up_tx_cr_data  (up_tx_cr_data),
        .up_rx_ready    (up_rx_ready)
    );

    tile_regs #(
        .WINDOW_DEPTH (W)
    ) u_tile_regs (
        .clk             (core_clk_tree),
        .rst_n           (core_rst_sync_n),
        .tile_id         (tile_id),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_be          (cfg_be),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .drop_inc        (drop_inc),
        .ur_inc          (ur_inc),
        .end_drop_inc    (end_drop),
        .end_ur_inc      (end_ur),
        .link_en         (link_en),
        .mem_base        (mem_base),
        .mem_limit       (mem_limit),
        .bus_secondary   (bus_secondary),
        .bus_subordinate (bus_subordinate)
    );

endmodule
