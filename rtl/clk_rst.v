// ----------------------------------------------------------------------------
// clk_rst.v     Scan clock selection and reset synchronizers
// ----------------------------------------------------------------------------
module clk_rst (
    input  core_clk,
    input  link_clk,
    input  scan_clk,
    input  scan_mode,
    input  core_rst_pin_n,
    input  link_rst_pin_n,
    output core_clk_tree,
    output link_clk_tree,
    output core_rst_n,
    output link_rst_n
);

    wire core_rst_sync_n;
    wire link_rst_sync_n;
    wire core_rst_clear_n;
    wire link_rst_clear_n;

    // Clock roots
    clk_mux u_core_clk_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (core_clk_tree)
    );

    clk_mux u_link_clk_mux (
        .clk0    (link_clk),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (link_clk_tree)
    );

    // Synchronizer clears held off in scan mode. Their flops are on the scan
    // chains, and a reset pin must not clear them while they shift.
    OR2x2_ASAP7_75t_R u_core_clear_hold (
        .A (core_rst_pin_n),
        .B (scan_mode),
        .Y (core_rst_clear_n)
    );

    OR2x2_ASAP7_75t_R u_link_clear_hold (
        .A (link_rst_pin_n),
        .B (scan_mode),
        .Y (link_rst_clear_n)
    );

    // Reset synchronizers
    rst_sync u_core_rst_sync (
        .clk       (core_clk_tree),
        .rst_in_n  (core_rst_clear_n),
        .rst_out_n (core_rst_sync_n)
    );

    rst_sync u_link_rst_sync (
        .clk       (link_clk_tree),
        .rst_in_n  (link_rst_clear_n),
        .rst_out_n (link_rst_sync_n)
    );

    // Synchronizers bypassed in scan shift. The kit-cell multiplexer lets
    // case analysis on scan_mode cut the raw pin from every flop in func.
    clk_mux u_core_rst_mux (
        .clk0    (core_rst_sync_n),
        .clk1    (core_rst_pin_n),
        .sel     (scan_mode),
        .clk_out (core_rst_n)
    );

    clk_mux u_link_rst_mux (
        .clk0    (link_rst_sync_n),
        .clk1    (link_rst_pin_n),
        .sel     (scan_mode),
        .clk_out (link_rst_n)
    );

endmodule
