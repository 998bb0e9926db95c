// -----------------------------------------------------------------------------
// fair_turns.sv    Proof of the bound on each output's turns
// -----------------------------------------------------------------------------

// An input that waits for an output in every cycle is granted it before 50
// grants of that output to other inputs. This holds for every pattern of
// waits and requests, so the order windows, the credits and the links stay
// free, and the TLP fields take every value of their width.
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
  input logic [4:0]  chosen_granted,
  input logic [4:0]  held_ready,
  input logic [4:0]  last_in,
  input logic [14:0] last_dbeats,
  input logic [14:0] in_busy,
  input logic [4:0]  in_free,
  input logic [4:0]  in_tail,
  input logic [4:0]  in_last_data
);

  logic        seen_reset = 1'b0;
  logic        live;
  logic [5:0]  wait_count [25];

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

  // Cycles from this one on in which each input is not ready, if it gets
  // no further grant: busy beats and the read turn after a data beat
  logic [2:0] not_ready [5];

  for (genvar k = 0; k < 5; k++) begin : g_in
    logic [2:0] beats;

    assign beats = (last_dbeats[3*k +: 3] == 3'd0) ? 3'd1 : last_dbeats[3*k +: 3];

    always @(*) begin
      if (last_in[k])
        not_ready[k] = (last_dbeats[3*k +: 3] == 3'd0) ? beats - 3'd1 : beats;
      else if (!in_free[k])
        not_ready[k] = in_busy[3*k +: 3] + 3'(in_last_data[k]);
      else
        not_ready[k] = 3'(in_tail[k]);
    end
  end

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
      // of the turn, and a held output goes to another input only while its
      // own input is not ready
      always @(*) begin
        if (live) begin
          one_turn:     assert (pointer[5*o +: 5] != 5'd0
                                && (pointer[5*o +: 5] & (pointer[5*o +: 5] - 5'd1)) == 5'd0);
          one_hold:     assert ((hold & (hold - 5'd1)) == 5'd0);
          hold_turn:    assert (hold_next == 5'd0 || hold_next == turn[5*o +: 5]);
          held_granted: assert (hold == 5'd0 || (column & ~hold) == 5'd0 || !held_ready[o]);
        end
      end

      // Grants to others still open in the current turn. Before the hold
      // acts there are two passes, in the cycle of the pass and the next
      // one. The held input may then still send a TLP granted up to the
      // cycle after the pass, and the output can go to others once in each
      // cycle in which that TLP keeps the input not ready, at most 7. This
      // gives 9 while no hold forms, 8 while it forms, and while the input
      // is held, its cycles not ready or none once it is ready.
      logic [3:0] turn_left;
      logic [2:0] shares;

      always @(*) begin
        shares = 3'd0;
        for (int k = 0; k < 5; k++)
          if (turn[5*o+k])
            shares = held_ready[o] ? 3'd0 : not_ready[k];

        if (hold == turn[5*o +: 5] && hold_next == turn[5*o +: 5])
          turn_left = 4'(shares);
        else if (hold_next == turn[5*o +: 5])
          turn_left = 4'd8;
        else
          turn_left = 4'd9;
      end

      for (i = 0; i < 5; i++) begin : g_input
        logic [2:0] distance;
        logic [5:0] left;

        // Grants of the output to other inputs while this input waits
        always @(posedge clk) begin
          if (!rst_n || !waits[5*i+o] || grant[5*i+o])
            wait_count[5*i+o] <= 6'd0;
          else if (granted)
            wait_count[5*i+o] <= wait_count[5*i+o] + 6'd1;
        end

        // Steps from the turn to this input
        assign distance = steps(turn[5*o +: 5], 5'(1 << i));

        // Grants to other inputs still open, at most 49. Every input from
        // the turn to the one before this input costs nine in its turn and
        // its own grant, and the turn of this input costs nine more.
        assign left = 6'd10 * 6'(distance) + 6'(turn_left);

        // The bound, and the lemma that proves it by induction. The count
        // and the grants still open add up to at most 49.
        always @(*) begin
          if (live) begin
            bound: assert (wait_count[5*i+o] <= 6'd49);
            if (waits[5*i+o])
              turn_count: assert (7'(wait_count[5*i+o]) + 7'(left) <= 7'd49);
          end
        end
      end
    end
  endgenerate

  // Worst case reached. Its bounded search runs as a check that must fail.
`ifdef WORST
  logic worst;

  always @(*) begin
    worst = 1'b0;
    for (int k = 0; k < 25; k++)
      worst = worst | (wait_count[k] == 6'd49);
    if (live)
      never_worst: assert (!worst);
  end
`endif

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
  .chosen_granted (claim_won),
  .held_ready     (held_ready),
  .last_in        (gnt_valid_q),
  .last_dbeats    (gnt_dbeats_q),
  .in_busy        (in_busy),
  .in_free        (in_free),
  .in_tail        (in_tail),
  .in_last_data   (in_last_data)
);
