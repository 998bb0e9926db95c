// -----------------------------------------------------------------------------
// hold_load.sv    Proof that a read hold register is used only after a load
// -----------------------------------------------------------------------------

module hold_load_props (
  input logic        clk,
  input logic        rst_n,
  input logic        gnt_valid,
  input logic [2:0]  gnt_dbeats,
  input logic        gnt_first,
  input logic [12:0] now,
  input logic        write_next,
  input logic [1:0]  hold_load
);

  logic       seen_reset = 1'b0;
  logic       granted;
  logic [2:0] since;
  logic [2:0] last_beats;
  logic       last_data;
  logic       last_macro;
  logic [1:0] loaded;
  logic [2:0] beats;

  assign beats = (gnt_dbeats == 3'd0) ? 3'd1 : gnt_dbeats;

  // Grants as the scheduler gives them: at most four beats, one TLP at a
  // time, and one cycle more when the next TLP's first beat lies in the
  // macro of the last one's last beat and both carry data
  always @(posedge clk) begin
    if (!rst_n) begin
      seen_reset <= 1'b1;
      granted    <= 1'b0;
      since      <= 3'd7;
    end else if (gnt_valid) begin
      granted    <= 1'b1;
      since      <= 3'd1;
      last_beats <= beats;
      last_data  <= gnt_dbeats != 3'd0;
      last_macro <= gnt_first ^ beats[0] ^ 1'b1;
    end else if (since != 3'd7) begin
      since <= since + 3'd1;
    end
  end

  always @(*) begin
    assume (gnt_dbeats <= 3'd4);
    assume (rst_n || !gnt_valid);
    if (gnt_valid && granted) begin
      assume (since >= last_beats);
      assume (!(since == last_beats && last_data && gnt_dbeats != 3'd0
                && gnt_first == last_macro));
    end
  end

  // A beat taken from the hold register of macro m at an edge was loaded
  // into it at the edge before
  always @(posedge clk)
    loaded <= hold_load;

  always @(*) begin
    if (seen_reset && now[12] && now[11] && !write_next)
      assert (loaded[now[10]]);
  end

endmodule

bind buf_ctrl hold_load_props u_props (
  .clk        (clk),
  .rst_n      (rst_n),
  .gnt_valid  (gnt_valid),
  .gnt_dbeats (gnt_dbeats),
  .gnt_first  (gnt_first),
  .now        (merged[1]),
  .write_next (write_next),
  .hold_load  ({g_macro[1].hold_load, g_macro[0].hold_load})
);
