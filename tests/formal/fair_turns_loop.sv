// -----------------------------------------------------------------------------
// fair_turns_loop.sv    Search for a loop that starves one input
// -----------------------------------------------------------------------------

// A loop is a return of sched's whole state to a saved value, with rst_n
// high throughout, in which one input waits for one output in every cycle,
// is never granted it, and the output goes to another input at least once.
// Such a loop repeats for ever under the same inputs, so the grants to
// others have no bound. The state is saved once, in a free cycle.
// Bit 5*i+o of waits and grant is input i and output o.
module fair_turns_loop_props #(
  parameter N = 1
) (
  input logic         clk,
  input logic         rst_n,
  input logic [24:0]  waits,
  input logic [24:0]  grant,
  input logic         save,             // left open, so free in every cycle
  input logic [N-1:0] state
);

  logic         seen_reset = 1'b0;
  logic         live;
  logic         saved      = 1'b0;
  logic         broken     = 1'b0;
  logic [N-1:0] saved_state;
  logic [24:0]  starved;
  logic [24:0]  passed;
  logic [24:0]  waited;
  logic [24:0]  other;

  always @(posedge clk)
    if (!rst_n)
      seen_reset <= 1'b1;

  assign live = seen_reset && rst_n;

  // Pair waits and is not granted, output goes to another input
  for (genvar i = 0; i < 5; i++) begin : g_input
    for (genvar o = 0; o < 5; o++) begin : g_output
      logic granted;

      assign granted       = grant[o] | grant[5+o] | grant[10+o] | grant[15+o] | grant[20+o];
      assign waited[5*i+o] = waits[5*i+o] & ~grant[5*i+o];
      assign other[5*i+o]  = granted & ~grant[5*i+o];
    end
  end

  // Saved state and the cycles since
  always @(posedge clk) begin
    if (!saved) begin
      if (save && live) begin
        saved       <= 1'b1;
        saved_state <= state;
        starved     <= waited;
        passed      <= other;
      end
    end else begin
      starved <= starved & waited;
      passed  <= passed | other;
      if (!live)
        broken <= 1'b1;
    end
  end

  // No loop
  always @(*) begin
    if (saved && live && !broken)
      no_loop: assert (state != saved_state || (starved & passed) == 25'd0);
  end

endmodule
