// -----------------------------------------------------------------------------
// fair_turns.sv    Proof of the bound on each output's turns
// -----------------------------------------------------------------------------

// An input that waits for an output in every cycle is granted it before 15
// grants of that output to other inputs. This holds for every pattern of
// waits and requests, so the order windows, the credits and the links stay
// free.
// Bit 5*i+o of waits and grant is input i and output o, and bit 5*o+i of
// pointer, turn, held and held_next is input i for output o.
module fair_turns_props (
  input logic        clk,
  input logic        rst_n,
  input logic [24:0] waits,
  input logic [24:0] grant,
  input logic [24:0] pointer,
  input logic [24:0] turn,
  input logic [24:0] held,
  input logic [24:0] held_next,
  input logic [9:0]  order,
  input logic [4:0]  chosen,
  input logic [4:0]  chosen_granted
);

  logic        seen_reset = 1'b0;
  logic        live;
  logic [4:0]  wait_count [25];

  always @(posedge clk)
    if (!rst_n)
      seen_reset <= 1'b1;

  assign live = seen_reset && rst_n;

  // Steps from one one-hot input to another
  function automatic logic [2:0] steps (input logic [4:0] from, input logic [4:0] to);
    steps = 3'd0;
    for (int a = 0; a < 5; a++)
      for (int b = 0; b < 5; b++)
        if (from[a] && to[b])
          steps = 3'((b - a + 5) % 5);
  endfunction

  genvar i, o;
  generate
    for (o = 0; o < 5; o++) begin : g_output
      logic       granted;
      logic [4:0] column;
      logic [4:0] hold;
      logic [4:0] hold_next;

      assign granted   = grant[o] | grant[5+o] | grant[10+o] | grant[15+o] | grant[20+o];
      assign column    = {grant[20+o], grant[15+o], grant[10+o], grant[5+o], grant[o]};
      assign hold      = held[5*o +: 5];
      assign hold_next = held_next[5*o +: 5];

      // One turn and at most one hold per output, a hold is for the input
      // of the turn, and a held output is granted to its own input alone
      always @(*) begin
        if (live) begin
          one_turn:     assert (pointer[5*o +: 5] != 5'd0
                                && (pointer[5*o +: 5] & (pointer[5*o +: 5] - 5'd1)) == 5'd0);
          one_hold:     assert ((hold & (hold - 5'd1)) == 5'd0);
          hold_turn:    assert (hold_next == 5'd0 || hold_next == turn[5*o +: 5]);
          held_granted: assert (hold == 5'd0 || (column & ~hold) == 5'd0);
        end
      end

      for (i = 0; i < 5; i++) begin : g_input
        logic [2:0] distance;
        logic [2:0] passes;
        logic [4:0] left;

        // Grants of the output to other inputs while this input waits
        always @(posedge clk) begin
          if (!rst_n || !waits[5*i+o] || grant[5*i+o])
            wait_count[5*i+o] <= 5'd0;
          else if (granted)
            wait_count[5*i+o] <= wait_count[5*i+o] + 5'd1;
        end

        // Steps from the turn to this input
        assign distance = steps(turn[5*o +: 5], 5'(1 << i));

        // Passes left in the turn, none while the turn input is held and
        // one while its hold forms
        always @(*) begin
          if (hold == turn[5*o +: 5] && hold_next == turn[5*o +: 5])
            passes = 3'd0;
          else if (hold_next == turn[5*o +: 5])
            passes = 3'd1;
          else
            passes = 3'd2;
        end

        // Grants to other inputs still open, at most 14. Every input from
        // the turn to the one before this input costs two passes and its own
        // grant, and the turn of this input costs two passes more.
        assign left = 5'd3 * 5'(distance) + 5'(passes);

        // The bound, and the lemma that proves it by induction. The count
        // and the grants still open add up to at most 14.
        always @(*) begin
          if (live) begin
            bound: assert (wait_count[5*i+o] <= 5'd14);
            if (waits[5*i+o])
              turn_count: assert (6'(wait_count[5*i+o]) + 6'(left) <= 6'd14);
          end
        end
      end
    end
  endgenerate

  // Worst case reached
  logic worst;

  always @(*) begin
    worst = 1'b0;
    for (int k = 0; k < 25; k++)
      worst = worst | (wait_count[k] == 5'd14);
    if (live)
      worst_case: cover (worst);
  end

  // Chosen claim granted
  always @(*) begin
    if (live)
      claim_granted: assert ((chosen & ~chosen_granted) == 5'd0);
  end

  // Choice order stays a total order
  function automatic logic earlier_than (input int a, input int b);
    if (a < b)
      return order[4*a - a*(a-1)/2 + b - a - 1];
    return !order[4*b - b*(b-1)/2 + a - b - 1];
  endfunction

  always @(*) begin
    if (live)
      for (int a = 0; a < 5; a++)
        for (int b = 0; b < 5; b++)
          for (int c = 0; c < 5; c++)
            if (a != b && b != c && a != c && earlier_than(a, b) && earlier_than(b, c))
              assert (earlier_than(a, c));
  end

endmodule

bind sched fair_turns_props u_props (
  .clk            (clk),
  .rst_n          (rst_n),
  .waits          (waits),
  .grant          (grant),
  .pointer        (ptr_now),
  .turn           (turn),
  .held           (held),
  .held_next      (held_next),
  .order          (order),
  .chosen         (out_chosen),
  .chosen_granted (claim_won)
);
