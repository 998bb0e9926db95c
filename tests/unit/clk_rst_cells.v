// ----------------------------------------------------------------------------
// clk_rst_cells.v    Behavioural models of the kit cells in clk_rst
// ----------------------------------------------------------------------------
module INVx1_ASAP7_75t_R (
    output Y,
    input  A
);

    assign Y = ~A;

endmodule

module OR2x2_ASAP7_75t_R (
    output Y,
    input  A,
    input  B
);

    assign Y = A | B;

endmodule

module AO22x1_ASAP7_75t_R (
    output Y,
    input  A1,
    input  A2,
    input  B1,
    input  B2
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
