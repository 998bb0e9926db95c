// ----------------------------------------------------------------------------
// link_tb.sv    Unit testbench of link_rx and link_tx
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module link_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    localparam int CORE_HALF  = 625;
    localparam int LINK_HALF  = 500;
    localparam int MIN_RESET  = 10000;
    localparam int RING       = 4096;
    localparam int BEAT_RING  = 64;
    localparam int P_HCAP     = 12;
    localparam int P_DCAP     = 48;
    localparam int TX_ENTRIES = 17;

    string test_name;
    int    seed;
    int    core_phase;
    int    link_phase;
    int    events;
    int    reset_ps;
    bit    random_start;
    bit    lengths_mode;
    bit    stress_mode;
    bit    quiet_mode;
    bit    slow_mode;
    bit    light_load;
    bit    errors_seen;

    // Random numbers, xorshift
    int unsigned rng_state;

    function automatic int unsigned rnd();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic int rnd_range(int low, int high);
        return low + int'(rnd() % unsigned'(high - low + 1));
    endfunction

    // Stops at once: a scoreboard loop must not run on past the failure
    task automatic fail(string text);
        $display("ERROR %0t ps: %s", $time, text);
        errors_seen = 1'b1;
        $display("BENCH FAIL");
        $fatal(1, "link_tb: %s", text);
    endtask

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic core_clk   = 1'b0;
    logic link_clk   = 1'b0;
    logic core_pin_n = 1'b1;
    logic link_pin_n = 1'b1;
    logic clocks_go  = 1'b0;

    wire core_rst_n;
    wire link_rst_n;

    always begin
        wait (clocks_go);
        #(core_phase);
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    always begin
        wait (clocks_go);
        #(link_phase);
        forever #(LINK_HALF) link_clk = ~link_clk;
    end

    rst_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (core_pin_n),
        .rst_out_n (core_rst_n)
    );

    rst_sync u_link_rst_sync (
        .clk       (link_clk),
        .rst_in_n  (link_pin_n),
        .rst_out_n (link_rst_n)
    );

    // ========================================================================
    // Units under test
    // ========================================================================

    // Partner to tile
    logic         p_valid        = 1'b0;
    logic         p_sop          = 1'b0;
    logic         p_eop          = 1'b0;
    logic [127:0] p_data         = '0;
    logic         p_fc_valid     = 1'b0;
    logic [1:0]   p_fc_class     = 2'd0;
    logic [7:0]   p_fc_hdr       = 8'd0;
    logic [11:0]  p_fc_data      = 12'd0;
    logic         p_ready        = 1'b0;

    // Crossbar output and advertised limits
    logic         xo_valid       = 1'b0;
    logic         xo_sop         = 1'b0;
    logic         xo_eop         = 1'b0;
    logic [127:0] xo_hdr         = '0;
    logic [255:0] xo_data        = '0;
    logic [23:0]  adv_hdr_limit  = '0;
    logic [35:0]  adv_data_limit = '0;
    logic         adv_init_done  = 1'b0;

    wire          port_ready;
    wire          rx_valid;
    wire          rx_sop;
    wire          rx_eop;
    wire          rx_two;
    wire [255:0]  rx_data;
    wire          rx_restart;
    wire [23:0]   fc_hdr_limit;
    wire [35:0]   fc_data_limit;
    wire          tx_ok;
    wire          tx_restart;
    wire [1:0]    txf_freed;
    wire          t_valid;
    wire          t_sop;
    wire          t_eop;
    wire [127:0]  t_data;
    wire          t_fc_valid;
    wire [1:0]    t_fc_class;
    wire [7:0]    t_fc_hdr;
    wire [11:0]   t_fc_data;

    wire          partner_ready;
    wire          adv_sent;
    wire          rx_write_run;
    wire          rx_ready_fall;
    wire          fc_current;
    wire          tx_write_run;
    wire          rx_read_run;

    link_rx u_rx (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .link_clk      (link_clk),
        .link_rst_n    (link_rst_n),
        .scan_en       (1'b0),
        .port_valid    (p_valid),
        .port_sop      (p_sop),
        .port_eop      (p_eop),
        .port_data     (p_data),
        .port_fc_valid (p_fc_valid),
        .port_fc_class (p_fc_class),
        .port_fc_hdr   (p_fc_hdr),
        .port_fc_data  (p_fc_data),
        .port_ready    (port_ready),
        .rx_valid      (rx_valid),
        .rx_sop        (rx_sop),
        .rx_eop        (rx_eop),
        .rx_two        (rx_two),
        .rx_data       (rx_data),
        .rx_restart    (rx_restart),
        .fc_hdr_limit  (fc_hdr_limit),
        .fc_data_limit (fc_data_limit),
        .tx_ok         (tx_ok),
        .tx_restart    (tx_restart),
        .partner_ready (partner_ready),
        .adv_sent      (adv_sent),
        .rx_write_run  (rx_write_run),
        .rx_ready_fall (rx_ready_fall),
        .fc_current    (fc_current),
        .tx_write_run  (tx_write_run),
        .rx_read_run   (rx_read_run)
    );

    link_tx #(
        .TX_ENTRIES (TX_ENTRIES)
    ) u_tx (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .link_clk       (link_clk),
        .link_rst_n     (link_rst_n),
        .scan_en        (1'b0),
        .xo_valid       (xo_valid),
        .xo_sop         (xo_sop),
        .xo_eop         (xo_eop),
        .xo_hdr         (xo_hdr),
        .xo_data        (xo_data),
        .txf_freed      (txf_freed),
        .adv_hdr_limit  (adv_hdr_limit),
        .adv_data_limit (adv_data_limit),
        .adv_init_done  (adv_init_done),
        .port_valid     (t_valid),
        .port_sop       (t_sop),
        .port_eop       (t_eop),
        .port_data      (t_data),
        .port_fc_valid  (t_fc_valid),
        .port_fc_class  (t_fc_class),
        .port_fc_hdr    (t_fc_hdr),
        .port_fc_data   (t_fc_data),
        .port_ready     (p_ready),
        .partner_ready  (partner_ready),
        .adv_sent       (adv_sent),
        .rx_write_run   (rx_write_run),
        .rx_ready       (port_ready),
        .rx_ready_fall  (rx_ready_fall),
        .fc_current     (fc_current),
        .tx_write_run   (tx_write_run),
        .rx_read_run    (rx_read_run)
    );

    // ========================================================================
    // TLPs
    // ========================================================================

    // Class from the header: CPL by type, Msg posted, IOWr non-posted, and
    // type 0 posted with data (MWr) or non-posted without (MRd).
    function automatic int tlp_class(logic [31:0] dw0);
        case (dw0[28:24])
            5'b01010: return 2;
            5'b10000: return 0;
            5'b00010: return 1;
            default:  return dw0[30] ? 0 : 1;
        endcase
    endfunction

    function automatic int tlp_payload(logic [31:0] dw0);
        return dw0[30] ? int'(dw0[5:0]) : 0;
    endfunction

    function automatic int tlp_head(logic [31:0] dw0);
        return dw0[29] ? 4 : 3;
    endfunction

    function automatic logic [31:0] make_dw0(int cls, bit four, int len);
        logic [31:0] dw0;
        logic        with_data;
        logic [4:0]  kind;
        with_data = (len > 0);
        if (cls == 2) begin
            kind = 5'b01010;
        end else if (cls == 0) begin
            kind = with_data ? 5'b00000 : 5'b10000;
        end else begin
            kind = with_data ? 5'b00010 : 5'b00000;
        end
        dw0        = rnd();
        dw0[31:29] = {1'b0, with_data, four};
        dw0[28:24] = kind;
        dw0[9:0]   = with_data ? 10'(len) : 10'(rnd_range(1, 32));
        return dw0;
    endfunction

    function automatic int data_credits(int len);
        return (len + 3) / 4;
    endfunction

    // Partner to tile, sent as halves on the link
    logic [31:0] rxq_dw   [RING][40];
    int          rxq_ndw  [RING];
    int          rxq_fall [RING];
    bit          rxq_whole [RING];
    longint      rxq_start [RING];
    longint      rxq_end [RING];
    int          rxq_head;
    int          rxq_tail;

    // Reset pin falls, for the TLPs that a reset may take
    longint      core_fall_at [$];
    longint      link_fall_at [$];

    function automatic bit fall_within(longint times [$], longint first, longint last);
        foreach (times[k]) begin
            if ((times[k] >= first) && (times[k] <= last)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // A TLP whose every half was on the pins in a cycle with the tile's ready
    // high is taken whole. Only a core reset, or a link reset up to the edge
    // that samples its last half, may lose it. The tile's ready stays high for
    // a few link cycles into a core reset, and the TLP reaches the parser
    // some cycles after its end, hence the margins.
    function automatic bit may_lose(int index);
        if (!rxq_whole[index] || (rxq_end[index] == 0)) begin
            return 1'b1;
        end
        return fall_within(core_fall_at, rxq_start[index] - 10000, rxq_end[index] + 30000) ||
               fall_within(link_fall_at, rxq_start[index], rxq_end[index]);
    endfunction

    // Tile to partner, granted by the scheduler model
    logic [31:0] txq_dw    [RING][40];
    int          txq_ndw   [RING];
    int          txq_epoch [RING];
    int          txq_session [RING];
    int          txq_head;
    int          txq_tail;

    // ========================================================================
    // Shared counters
    // ========================================================================

    int tile_falls;
    int tx_epoch;
    int tx_session;
    longint tx_wait_from;
    longint max_tx_wait;
    int tile_link_resets;
    int rx_delivered;
    int tx_delivered;
    int rx_lost;
    int tx_lost;
    int rx_entries;
    int t_halves;
    int max_rx_occupancy;
    int max_rx_view;
    int max_tx_occupancy;
    int lengths_rx_next;
    int lengths_tx_next;

    // ========================================================================
    // Link partner
    // ========================================================================

    // Partner receive side: advertised limits counted from its last restart
    int  p_adv_h  [3];
    int  p_adv_d  [3];
    int  p_sent_h [3];
    int  p_sent_d [3];
    int  p_rcv_h  [3];
    int  p_rcv_d  [3];
    int  p_free_h [3];
    int  p_free_d [3];
    int  p_fc_turn;
    bit  p_in_reset     = 1'b1;
    int  p_reset_left   = 20;
    int  p_restart_left = 10;
    bit  p_advertising;
    bit  p_reset_request;
    int  p_reset_length;
    bit  p_pulse;
    int  p_ready_history;
    int  p_soft_left = -1;
    int  p_low_count;
    int  p_fc_quiet;
    int  p_stall;
    bit  t_fc_seen [3];
    bit  link_reset_seen;
    int  s_stall;

    // Frees pending, by release cycle
    int  p_pend_at [$];
    int  p_pend_c  [$];
    int  p_pend_h  [$];
    int  p_pend_d  [$];

    // TLP from the tile being received
    bit          p_rx_open;
    bit          p_rx_keep;
    int          p_rx_resets;
    logic [31:0] p_rx_dw [48];
    int          p_rx_halves;

    // Partner transmit side: the tile's limits as seen at the port
    bit  tile_ready_now;
    bit  tile_ready_last;
    int  t_lim_h  [3];
    int  t_lim_d  [3];
    int  t_cons_h [3];
    int  t_cons_d [3];
    bit  p_tx_busy;
    bit  p_half_out;
    int  p_half_tlp;
    bit  p_half_last;
    int  p_tx_index;
    int  p_tx_half;
    int  p_tx_halves;
    int  p_since_sop;
    int  t_since_sop = 9;
    bit  p_tx_planned;
    int  p_tx_class;
    bit  p_tx_four;
    int  p_tx_len;
    bit  poke_link;
    bit  link_rst_last;
    longint lcyc;

    // Receive-side view of the read pointer, for the write-side occupancy
    logic [3:0] rd_view_meta = 4'd0;
    logic [3:0] rd_view_sync = 4'd0;

    function automatic int gray4_to_bin(logic [3:0] gray);
        logic [3:0] bin;
        bin[3] = gray[3];
        bin[2] = bin[3] ^ gray[2];
        bin[1] = bin[2] ^ gray[1];
        bin[0] = bin[1] ^ gray[0];
        return int'(bin);
    endfunction

    function automatic bit credit_ok(int limit_h, int cons_h, int limit_d, int cons_d, int need_d);
        int room_h;
        int room_d;
        room_h = (limit_h - (cons_h + 1)) & 255;
        room_d = (limit_d - (cons_d + need_d)) & 4095;
        return (room_h <= 128) && (room_d <= 2048);
    endfunction

    // The partner's granted limits restart from zero; a hard reset also
    // restarts its transmit side and holds its ready low
    task automatic partner_restart(bit hard);
        for (int c = 0; c < 3; c++) begin
            p_adv_h[c]  = 0;
            p_adv_d[c]  = 0;
            p_sent_h[c] = 0;
            p_sent_d[c] = 0;
            p_rcv_h[c]  = 0;
            p_rcv_d[c]  = 0;
            p_free_h[c] = 0;
            p_free_d[c] = 0;
        end
        p_pend_at.delete();
        p_pend_c.delete();
        p_pend_h.delete();
        p_pend_d.delete();
        p_rx_keep     = 1'b0;
        p_advertising = !hard;
        p_soft_left   = -1;
        p_fc_quiet    = quiet_mode ? ((rnd() % 4 == 0) ? rnd_range(100, 500) : rnd_range(0, 80)) : 0;
        if (hard) begin
            for (int c = 0; c < 3; c++) begin
                t_lim_h[c]   = 0;
                t_lim_d[c]   = 0;
                t_cons_h[c]  = 0;
                t_cons_d[c]  = 0;
                t_fc_seen[c] = 1'b0;
            end
            p_in_reset     = 1'b1;
            p_reset_left   = p_reset_length;
            p_restart_left = ((p_reset_length == 0) || p_pulse || (rnd() % 4 == 0)) ? 0 : rnd_range(1, 40);
            p_tx_busy      = 1'b0;
        end
    endtask

    always @(posedge link_clk) begin
        bit          ready_next;
        bit          tx_go;
        logic [31:0] dw0;
        int          cls;
        int          need;
        int          index;
        int          view;

        lcyc = lcyc + 1;

        // Partner reset requested by the sequencer
        if (p_reset_request) begin
            p_reset_request = 1'b0;
            partner_restart(1'b1);
        end

        // Tile ready edges; updates in the cycle of a fall are new
        tile_ready_last = tile_ready_now;
        tile_ready_now  = port_ready;

        // The half driven at the last edge counts when the tile's ready was
        // high in its cycle
        if (p_half_out) begin
            if (!tile_ready_now) begin
                rxq_whole[p_half_tlp] = 1'b0;
            end
            if (p_half_last) begin
                rxq_end[p_half_tlp] = $time;
            end
        end
        p_half_out = 1'b0;

        // On sampling the tile's ready low, the partner restarts its consumed
        // counts and drops the tile's limits at once, drops the TLP it is
        // receiving, and restarts its own limits within two cycles.
        if (tile_ready_last && !tile_ready_now) begin
            tile_falls = tile_falls + 1;
            for (int c = 0; c < 3; c++) begin
                t_lim_h[c]   = 0;
                t_lim_d[c]   = 0;
                t_cons_h[c]  = 0;
                t_cons_d[c]  = 0;
                t_fc_seen[c] = 1'b0;
            end
            p_rx_keep = 1'b0;
            if (!p_in_reset) begin
                p_soft_left = slow_mode ? rnd_range(0, 2) : 0;
            end
        end
        if (p_soft_left == 0) begin
            partner_restart(1'b0);
        end else if (p_soft_left > 0) begin
            p_soft_left = p_soft_left - 1;
        end
        if (!tile_ready_last && tile_ready_now) begin
            tx_wait_from = $time;
            if (link_reset_seen && !(t_fc_seen[0] && t_fc_seen[1] && t_fc_seen[2])) begin
                fail("partner: tile ready rose before every class was advertised");
            end
            if (link_reset_seen && !p_ready) begin
                fail("partner: tile ready rose while the partner was not ready");
            end
        end

        // Updates from the tile, ignored while the partner is not ready. With
        // the tile's ready low, an update can only carry a new session's
        // initial limits.
        if (t_fc_valid && (t_fc_class != 2'd3) && p_ready && !p_in_reset) begin
            if (link_reset_seen && !tile_ready_now && ((t_fc_hdr > 8'd32) || (t_fc_data > 12'd256))) begin
                fail("partner: update of an ended session while the tile's ready is low");
            end
            t_lim_h[t_fc_class]   = int'(t_fc_hdr);
            t_lim_d[t_fc_class]   = int'(t_fc_data);
            t_fc_seen[t_fc_class] = 1'b1;
        end
        if (!p_ready || p_in_reset) begin
            for (int c = 0; c < 3; c++) begin
                t_fc_seen[c] = 1'b0;
            end
        end

        // The tile's ready is low while the partner's is
        p_low_count = p_ready ? 0 : p_low_count + 1;
        if (link_reset_seen && (p_low_count >= 3) && tile_ready_now) begin
            fail("partner: tile ready high while the partner is not ready");
        end

        // Halves from the tile, taken at an edge that ends a cycle in which
        // the partner's ready is high. After a low of one cycle the rest of
        // a TLP would arrive as a fragment. A link reset ends the TLP that the
        // tile was sending, also one whose reset falls at this edge.
        t_since_sop = t_since_sop + 1;
        if (!p_ready_history[0] || !link_rst_n) begin
            p_rx_open = 1'b0;
        end else if (t_valid) begin
            t_halves = t_halves + 1;
            if (t_sop) begin
                if (t_since_sop < 2) begin
                    fail("partner: two TLPs from the tile started in consecutive cycles");
                end
                t_since_sop = 0;
                if (p_rx_open && (p_rx_resets == tile_link_resets)) begin
                    fail("partner: new TLP from the tile before the last one ended");
                end
                if (!p_ready_history[2]) begin
                    fail("partner: tile started a TLP while the partner was not ready");
                end
                p_rx_open   = 1'b1;
                // The tile sees the partner's ready three cycles late
                p_rx_keep   = p_ready && !p_in_reset && (p_ready_history[2:0] == 3'b111);
                p_rx_resets = tile_link_resets;
                p_rx_halves = 0;
                dw0         = t_data[31:0];
                if (p_rx_keep && !p_in_reset) begin
                    cls         = tlp_class(dw0);
                    need        = data_credits(tlp_payload(dw0));
                    p_rcv_h[cls] = p_rcv_h[cls] + 1;
                    p_rcv_d[cls] = p_rcv_d[cls] + need;
                    if ((p_rcv_h[cls] > p_sent_h[cls]) || (p_rcv_d[cls] > p_sent_d[cls])) begin
                        fail($sformatf("partner: tile exceeded the credit limit of class %0d", cls));
                    end
                    p_pend_at.push_back(int'(lcyc) + rnd_range(2, 60));
                    p_pend_c.push_back(cls);
                    p_pend_h.push_back(1);
                    p_pend_d.push_back(need);
                end
            end else if (!p_rx_open) begin
                fail("partner: half from the tile outside a TLP");
            end
            if (p_rx_halves < 12) begin
                for (int j = 0; j < 4; j++) begin
                    p_rx_dw[4*p_rx_halves + j] = t_data[32*j +: 32];
                end
            end
            p_rx_halves = p_rx_halves + 1;
            if (t_eop) begin
                p_rx_open = 1'b0;
                if (!(p_rx_keep && p_ready && !p_in_reset) && (txq_head != txq_tail)) begin
                    // Dropped by the partner: retire it if it is the next one
                    bit same;
                    index = txq_head % RING;
                    same  = (p_rx_halves == (txq_ndw[index] + 3) / 4);
                    for (int j = 0; j < 4 * p_rx_halves && same; j++) begin
                        same = (j < txq_ndw[index]) ? (p_rx_dw[j] === txq_dw[index][j]) : (p_rx_dw[j] === 32'd0);
                    end
                    if (same) begin
                        txq_head = txq_head + 1;
                        tx_lost  = tx_lost + 1;
                    end
                end
                if (p_rx_keep && p_ready && !p_in_reset) begin
                    tx_delivered = tx_delivered + 1;
                    forever begin
                        bit same;
                        if (txq_head == txq_tail) begin
                            fail("partner: TLP from the tile that was never granted");
                        end
                        index = txq_head % RING;
                        same  = (p_rx_halves == (txq_ndw[index] + 3) / 4);
                        for (int j = 0; j < 4 * p_rx_halves && same; j++) begin
                            if (j < txq_ndw[index]) begin
                                same = (p_rx_dw[j] === txq_dw[index][j]);
                            end else begin
                                same = (p_rx_dw[j] === 32'd0);
                            end
                        end
                        if (same) begin
                            // A TLP left over from an earlier session must have been flushed
                            if (txq_session[index] != tx_session) begin
                                fail($sformatf("partner: TLP %0d from an earlier transmit session", txq_head));
                            end
                            txq_head = txq_head + 1;
                            break;
                        end
                        if (txq_epoch[index] >= tx_epoch) begin
                            fail($sformatf("partner: TLP %0d from the tile differs or is out of order", txq_head));
                        end
                        txq_head = txq_head + 1;
                        tx_lost  = tx_lost + 1;
                    end
                end
            end
        end

        // Frees of received TLPs, with stalls so that the limits bind
        if (p_stall > 0) begin
            p_stall = p_stall - 1;
        end else if (rnd() % 400 == 0) begin
            p_stall = rnd_range(50, 300);
        end
        while ((p_stall == 0) && p_pend_at.size() > 0 && p_pend_at[0] <= int'(lcyc)) begin
            cls = p_pend_c.pop_front();
            p_free_h[cls] = p_free_h[cls] + p_pend_h.pop_front();
            p_free_d[cls] = p_free_d[cls] + p_pend_d.pop_front();
            void'(p_pend_at.pop_front());
        end

        // Reset of the partner, then its ready rises without waiting
        ready_next = p_ready;
        if (p_in_reset) begin
            ready_next = 1'b0;
            if (p_reset_left > 0) begin
                p_reset_left = p_reset_left - 1;
            end else begin
                p_in_reset    = 1'b0;
                p_advertising = 1'b1;
            end
        end else if (!p_ready) begin
            if (p_restart_left > 0) begin
                p_restart_left = p_restart_left - 1;
            end else begin
                ready_next = 1'b1;
            end
        end
        if (p_advertising) begin
            for (int c = 0; c < 3; c++) begin
                p_adv_h[c] = p_free_h[c] + P_HCAP;
                p_adv_d[c] = p_free_d[c] + P_DCAP;
            end
        end
        p_ready         <= ready_next;
        p_ready_history = {p_ready_history[6:0], ready_next};

        // A TLP the partner was receiving when its ready fell is dropped
        if (!ready_next) begin
            p_rx_keep = 1'b0;
        end

        // Credit update on every cycle, classes in turn
        if (p_fc_quiet > 0) begin
            p_fc_quiet = p_fc_quiet - 1;
        end
        if (!p_in_reset && (p_fc_quiet == 0)) begin
            p_fc_valid <= 1'b1;
            p_fc_class <= 2'(p_fc_turn);
            p_fc_hdr   <= 8'(p_adv_h[p_fc_turn]);
            p_fc_data  <= 12'(p_adv_d[p_fc_turn]);
            p_sent_h[p_fc_turn] = p_adv_h[p_fc_turn];
            p_sent_d[p_fc_turn] = p_adv_d[p_fc_turn];
            p_fc_turn = (p_fc_turn + 1) % 3;
        end else begin
            p_fc_valid <= 1'b0;
        end

        // Halves to the tile
        p_since_sop = p_since_sop + 1;
        tx_go       = 1'b0;
        if (p_in_reset) begin
            if (p_tx_busy) begin
                rxq_whole[p_tx_index] = 1'b0;
            end
            p_tx_busy = 1'b0;
        end
        if (!p_tx_busy && !p_tx_planned) begin
            p_tx_planned = 1'b1;
            if (lengths_mode) begin
                p_tx_len   = lengths_rx_next % 33;
                p_tx_four  = (lengths_rx_next / 33) % 2;
                p_tx_class = (lengths_rx_next / 66) % 3;
                lengths_rx_next = lengths_rx_next + 1;
            end else if (stress_mode) begin
                // One, three or five halves, the densest entry writes
                p_tx_class = rnd_range(0, 2);
                p_tx_four  = 1'b0;
                case (rnd() % 3)
                    0:       p_tx_len = 1;
                    1:       p_tx_len = 9;
                    default: p_tx_len = 17;
                endcase
            end else begin
                p_tx_class = rnd_range(0, 2);
                p_tx_four  = rnd() % 2;
                p_tx_len   = (rnd() % 4 == 0) ? 0 : rnd_range(1, 32);
            end
        end
        if (!p_tx_busy && tile_ready_now && p_ready && !p_in_reset && (p_since_sop >= 2) &&
            (lengths_mode || stress_mode || (rnd() % 8 != 0))) begin
            need = data_credits(p_tx_len);
            if (credit_ok(t_lim_h[p_tx_class], t_cons_h[p_tx_class], t_lim_d[p_tx_class],
                          t_cons_d[p_tx_class], need)) begin
                t_cons_h[p_tx_class] = (t_cons_h[p_tx_class] + 1) & 255;
                t_cons_d[p_tx_class] = (t_cons_d[p_tx_class] + need) & 4095;
                index = rxq_tail % RING;
                rxq_dw[index][0] = make_dw0(p_tx_class, p_tx_four, p_tx_len);
                rxq_ndw[index]   = (p_tx_four ? 4 : 3) + p_tx_len;
                for (int j = 1; j < 40; j++) begin
                    rxq_dw[index][j] = (j < rxq_ndw[index]) ? rnd() : 32'd0;
                end
                rxq_fall[index]  = tile_falls;
                rxq_whole[index] = 1'b1;
                rxq_start[index] = $time;
                rxq_end[index]   = 0;
                rxq_tail         = rxq_tail + 1;
                p_tx_index       = index;
                p_tx_half        = 0;
                p_tx_halves      = (rxq_ndw[index] + 3) / 4;
                p_tx_busy        = 1'b1;
                p_tx_planned     = 1'b0;
                p_since_sop      = 0;
            end
        end
        if (p_tx_busy) begin
            tx_go = 1'b1;
            p_half_out  = 1'b1;
            p_half_tlp  = p_tx_index;
            p_half_last = (p_tx_half == p_tx_halves - 1);
            p_valid <= 1'b1;
            p_sop   <= (p_tx_half == 0);
            p_eop   <= (p_tx_half == p_tx_halves - 1);
            for (int j = 0; j < 4; j++) begin
                p_data[32*j +: 32] <= rxq_dw[p_tx_index][4*p_tx_half + j];
            end
            p_tx_half = p_tx_half + 1;
            if (p_tx_half == p_tx_halves) begin
                p_tx_busy = 1'b0;
            end
        end

        // A beat in the first cycle after a link reset, which must be ignored
        if (!tx_go && poke_link && link_rst_n && !link_rst_last) begin
            poke_link = 1'b0;
            tx_go     = 1'b1;
            p_valid <= 1'b1;
            p_sop   <= 1'b1;
            p_eop   <= 1'b1;
            p_data  <= {rnd(), rnd(), rnd(), rnd()};
        end
        // Noise only in cycles with the tile's ready low, since the tile takes
        // a half by the ready of its own cycle. That ready is the one the tile
        // registers at this edge.
        if (!tx_go && !tile_ready_now && !u_rx.ready_next && slow_mode && (rnd() % 16 == 0)) begin
            tx_go = 1'b1;
            p_valid <= 1'b1;
            p_sop   <= rnd() % 2;
            p_eop   <= rnd() % 2;
            p_data  <= {rnd(), rnd(), rnd(), rnd()};
        end
        if (!tx_go) begin
            p_valid <= 1'b0;
            p_sop   <= 1'b0;
            p_eop   <= 1'b0;
        end
        link_rst_last = link_rst_n;
        if (!link_rst_n) begin
            link_reset_seen = 1'b1;
        end

        // Occupancy of the receive FIFO at each write
        rd_view_meta <= u_rx.rd_gray;
        rd_view_sync <= rd_view_meta;
        if (u_rx.lo_write || u_rx.hi_write) begin
            if (u_rx.rx_read_run && core_rst_n) begin
                view = int'(4'(u_rx.wr_bin - u_rx.rd_bin));
                if (view > max_rx_occupancy) begin
                    max_rx_occupancy = view;
                end
            end
            view = int'(4'(u_rx.wr_bin - 4'(gray4_to_bin(rd_view_sync))));
            if (u_rx.rx_read_run && core_rst_n && (view > max_rx_view)) begin
                max_rx_view = view;
            end
        end
    end

    // ========================================================================
    // Core side: parser and slot model
    // ========================================================================

    // Slots and credits of the input, as the slot allocator keeps them
    int  s_hl [3];
    int  s_dl [3];
    int  s_a  [3];
    int  s_b  [3];
    bit  s_reached [3];
    int  s_occupied;
    int  s_turn;
    int  s_release_at [$];
    bit  s_init_done;

    // TLP being received from link_rx
    bit          r_open;
    logic [31:0] r_dw [48];
    int          r_halves;
    longint      ccyc;
    bit          poke_core;
    bit          core_rst_last;

    always @(posedge core_clk) begin
        int   cls;
        int   need;
        int   index;
        int   promised;
        int   pick;
        logic [31:0] dw0;

        ccyc = ccyc + 1;

        if (!core_rst_n) begin
            for (int c = 0; c < 3; c++) begin
                s_hl[c]      = 0;
                s_dl[c]      = 0;
                s_a[c]       = 0;
                s_b[c]       = 0;
                s_reached[c] = 1'b0;
            end
            s_occupied = 0;
            s_release_at.delete();
            r_open = 1'b0;
        end else begin
            if (rx_restart) begin
                for (int c = 0; c < 3; c++) begin
                    s_hl[c]      = 0;
                    s_dl[c]      = 0;
                    s_a[c]       = 0;
                    s_b[c]       = 0;
                    s_reached[c] = 1'b0;
                end
                if (r_open) begin
                    r_open     = 1'b0;
                    s_occupied = s_occupied - 1;
                end
            end

            // Entries from link_rx
            if (rx_valid) begin
                rx_entries = rx_entries + 1;
                if (rx_sop) begin
                    if (r_open) begin
                        fail("parser: new TLP before the last one ended");
                    end
                    r_open   = 1'b1;
                    r_halves = 0;
                    dw0      = rx_data[31:0];
                    cls      = tlp_class(dw0);
                    need     = data_credits(tlp_payload(dw0));
                    if ((s_a[cls] < 1) || (s_b[cls] < need)) begin
                        fail($sformatf("parser: partner exceeded the tile's limit of class %0d", cls));
                    end
                    s_a[cls]   = s_a[cls] - 1;
                    s_b[cls]   = s_b[cls] - need;
                    s_occupied = s_occupied + 1;
                    s_release_at.push_back(int'(ccyc) + (stress_mode ? 8 : rnd_range(10, 150)));
                end else if (!r_open) begin
                    fail("parser: entry outside a TLP");
                end
                for (int h = 0; h < (rx_two ? 2 : 1); h++) begin
                    if (r_halves < 12) begin
                        for (int j = 0; j < 4; j++) begin
                            r_dw[4*r_halves + j] = rx_data[128*h + 32*j +: 32];
                        end
                    end
                    r_halves = r_halves + 1;
                end
                if (!rx_two && !rx_eop) begin
                    fail("parser: single half in an entry that is not the last");
                end
                if (rx_eop) begin
                    r_open       = 1'b0;
                    rx_delivered = rx_delivered + 1;
                    forever begin
                        bit same;
                        if (rxq_head == rxq_tail) begin
                            fail("parser: TLP that the partner never sent");
                        end
                        index = rxq_head % RING;
                        same  = (r_halves == (rxq_ndw[index] + 3) / 4);
                        for (int j = 0; j < 4 * r_halves && same; j++) begin
                            same = (r_dw[j] === rxq_dw[index][j]);
                        end
                        if (same) begin
                            rxq_head = rxq_head + 1;
                            break;
                        end
                        if (rxq_fall[index] >= tile_falls) begin
                            fail($sformatf("parser: TLP %0d differs or is out of order", rxq_head));
                        end
                        if (!may_lose(index)) begin
                            fail($sformatf("parser: TLP %0d sent whole while the tile's ready was high was lost", rxq_head));
                        end
                        rxq_head = rxq_head + 1;
                        rx_lost  = rx_lost + 1;
                    end
                end
            end

            // Slots freed after forwarding, with stalls so that the limits bind
            if (s_stall > 0) begin
                s_stall = s_stall - 1;
            end else if (!stress_mode && (rnd() % 400 == 0)) begin
                s_stall = rnd_range(50, 300);
            end
            while ((s_stall == 0) && s_release_at.size() > 0 && s_release_at[0] <= int'(ccyc)) begin
                void'(s_release_at.pop_front());
                s_occupied = s_occupied - 1;
            end

            // One new header credit a cycle, only for free unpromised slots
            promised = s_a[0] + s_a[1] + s_a[2];
            pick     = -1;
            for (int k = 0; k < 3 && pick < 0; k++) begin
                cls = (s_turn + k) % 3;
                if (s_a[cls] < 32) begin
                    pick = cls;
                end
            end
            if ((pick >= 0) && (128 - s_occupied - promised > 0)) begin
                need      = 8 * (s_a[pick] + 1) - s_b[pick];
                need      = (need > 0) ? need : 0;
                s_hl[pick] = s_hl[pick] + 1;
                s_dl[pick] = s_dl[pick] + need;
                s_a[pick]  = s_a[pick] + 1;
                s_b[pick]  = s_b[pick] + need;
                s_turn     = (pick + 1) % 3;
                if (s_a[pick] == 32) begin
                    s_reached[pick] = 1'b1;
                end
            end
        end
        s_init_done = s_reached[0] && s_reached[1] && s_reached[2];
        adv_init_done  <= s_init_done;
        adv_hdr_limit  <= {8'(s_hl[2]), 8'(s_hl[1]), 8'(s_hl[0])};
        adv_data_limit <= {12'(s_dl[2]), 12'(s_dl[1]), 12'(s_dl[0])};
    end

    // ========================================================================
    // Core side: scheduler and crossbar model
    // ========================================================================

    longint xcyc;
    int   x_cons_h [3];
    int   x_cons_d [3];
    int   x_space;
    int   x_busy;
    bit   x_tx_ok_last;
    bit   x_planned;
    int   x_class;
    bit   x_four;
    int   x_len;
    logic          ring_valid [BEAT_RING];
    logic          ring_sop   [BEAT_RING];
    logic          ring_eop   [BEAT_RING];
    logic [127:0]  ring_hdr   [BEAT_RING];
    logic [255:0]  ring_data  [BEAT_RING];

    always @(posedge core_clk) begin
        int   need;
        int   entries;
        int   beats;
        int   index;
        int   slot;
        int   lim_h;
        int   lim_d;
        logic [127:0] hdr;
        logic [255:0] beat;

        xcyc = xcyc + 1;

        if (!core_rst_n) begin
            for (int c = 0; c < 3; c++) begin
                x_cons_h[c] = 0;
                x_cons_d[c] = 0;
            end
            for (int k = 0; k < BEAT_RING; k++) begin
                ring_valid[k] = 1'b0;
            end
            x_space = TX_ENTRIES;
            x_busy  = 0;
            if (x_tx_ok_last) begin
                tx_epoch = tx_epoch + 1;
            end
            x_tx_ok_last = 1'b0;
            tx_epoch     = tx_epoch + 1;
            xo_valid <= 1'b0;
            xo_sop   <= 1'b0;
            xo_eop   <= 1'b0;
        end else begin
            if (x_tx_ok_last && !tx_ok) begin
                tx_epoch = tx_epoch + 1;
            end
            if (!x_tx_ok_last && tx_ok && (tx_wait_from > 0)) begin
                if ($time - tx_wait_from > max_tx_wait) begin
                    max_tx_wait = $time - tx_wait_from;
                end
                if ($time - tx_wait_from > 64000) begin
                    fail("transmit session started more than 64 link cycles after the tile's ready rose");
                end
                tx_wait_from = 0;
            end
            x_tx_ok_last = tx_ok;
            if (tx_restart) begin
                for (int c = 0; c < 3; c++) begin
                    x_cons_h[c] = 0;
                    x_cons_d[c] = 0;
                end
                x_space    = TX_ENTRIES;
                tx_session = tx_session + 1;
            end else begin
                x_space = x_space + int'(txf_freed);
            end
            if ((x_space > TX_ENTRIES) || (x_space < 0)) begin
                fail($sformatf("scheduler: FIFO space %0d out of range", x_space));
            end
            if (x_busy > 0) begin
                x_busy = x_busy - 1;
            end

            // Next TLP to grant
            if (!x_planned) begin
                x_planned = 1'b1;
                if (lengths_mode) begin
                    x_len   = lengths_tx_next % 33;
                    x_four  = (lengths_tx_next / 33) % 2;
                    x_class = (lengths_tx_next / 66) % 3;
                    lengths_tx_next = lengths_tx_next + 1;
                end else begin
                    x_class = rnd_range(0, 2);
                    x_four  = rnd() % 2;
                    x_len   = (rnd() % 4 == 0) ? 0 : rnd_range(1, 32);
                end
            end
            need    = data_credits(x_len);
            entries = ((x_four ? 4 : 3) + x_len + 7) / 8;
            beats   = (x_len == 0) ? 1 : (x_len + 7) / 8;
            lim_h   = int'(fc_hdr_limit[8*x_class +: 8]);
            lim_d   = int'(fc_data_limit[12*x_class +: 12]);
            if (tx_ok && (x_busy == 0) && (x_space >= entries) &&
                credit_ok(lim_h, x_cons_h[x_class], lim_d, x_cons_d[x_class], need) &&
                (lengths_mode || (light_load ? (rnd() % 12 == 0) : (rnd() % 8 != 0)))) begin
                x_cons_h[x_class] = (x_cons_h[x_class] + 1) & 255;
                x_cons_d[x_class] = (x_cons_d[x_class] + need) & 4095;
                x_space   = x_space - entries;
                x_busy    = entries;
                x_planned = 1'b0;
                index = txq_tail % RING;
                txq_dw[index][0] = make_dw0(x_class, x_four, x_len);
                txq_ndw[index]   = (x_four ? 4 : 3) + x_len;
                for (int j = 1; j < 40; j++) begin
                    txq_dw[index][j] = (j < txq_ndw[index]) ? rnd() : 32'd0;
                end
                txq_epoch[index]   = tx_epoch;
                txq_session[index] = tx_session;
                txq_tail         = txq_tail + 1;

                // Header as the crossbar carries it, DW3 left over for 3 DW
                hdr = {rnd(), rnd(), rnd(), rnd()};
                for (int j = 0; j < (x_four ? 4 : 3); j++) begin
                    hdr[32*j +: 32] = txq_dw[index][j];
                end
                for (int n = 0; n < beats; n++) begin
                    for (int j = 0; j < 8; j++) begin
                        int p;
                        p = 8 * n + j;
                        beat[32*j +: 32] = (p < x_len) ? txq_dw[index][(x_four ? 4 : 3) + p] : rnd();
                    end
                    slot = int'((xcyc + 4 + n) % BEAT_RING);
                    ring_valid[slot] = 1'b1;
                    ring_sop[slot]   = (n == 0);
                    ring_eop[slot]   = (n == beats - 1);
                    ring_hdr[slot]   = hdr;
                    ring_data[slot]  = beat;
                end
            end

            // Crossbar output register
            slot = int'(xcyc % BEAT_RING);
            if (ring_valid[slot]) begin
                xo_valid <= 1'b1;
                xo_sop   <= ring_sop[slot];
                xo_eop   <= ring_eop[slot];
                xo_hdr   <= ring_sop[slot] ? ring_hdr[slot] : {rnd(), rnd(), rnd(), rnd()};
                xo_data  <= ring_data[slot];
                ring_valid[slot] = 1'b0;
            end else if (poke_core && !core_rst_last) begin
                poke_core = 1'b0;
                xo_valid <= 1'b1;
                xo_sop   <= 1'b1;
                xo_eop   <= 1'b1;
                xo_hdr   <= {rnd(), rnd(), rnd(), rnd()};
                xo_data  <= {8{rnd()}};
            end else begin
                xo_valid <= 1'b0;
                xo_sop   <= 1'b0;
                xo_eop   <= 1'b0;
                xo_hdr   <= {rnd(), rnd(), rnd(), rnd()};
                xo_data  <= {8{rnd()}};
            end
        end
        core_rst_last = core_rst_n;

        // Occupancy of the transmit FIFO at each write. A pointer is a lap
        // bit over an entry number below TX_ENTRIES.
        if (u_tx.entry_write) begin
            index = int'(u_tx.wr_bin[4:0]) - int'(u_tx.rd_view_bin[4:0]);
            if (u_tx.wr_bin[5] != u_tx.rd_view_bin[5]) begin
                index = index + TX_ENTRIES;
            end
            if ((index < 0) || (index >= TX_ENTRIES)) begin
                fail($sformatf("transmit FIFO written with %0d entries held", index));
            end
            if (index > max_tx_occupancy) begin
                max_tx_occupancy = index;
            end
        end
    end

    // ========================================================================
    // Port behaviour in reset
    // ========================================================================

    int link_low_cycles;
    int core_low_in_link;
    int core_low_cycles;
    int link_low_in_core;

    always @(posedge link_clk) begin
        link_low_cycles  = link_rst_n ? 0 : link_low_cycles + 1;
        core_low_in_link = core_rst_n ? 0 : core_low_in_link + 1;
        if ((link_low_cycles >= 2) && (port_ready || t_valid || t_fc_valid)) begin
            fail("link reset: a link port is still active");
        end
        if ((core_low_in_link >= 5) && port_ready) begin
            fail("core reset: receive ready still high");
        end
    end

    always @(posedge core_clk) begin
        core_low_cycles  = core_rst_n ? 0 : core_low_cycles + 1;
        link_low_in_core = link_rst_n ? 0 : link_low_in_core + 1;
        if ((core_low_cycles >= 2) && (tx_ok || rx_valid)) begin
            fail("core reset: core outputs still active");
        end
        if ((link_low_in_core >= 8) && tx_ok) begin
            fail("link reset: tx_ok still high");
        end
    end

    // ========================================================================
    // Trace
    // ========================================================================

    longint trace_from;
    longint trace_to;

    always @(posedge link_clk) begin
        if (($time >= trace_from) && ($time <= trace_to)) begin
            $display("L %0t rst=%b/%b pr=%b tr=%b wr=%0d rd=%0d act=%b fcc=%b need=%b ack=%b req=%b valid=%b sop=%b eop=%b fc=%b/%0d/%0d/%0d",
                     $time, link_rst_n, core_rst_n, p_ready, port_ready, u_rx.wr_state, u_tx.rd_state,
                     u_tx.send_active, fc_current, u_tx.rd_need, u_tx.rd_ack, u_tx.wr_req_seen,
                     t_valid, t_sop, t_eop, p_fc_valid, p_fc_class, p_fc_hdr, p_fc_data);
        end
    end

    always @(posedge core_clk) begin
        if (($time >= trace_from) && ($time <= trace_to)) begin
            $display("C %0t rst=%b/%b txw=%0d tx_ok=%b restart=%b lim=%h/%h cons=%0d,%0d,%0d space=%0d xo=%b%b%b",
                     $time, core_rst_n, link_rst_n, u_tx.wr_state, tx_ok, tx_restart,
                     fc_hdr_limit, fc_data_limit, x_cons_h[0], x_cons_h[1], x_cons_h[2], x_space,
                     xo_valid, xo_sop, xo_eop);
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic wait_ns(int ns);
        #(longint'(ns) * 1000);
    endtask

    task automatic wait_session(string after);
        int waited;
        waited = 0;
        while (!(port_ready && tx_ok && p_ready)) begin
            wait_ns(10);
            waited = waited + 10;
            if (waited > 20000) begin
                fail($sformatf("sessions did not come back after %s", after));
            end
        end
    endtask

    // Until a TLP from the tile is on the pins with halves still to come
    task automatic wait_tile_sending();
        int waited;
        waited = 0;
        while (!(t_valid && !t_eop) && (waited < 2000)) begin
            @(posedge link_clk);
            waited = waited + 1;
        end
    endtask

    // Until the tile drives half n of a TLP that has more halves
    task automatic wait_tile_half(int n);
        int waited;
        int index;
        int total;
        waited = 0;
        index  = -1;
        total  = 0;
        while (waited < 4000) begin
            @(posedge link_clk);
            waited = waited + 1;
            if (t_valid && t_sop) begin
                index = 0;
                total = (tlp_head(t_data[31:0]) + tlp_payload(t_data[31:0]) + 3) / 4;
            end else if (t_valid && (index >= 0)) begin
                index = index + 1;
            end else begin
                index = -1;
            end
            if ((index == n) && (total > n)) begin
                return;
            end
        end
    endtask

    task automatic pulse_core(int length);
        core_pin_n = 1'b0;
        core_fall_at.push_back($time);
        #(length);
        core_pin_n = 1'b1;
        poke_core  = 1'b1;
    endtask

    task automatic pulse_link(int length);
        link_pin_n = 1'b0;
        link_fall_at.push_back($time);
        tile_link_resets = tile_link_resets + 1;
        #(length);
        link_pin_n = 1'b1;
        poke_link  = 1'b1;
    endtask

    task automatic pulse_both(int length, int skew);
        fork
            begin
                if (skew > 0) #(skew);
                pulse_core(length);
            end
            begin
                if (skew < 0) #(-skew);
                pulse_link(length);
            end
        join
    endtask

    int pulse_count;

    task automatic run_event(string kind);
        int length;
        length = (rnd() % 3 == 0) ? rnd_range(MIN_RESET, 3 * MIN_RESET) : MIN_RESET;
        case (kind)
            "core":    pulse_core(length);
            "link":    pulse_link(length);
            "both":    pulse_both(length, (rnd() % 2 == 0) ? 0 : rnd_range(-3000, 3000));
            // Length 0 holds the partner's ready low for one link cycle, the
            // minimum, and lands inside a TLP from the tile
            "partner": begin
                p_reset_length  = (rnd() % 4 == 0) ? 0 : rnd_range(4, 120);
                if (p_reset_length == 0) begin
                    wait_tile_sending();
                end
                p_reset_request = 1'b1;
            end
            // The partner's ready low for one or two link cycles at a chosen
            // half of a TLP from the tile
            "tx_ready_pulse": begin
                p_pulse         = 1'b1;
                p_reset_length  = pulse_count % 2;
                wait_tile_half((pulse_count / 2) % 9);
                p_reset_request = 1'b1;
                pulse_count     = pulse_count + 1;
            end
            // A core reset while the tile restarts its receive side
            "partner_core": begin
                p_reset_length  = rnd_range(4, 120);
                p_reset_request = 1'b1;
                wait_ns(rnd_range(20, 150));
                pulse_core(MIN_RESET);
            end
            default:   fail($sformatf("unknown event %s", kind));
        endcase
    endtask

    initial begin
        string kinds [5];
        int    start_rx;
        int    start_tx;
        int    gap;

        kinds = '{"core", "link", "both", "partner", "partner_core"};
        if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("core_phase=%d", core_phase)) core_phase = 0;
        if (!$value$plusargs("link_phase=%d", link_phase)) link_phase = 0;
        if (!$value$plusargs("events=%d", events)) events = 12;
        if (!$value$plusargs("reset_ps=%d", reset_ps)) reset_ps = MIN_RESET;
        if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
        if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
        random_start = (test_name == "random_start");

        // A partner that is already up and never drops its ready, so that
        // sending can only start through the wait after both resets
        if (test_name == "partner_up") begin
            p_in_reset     = 1'b0;
            p_reset_left   = 0;
            p_restart_left = 0;
            p_advertising  = 1'b1;
            p_ready        = 1'b1;
            p_ready_history = 8'hff;
        end
        lengths_mode = (test_name == "lengths");
        stress_mode  = (test_name == "rx_stress");
        quiet_mode   = (test_name == "partner") || (test_name == "mixed") || (test_name == "partner_core");
        slow_mode    = (test_name != "traffic") && (test_name != "lengths") &&
                       (test_name != "random_start") && (test_name != "rx_stress");
        light_load   = 1'b0;
        rng_state    = 32'h9E3779B9 ^ unsigned'(seed);
        for (int k = 0; k < 8; k++) begin
            void'(rnd());
        end

        // Both resets together before the first clock edges; from a random
        // state they are held for exactly the minimum length
        core_pin_n = 1'b1;
        link_pin_n = 1'b1;
        clocks_go  = 1'b1;
        #(100);
        core_pin_n = 1'b0;
        link_pin_n = 1'b0;
        #(random_start ? reset_ps : 3 * MIN_RESET);
        core_pin_n = 1'b1;
        link_pin_n = 1'b1;

        // No control output or state is unknown once the reset has acted
        if ($isunknown({port_ready, rx_valid, rx_restart, tx_ok, tx_restart, txf_freed, t_valid,
                        t_fc_valid, u_rx.wr_state, u_rx.rd_state, u_rx.wr_bin, u_rx.rd_bin,
                        u_tx.wr_state, u_tx.rd_state, u_tx.wr_bin, u_tx.rd_bin, u_tx.send_active,
                        u_rx.fc_current, u_tx.adv_sent, fc_hdr_limit, fc_data_limit,
                        u_rx.rd_req_seen, u_rx.wr_need_seen, u_rx.wr_ack_seen,
                        u_tx.wr_req_seen, u_tx.rd_need_seen, u_tx.rd_ack_seen})) begin
            fail("control state unknown after reset");
        end
        wait_session("power-up");
        $display("INFO %0t ps: sessions up after power-up", $time);

        case (test_name)
            "lengths": begin
                while ((lengths_rx_next < 2 * 198 + 1) || (lengths_tx_next < 2 * 198 + 1)) begin
                    wait_ns(100);
                end
                wait_ns(2000);
            end
            "traffic", "random_start", "rx_stress", "partner_up": begin
                start_rx = rx_entries;
                start_tx = t_halves;
                wait_ns(20000);
                $display("FIGURE rx_entries_per_core_cycle %0.3f", real'(rx_entries - start_rx) / 16000.0);
                $display("FIGURE tx_halves_per_link_cycle %0.3f", real'(t_halves - start_tx) / 20000.0);
            end
            default: begin
                for (int e = 0; e < events; e++) begin
                    string kind;
                    gap = rnd_range(200, 3000);
                    wait_ns(gap);
                    #(rnd_range(0, 999));
                    if (test_name == "mixed") begin
                        kind = kinds[rnd_range(0, 4)];
                    end else begin
                        kind = test_name;
                    end
                    light_load = (rnd() % 2 == 0);
                    run_event(kind);
                    wait_session(kind);
                end
            end
        endcase

        // Traffic must flow in both directions after the last event
        start_rx = rx_delivered;
        start_tx = tx_delivered;
        wait_ns(4000);
        if ((rx_delivered - start_rx < 20) || (tx_delivered - start_tx < 20)) begin
            fail($sformatf("too little traffic at the end: %0d received, %0d sent",
                           rx_delivered - start_rx, tx_delivered - start_tx));
        end
        if ((test_name == "lengths" || test_name == "traffic" || test_name == "rx_stress") &&
            (rx_lost != 0 || tx_lost != 0)) begin
            fail("TLPs lost without a reset");
        end

        $display("SUMMARY test=%s seed=%0d phases=%0d/%0d rx_tlps=%0d tx_tlps=%0d rx_lost=%0d tx_lost=%0d falls=%0d",
                 test_name, seed, core_phase, link_phase, rx_delivered, tx_delivered,
                 rx_lost, tx_lost, tile_falls);
        $display("SUMMARY max_rx_occupancy=%0d max_rx_write_view=%0d max_tx_occupancy=%0d max_tx_start_ps=%0d",
                 max_rx_occupancy, max_rx_view, max_tx_occupancy, max_tx_wait);
        if (!errors_seen) begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd400_000_000);
        fail("watchdog");
    end

endmodule
