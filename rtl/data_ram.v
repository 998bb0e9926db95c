// ----------------------------------------------------------------------------
// data_ram.v    256 x 256 single-port data buffer macro
// ----------------------------------------------------------------------------
module data_ram (
    input          clk,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    fakeram7_256x256 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
