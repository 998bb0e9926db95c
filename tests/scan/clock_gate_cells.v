// ----------------------------------------------------------------------------
// clock_gate_cells.v    Models of the SLVT clock gates that layout inserts
// ----------------------------------------------------------------------------
// The kit's Verilog covers only RVT cells, and models written from Liberty
// leave clock gates out, so the gate copies that the layout flow makes need
// these.
module ICGx3_ASAP7_75t_SL (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    // Enable latch, open while the clock is low
    reg open;

    always_latch begin
        if (!CLK) begin
            open = ENA || SE;
        end
    end

    assign GCLK = CLK && open;

endmodule

module ICGx5_ASAP7_75t_SL (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    // Enable latch, open while the clock is low
    reg open;

    always_latch begin
        if (!CLK) begin
            open = ENA || SE;
        end
    end

    assign GCLK = CLK && open;

endmodule
