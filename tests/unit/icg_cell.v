// ----------------------------------------------------------------------------
// icg_cell.v    Behavioural model of the kit's clock gate cell
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (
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
