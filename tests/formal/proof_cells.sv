// -----------------------------------------------------------------------------
// proof_cells.sv    Wrapper stand-ins for the proofs, outputs left free
// -----------------------------------------------------------------------------

// The memories' outputs are left undriven, and each proof script makes them
// free in every cycle

// Gated registers lie outside every proved property, so the gate passes the
// clock on and its registers load in every cycle
module clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);
  assign gclk = clk;
endmodule

module data_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
endmodule

module hdr_ram (
  input  logic         clk,
  input  logic         wen,
  input  logic [6:0]   waddr,
  input  logic [127:0] wdata,
  input  logic         ren,
  input  logic [6:0]   raddr,
  output logic [127:0] rdata
);
endmodule
