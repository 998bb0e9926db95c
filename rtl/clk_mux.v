// ----------------------------------------------------------------------------
// clk_mux.v     Clock multiplexer for scan clock selection
// ----------------------------------------------------------------------------
module clk_mux (
    input  clk0,
    input  clk1,
    input  sel,
    output clk_out
);

    // A kit cell keeps synthesis from restructuring the clock path
    wire sel_n;

    INVx1_ASAP7_75t_R u_inv (
        .A  (sel),
        .Y  (sel_n)
    );

    AO22x1_ASAP7_75t_R u_mux (
        .A1 (clk0),
        .A2 (sel_n),
        .B1 (clk1),
        .B2 (sel),
        .Y  (clk_out)
    );

endmodule
