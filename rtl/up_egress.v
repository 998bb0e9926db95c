// ----------------------------------------------------------------------------
// up_egress.v    Uplink transmit and credit return port registers
// ----------------------------------------------------------------------------
module up_egress (
    input          clk,
    input          rst_n,
    input          scan_en,

    // Crossbar output 4
    input          xo_valid,
    input          xo_sop,
    input          xo_eop,
    input  [127:0] xo_hdr,
    input  [255:0] xo_data,

    // Input buffer credit return of the uplink
    input          cr_valid,
    input  [1:0]   cr_class,
    input  [3:0]   cr_data,
    input          adv_init_done,

    // Uplink ports
    output         up_tx_valid,
    output         up_tx_sop,
    output         up_tx_eop,
    output [127:0] up_tx_hdr,
    output [255:0] up_tx_data,
    output         up_tx_cr_valid,
    output [1:0]   up_tx_cr_class,
    output [3:0]   up_tx_cr_data,
    output         up_rx_ready
);

    reg          tx_valid_q;
    reg          tx_sop_q;
    reg          tx_eop_q;
    reg  [127:0] tx_hdr_q;
    reg  [255:0] tx_data_q;
    reg          cr_valid_q;
    reg  [1:0]   cr_class_q;
    reg  [3:0]   cr_data_q;
    reg          ready_q;
    wire         word_clk;

    // ------------------------------------------------------------------------
    // Control and credit registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            tx_valid_q <= 1'b0;
            tx_sop_q   <= 1'b0;
            tx_eop_q   <= 1'b0;
            cr_valid_q <= 1'b0;
            cr_class_q <= 2'd0;
            cr_data_q  <= 4'd0;
            ready_q    <= 1'b0;
        end else begin
            tx_valid_q <= xo_valid;
            tx_sop_q   <= xo_sop;
            tx_eop_q   <= xo_eop;
            cr_valid_q <= cr_valid;
            cr_class_q <= cr_class;
            cr_data_q  <= cr_data;
            ready_q    <= adv_init_done;
        end
    end

    // ------------------------------------------------------------------------
    // Header and data registers, clocked only on a beat
    // ------------------------------------------------------------------------
    clk_gate u_word_gate (
        .clk     (clk),
        .en      (xo_valid),
        .test_en (scan_en),
        .gclk    (word_clk)
    );

    always @(posedge word_clk) begin
        tx_hdr_q  <= xo_hdr;
        tx_data_q <= xo_data;
    end

    assign up_tx_valid    = tx_valid_q;
    assign up_tx_sop      = tx_sop_q;
    assign up_tx_eop      = tx_eop_q;
    assign up_tx_hdr      = tx_hdr_q;
    assign up_tx_data     = tx_data_q;
    assign up_tx_cr_valid = cr_valid_q;
    assign up_tx_cr_class = cr_class_q;
    assign up_tx_cr_data  = cr_data_q;
    assign up_rx_ready    = ready_q;

endmodule
