// -----------------------------------------------------------------------------
// fair_turns.sv    Proof of the bound on each output's turns
// -----------------------------------------------------------------------------

// An input that requests an output at each grant of that output is granted
// it before 25 grants to other inputs. This holds for every pattern of
// requests, so the order windows, the credits and the links stay free.
// Bit 5*i+o of request and grant is input i and output o, bit 5*o+i of
// pointer is set when input i has the turn of output o, and bit 5*o+x of
// earlier is set when output x was chosen less recently than output o.
module fair_turns_props (
  input logic        clk,
  input logic        rst_n,
  input logic [24:0] request,
  input logic [24:0] grant,
  input logic [24:0] pointer,
  input logic [24:0] earlier,
  input logic [9:0]  order,
  input logic [4:0]  chosen,
  input logic [4:0]  chosen_granted
);

  logic       seen_reset = 1'b0;
  logic       live;
  logic [5:0] wait_count [25];

  always @(posedge clk)
    if (!rst_n)
      seen_reset <= 1'b1;

  assign live = seen_reset && rst_n;

  genvar i, o;
  generate
    for (o = 0; o < 5; o++) begin : g_output
      logic       granted;
      logic [2:0] more_recent;

      assign granted = grant[o] | grant[5+o] | grant[10+o] | grant[15+o] | grant[20+o];

      // Outputs chosen more recently than this one
      assign more_recent = 3'(!earlier[5*o+0] && o != 0) + 3'(!earlier[5*o+1] && o != 1)
                         + 3'(!earlier[5*o+2] && o != 2) + 3'(!earlier[5*o+3] && o != 3)
                         + 3'(!earlier[5*o+4] && o != 4);

      // One turn per output
      always @(*) begin
        if (live)
          one_turn: assert (pointer[5*o +: 5] != 5'd0
                            && (pointer[5*o +: 5] & (pointer[5*o +: 5] - 5'd1)) == 5'd0);
      end

      for (i = 0; i < 5; i++) begin : g_input
        logic [2:0] distance;

        // Steps from the turn to this input
        always @(*) begin
          distance = 3'd0;
          for (int k = 0; k < 5; k++)
            if (pointer[5*o + k])
              distance = 3'((i - k + 5) % 5);
        end

        // Grants of the output to other inputs while this input requests it
        always @(posedge clk) begin
          if (!rst_n)
            wait_count[5*i+o] <= 6'd0;
          else if (granted && (grant[5*i+o] || !request[5*i+o]))
            wait_count[5*i+o] <= 6'd0;
          else if (granted)
            wait_count[5*i+o] <= wait_count[5*i+o] + 6'd1;
        end

        // The bound, and the lemma that proves it by induction. The count is
        // at most five for each step that the turn has come towards this
        // input, plus one for each output chosen more recently.
        always @(*) begin
          if (live) begin
            bound:      assert (wait_count[5*i+o] <= 6'd24);
            turn_count: assert (wait_count[5*i+o] <= 6'd5 * (6'd4 - 6'(distance)) + 6'(more_recent));
          end
        end
      end
    end
  endgenerate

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
  .request        (request),
  .grant          (grant),
  .pointer        (ptr_now),
  .earlier        (less_recent),
  .order          (order),
  .chosen         (out_chosen),
  .chosen_granted (claim_won)
);
