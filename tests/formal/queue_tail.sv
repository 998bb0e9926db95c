// -----------------------------------------------------------------------------
// queue_tail.sv    Proof that no class queue reads its tail before setting it
// -----------------------------------------------------------------------------

module queue_tail_props (
  input logic       clk,
  input logic       rst_n,
  input logic       enq_valid,
  input logic [1:0] enq_queue,
  input logic [3:0] second_live
);

  logic       seen_reset = 1'b0;
  logic [3:0] tail_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      seen_reset <= 1'b1;
      tail_set   <= 4'd0;
    end else if (enq_valid) begin
      tail_set[enq_queue] <= 1'b1;
    end
  end

  // The tail is read only for a queue with a live second element
  always @(*) begin
    if (seen_reset)
      for (int q = 0; q < 4; q++)
        assert (!second_live[q] || tail_set[q]);
  end

endmodule

bind class_queue queue_tail_props u_props (
  .clk         (clk),
  .rst_n       (rst_n),
  .enq_valid   (enq_valid),
  .enq_queue   (enq_queue),
  .second_live (second_live)
);
