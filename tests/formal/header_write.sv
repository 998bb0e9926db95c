// -----------------------------------------------------------------------------
// header_write.sv    Proof that rewriting the last header changes no read
// -----------------------------------------------------------------------------

// The header store written with the parser's write enable against one that
// writes in every cycle, with one slot tracked in each. The parser's commit
// registers follow tlp_parser: hw_valid is the commit of a TLP that keeps its
// slot, and hw_slot and hw_data are loaded at every commit, a dropped TLP's
// too. The slot rules are those of slot_alloc, the window and buf_ctrl.
module header_write (
  input logic        clk,
  input logic        rst_n,
  input logic [6:0]  tracked,
  input logic        commit,
  input logic        keep,
  input logic [6:0]  slot,
  input logic [63:0] header,
  input logic        read,
  input logic [6:0]  read_slot,
  input logic        release_slot
);

  logic        seen_reset = 1'b0;
  logic [6:0]  first_tracked;
  logic        started = 1'b0;

  // Parser commit registers
  logic        hw_valid;
  logic [6:0]  hw_slot;
  logic [63:0] hw_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      hw_valid <= 1'b0;
      hw_slot  <= 7'd0;
    end else begin
      hw_valid <= commit & keep;
      if (commit)
        hw_slot <= slot;
    end
  end

  always @(posedge clk) begin
    if (commit)
      hw_data <= header;
  end

  // The tracked word of each store
  logic [63:0] word_enabled;
  logic [63:0] word_always;

  always @(posedge clk) begin
    if (hw_valid && hw_slot == tracked)
      word_enabled <= hw_data;
    if (hw_slot == tracked)
      word_always <= hw_data;
  end

  // Life of the tracked slot: taken by a TLP that keeps it, written at the
  // next edge, read only from then on, and released after its last read
  logic live;
  logic written;

  always @(posedge clk) begin
    seen_reset    <= seen_reset | !rst_n;
    started       <= 1'b1;
    first_tracked <= tracked;
    if (!rst_n) begin
      live    <= 1'b0;
      written <= 1'b0;
    end else if (commit && keep && slot == tracked) begin
      live    <= 1'b1;
      written <= 1'b0;
    end else if (live && release_slot) begin
      live    <= 1'b0;
      written <= 1'b0;
    end else if (live && hw_valid && hw_slot == tracked) begin
      written <= 1'b1;
    end
  end

  always @(*) begin
    if (started)
      assume (tracked == first_tracked);
    assume (!(commit && slot == tracked && live));
    assume (!release_slot || written);
    assume (!(read && read_slot == tracked) || (live && written && rst_n));
  end

  // Every read of the tracked slot finds the same word in both stores
  always @(*) begin
    if (seen_reset && read && read_slot == tracked)
      assert (word_enabled == word_always);
    if (seen_reset && live && written)
      assert (word_enabled == word_always);
    if (seen_reset && live && written && hw_slot == tracked)
      assert (hw_data == word_enabled);
  end

endmodule
