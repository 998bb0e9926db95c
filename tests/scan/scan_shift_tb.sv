// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift through all 16 scan chains of a netlist
// ----------------------------------------------------------------------------
// Each flop of the kit's scan cell passes its inverted state on, so position
// i of a chain holds the bit shifted in i + 1 edges before, inverted i times.
// The reset pins toggle at random while the chains shift, which must not
// change their contents.
module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int PERIOD = 10;
    localparam int CHECKS = 16;

    `include "scan_chains.svh"

    logic        scan_clk   = 1'b0;
    logic        scan_mode  = 1'b1;
    logic        scan_en    = 1'b1;
    logic [15:0] scan_in    = '0;
    logic        core_rst_n = 1'b1;
    logic        link_rst_n = 1'b1;
    wire  [15:0] scan_out;
    int          errors     = 0;
    int          longest;
    int          shortest;
    bit          pattern [CHAINS][$];

    tl_tile dut (
        .core_clk   (1'b0),
        .link_clk   (1'b0),
        .scan_clk   (scan_clk),
        .core_rst_n (core_rst_n),
        .link_rst_n (link_rst_n),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .tile_id    (3'd0)
    );

    always #(PERIOD / 2) scan_clk = ~scan_clk;

    // Bit that position i of a chain holds after the last edge
    function automatic logic loaded(int chain, int position);
        int shifted = pattern[chain].size() - 1 - position;
        return pattern[chain][shifted] ^ position[0];
    endfunction

    task automatic check_flop(int chain, int position, logic qn);
        if (qn !== ~loaded(chain, position)) begin
            if (errors < 20) begin
                $display("chain %0d position %0d: QN %b, expected %b", chain, position, qn,
                         ~loaded(chain, position));
            end
            errors++;
        end
    endtask

    // New scan inputs while the clock is low, outputs read before each rising
    // edge; returns after the edge that takes the last bit
    task automatic shift(int cycles, bit compare);
        repeat (cycles) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int length = CHAIN_LENGTH[chain];
                int total  = pattern[chain].size();
                if (compare && total >= length) begin
                    logic expected = ~(pattern[chain][total - length] ^ ((length - 1) % 2));
                    if (scan_out[chain] !== expected) begin
                        if (errors < 20) begin
                            $display("chain %0d: scan_out %b after %0d edges, expected %b", chain,
                                     scan_out[chain], total, expected);
                        end
                        errors++;
                    end
                end
                scan_in[chain] = $urandom_range(0, 1);
                pattern[chain].push_back(scan_in[chain]);
            end
            core_rst_n = $urandom_range(0, 1);
            link_rst_n = $urandom_range(0, 1);
        end
        @(posedge scan_clk);
        #1;
    endtask

    initial begin
        longest  = 0;
        shortest = CHAIN_LENGTH[0];
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest  = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
            shortest = (CHAIN_LENGTH[chain] < shortest) ? CHAIN_LENGTH[chain] : shortest;
        end

        // Sixteen balanced chains
        if (longest - shortest > 1) begin
            $display("chain lengths %0d to %0d are not balanced", shortest, longest);
            errors++;
        end

        // Reset synchronizer flops on the chains
        for (int flop = 0; flop < RESET_FLOPS; flop++) begin
            if (RESET_FLOP_CHAIN[flop] < 0) begin
                $display("%s is on no chain", RESET_FLOP_NAME[flop]);
                errors++;
            end else begin
                $display("scan shift: %s at chain %0d position %0d of %0d", RESET_FLOP_NAME[flop],
                         RESET_FLOP_CHAIN[flop], RESET_FLOP_POSITION[flop],
                         CHAIN_LENGTH[RESET_FLOP_CHAIN[flop]]);
            end
        end

        // Load every chain, check each flop, then unload through scan_out.
        // Two flops whose places are swapped hold equal bits at one check
        // half the time, so every flop is checked on CHECKS edges in a row.
        shift(longest, 1'b0);
        for (int check = 0; check < CHECKS; check++) begin
            check_loaded();
            shift(1, 1'b1);
        end
        shift(longest + 2 - CHECKS, 1'b1);

        if (errors == 0) begin
            $display("scan shift: %0d chains, %0d to %0d flops, PASS", CHAINS, shortest, longest);
        end else begin
            $error("scan shift: %0d mismatches, FAIL", errors);
        end
        $finish;
    end

endmodule
