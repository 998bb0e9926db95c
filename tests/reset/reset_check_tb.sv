// ----------------------------------------------------------------------------
// reset_check_tb.sv    Four-state check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_check_tb;

    localparam real CORE_PERIOD = 1.25;
    localparam real LINK_PERIOD = 1.0;
    localparam int  RESET_CORE  = 8;
    localparam int  SETTLE      = 40;

    reg          core_clk   = 1'b0;
    reg          link_clk   = 1'b0;
    reg          scan_clk   = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          link_rst_n = 1'b0;
    reg  [3:0]   link_tx_ready = 4'b0000;
    wire [15:0]  scan_out;
    wire [3:0]   rx_ready;
    wire [3:0]   tx_valid;
    wire [3:0]   tx_sop;
    wire [3:0]   tx_eop;
    wire [3:0]   tx_fc_valid;
    wire         up_rx_ready;
    wire         up_tx_valid;
    wire         up_tx_sop;
    wire         up_tx_eop;
    wire         up_tx_cr_valid;
    integer      errors = 0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(LINK_PERIOD / 2.0) link_clk = ~link_clk;

    // Every data input is left unknown; only clocks, resets, modes and the
    // valid and ready inputs are driven, so an X on a control output after
    // reset can only come from the tile's own state.
    tl_tile dut (
        .core_clk          (core_clk),
        .link_clk          (link_clk),
        .scan_clk          (scan_clk),
        .core_rst_n        (core_rst_n),
        .link_rst_n        (link_rst_n),
        .tile_id           (3'd0),
        .scan_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (16'hxxxx),
        .scan_out          (scan_out),
        .link0_rx_valid    (1'b0),
        .link0_rx_sop      (1'bx),
        .link0_rx_eop      (1'bx),
        .link0_rx_data     (128'bx),
        .link0_rx_fc_valid (1'b0),
        .link0_rx_fc_class (2'bx),
        .link0_rx_fc_hdr   (8'bx),
        .link0_rx_fc_data  (12'bx),
        .link0_rx_ready    (rx_ready[0]),
        .link0_tx_valid    (tx_valid[0]),
        .link0_tx_sop      (tx_sop[0]),
        .link0_tx_eop      (tx_eop[0]),
        .link0_tx_data     (),
        .link0_tx_fc_valid (tx_fc_valid[0]),
        .link0_tx_fc_class (),
        .link0_tx_fc_hdr   (),
        .link0_tx_fc_data  (),
        .link0_tx_ready    (link_tx_ready[0]),
        .link1_rx_valid    (1'b0),
        .link1_rx_sop      (1'bx),
        .link1_rx_eop      (1'bx),
        .link1_rx_data     (128'bx),
        .link1_rx_fc_valid (1'b0),
        .link1_rx_fc_class (2'bx),
        .link1_rx_fc_hdr   (8'bx),
        .link1_rx_fc_data  (12'bx),
        .link1_rx_ready    (rx_ready[1]),
        .link1_tx_valid    (tx_valid[1]),
        .link1_tx_sop      (tx_sop[1]),
        .link1_tx_eop      (tx_eop[1]),
        .link1_tx_data     (),
        .link1_tx_fc_valid (tx_fc_valid[1]),
        .link1_tx_fc_class (),
        .link1_tx_fc_hdr   (),
        .link1_tx_fc_data  (),
        .link1_tx_ready    (link_tx_ready[1]),
        .link2_rx_valid    (1'b0),
        .link2_rx_sop      (1'bx),
        .link2_rx_eop      (1'bx),
        .link2_rx_data     (128'bx),
        .link2_rx_fc_valid (1'b0),
        .link2_rx_fc_class (2'bx),
        .link2_rx_fc_hdr   (8'bx),
        .link2_rx_fc_data  (12'bx),
        .link2_rx_ready    (rx_ready[2]),
        .link2_tx_valid    (tx_valid[2]),
        .link2_tx_sop      (tx_sop[2]),
        .link2_tx_eop      (tx_eop[2]),
        .link2_tx_data     (),
        .link2_tx_fc_valid (tx_fc_valid[2]),
        .link2_tx_fc_class (),
        .link2_tx_fc_hdr   (),
        .link2_tx_fc_data  (),
        .link2_tx_ready    (link_tx_ready[2]),
        .link3_rx_valid    (1'b0),
        .link3_rx_sop      (1'bx),
        .link3_rx_eop      (1'bx),
        .link3_rx_data     (128'bx),
        .link3_rx_fc_valid (1'b0),
        .link3_rx_fc_class (2'bx),
        .link3_rx_fc_hdr   (8'bx),
        .link3_rx_fc_data  (12'bx),
        .link3_rx_ready    (rx_ready[3]),
        .link3_tx_valid    (tx_valid[3]),
        .link3_tx_sop      (tx_sop[3]),
        .link3_tx_eop      (tx_eop[3]),
        .link3_tx_data     (),
        .link3_tx_fc_valid (tx_fc_valid[3]),
        .link3_tx_fc_class (),
        .link3_tx_fc_hdr   (),
        .link3_tx_fc_data  (),
        .link3_tx_ready    (link_tx_ready[3]),
        .up_rx_valid       (1'b0),
        .up_rx_sop         (1'bx),
        .up_rx_eop         (1'bx),
        .up_rx_hdr         (128'bx),
        .up_rx_data        (256'bx),
        .up_rx_cr_valid    (1'b0),
        .up_rx_cr_class    (2'bx),
        .up_rx_cr_data     (4'bx),
        .up_rx_ready       (up_rx_ready),
        .up_tx_valid       (up_tx_valid),
        .up_tx_sop         (up_tx_sop),
        .up_tx_eop         (up_tx_eop),
        .up_tx_hdr         (),
        .up_tx_data        (),
        .up_tx_cr_valid    (up_tx_cr_valid),
        .up_tx_cr_class    (),
        .up_tx_cr_data     ()
    );

    // Control outputs that must be known
    wire [23:0] control = {rx_ready, tx_valid, tx_sop, tx_eop, tx_fc_valid,
                           up_rx_ready, up_tx_valid, up_tx_sop, up_tx_eop};

    task automatic check(input string when);
        if (^control === 1'bx || ^up_tx_cr_valid === 1'bx) begin
            $display("RESET CHECK FAIL %s: control outputs %b, up_tx_cr_valid %b", when, control, up_tx_cr_valid);
            errors = errors + 1;
        end
    endtask

    initial begin
        // Both resets at their minimum length from power-up
        repeat (RESET_CORE) @(posedge core_clk);
        #0.1;
        check("during both resets");
        #0.2;
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        #0.1;
        check("after both resets");

        link_tx_ready = 4'b1111;
        repeat (SETTLE) @(posedge core_clk);
        #0.1;
        check("with the partners ready");

        // Each reset alone
        core_rst_n = 1'b0;
        repeat (RESET_CORE) @(posedge core_clk);
        #0.1;
        check("during a core reset alone");
        core_rst_n = 1'b1;
        repeat (SETTLE) @(posedge core_clk);
        #0.1;
        check("after a core reset alone");

        link_rst_n = 1'b0;
        repeat (10) @(posedge link_clk);
        link_rst_n = 1'b1;
        repeat (SETTLE) @(posedge core_clk);
        #0.1;
        check("after a link reset alone");

        if (errors == 0) begin
            $display("reset check: 1 passed, 0 failed");
        end else begin
            $display("reset check: 0 passed, 1 failed");
            $error("control outputs unknown after reset");
        end
        $finish;
    end

endmodule
