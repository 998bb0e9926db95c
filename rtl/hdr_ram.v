// ----------------------------------------------------------------------------
// hdr_ram.v     128 x 128 two-port header store from two macros
// ----------------------------------------------------------------------------
module hdr_ram (
    input          clk,
    input          wen,
    input  [6:0]   waddr,
    input  [127:0] wdata,
    input          ren,
    input  [6:0]   raddr,
    output [127:0] rdata
);

    // Low and high halves
    fakeregfile_128x64 u_macro_lo (
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata[63:0]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata[63:0])
    );

    fakeregfile_128x64 u_macro_hi (
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata[127:64]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata[127:64])
    );

endmodule
