// ----------------------------------------------------------------------------
// fakeram7_256x256.v    Simulation model of the 256 x 256 data macro
// ----------------------------------------------------------------------------
module fakeram7_256x256 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [7:0]   addr_in,
    input      [255:0] wd_in,
    output reg [255:0] rd_out
);

    reg [255:0] mem [0:255];

    // The output is unknown after a write edge and when the macro is idle,
    // so that a stale read shows up as X in simulation.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out       <= {256{1'bx}};
        end else if (ce_in) begin
            rd_out       <= mem[addr_in];
        end else begin
            rd_out       <= {256{1'bx}};
        end
    end

endmodule
