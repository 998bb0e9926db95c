// ----------------------------------------------------------------------------
// clk_rst_tb.sv    Unit testbench of the clock roots and reset synchronizers
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module clk_rst_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    localparam int CORE_HALF = 625;
    localparam int LINK_HALF = 500;
    localparam int SCAN_HALF = 5000;
    localparam int ROUNDS    = 300;

    int    seed;
    int    errors;
    int    checks;
    int    unsigned rng_state;
    string phase;

    function automatic int unsigned rnd();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic int rnd_range(int low, int high);
        return low + int'(rnd() % unsigned'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return rnd_range(0, 99) < percent;
    endfunction

    task automatic fail(string text);
        if (errors < 20)
            $display("ERROR %0t ps: %s: %s", $time, phase, text);
        errors = errors + 1;
    endtask

    // Stimulus changes at times of 2 mod 10 ps, which no clock edge and no
    // check falls on, so that no change races an edge. The delay is never
    // zero, because a pin set after #0 in Verilator reached the nets read
    // from it only at the next time step.
    task automatic wait_ps(int delay);
        longint target;
        target = longint'($time) + delay;
        target = target + (12 - target % 10) % 10;
        if (target == longint'($time))
            target = target + 10;
        #(target - longint'($time));
    endtask

    // ========================================================================
    // Clocks, pins and the unit under test
    // ========================================================================

    logic core_clk   = 1'b0;
    logic link_clk   = 1'b0;
    logic scan_clk   = 1'b0;
    bit   core_run   = 1'b0;
    bit   link_run   = 1'b0;
    bit   scan_run   = 1'b0;
    logic scan_mode  = 1'b0;
    logic core_pin_n = 1'b1;
    logic link_pin_n = 1'b1;

    // A stopped clock finishes its high phase and stays low
    always #(CORE_HALF) if (core_run || core_clk) core_clk = ~core_clk;
    always #(LINK_HALF) if (link_run || link_clk) link_clk = ~link_clk;
    always #(SCAN_HALF) if (scan_run || scan_clk) scan_clk = ~scan_clk;

    wire core_clk_tree;
    wire link_clk_tree;
    wire core_rst_n;
    wire link_rst_n;

    clk_rst u_clk_rst (
        .core_clk       (core_clk),
        .link_clk       (link_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .core_rst_pin_n (core_pin_n),
        .link_rst_pin_n (link_pin_n),
        .core_clk_tree  (core_clk_tree),
        .link_clk_tree  (link_clk_tree),
        .core_rst_n     (core_rst_n),
        .link_rst_n     (link_rst_n)
    );

    // ========================================================================
    // Expected trees and synchronizers
    // ========================================================================

    // Each synchronizer has two stages loaded from 1 at every edge of its
    // tree. Its pin clears it in func only, since scan mode holds the clear
    // off, and in scan mode the pin is the domain reset itself.
    wire expect_core_tree = scan_mode ? scan_clk : core_clk;
    wire expect_link_tree = scan_mode ? scan_clk : link_clk;
    wire core_clear_n     = core_pin_n | scan_mode;
    wire link_clear_n     = link_pin_n | scan_mode;

    logic [1:0] core_stages;
    logic [1:0] link_stages;
    bit         core_known = 1'b0;
    bit         link_known = 1'b0;

    always @(posedge expect_core_tree or negedge core_clear_n) begin
        if (!core_clear_n) begin
            core_stages <= 2'b00;
            core_known  <= 1'b1;
        end else begin
            core_stages <= {core_stages[0], 1'b1};
        end
    end

    always @(posedge expect_link_tree or negedge link_clear_n) begin
        if (!link_clear_n) begin
            link_stages <= 2'b00;
            link_known  <= 1'b1;
        end else begin
            link_stages <= {link_stages[0], 1'b1};
        end
    end

    wire expect_core_rst_n = scan_mode ? core_pin_n : core_stages[1];
    wire expect_link_rst_n = scan_mode ? link_pin_n : link_stages[1];

    // ========================================================================
    // Checks, at 7 mod 10 ps
    // ========================================================================

    task automatic check();
        checks = checks + 1;
        if (core_clk_tree !== expect_core_tree)
            fail($sformatf("core tree %b, expected %b", core_clk_tree, expect_core_tree));
        if (link_clk_tree !== expect_link_tree)
            fail($sformatf("link tree %b, expected %b", link_clk_tree, expect_link_tree));
        if (core_known && core_rst_n !== expect_core_rst_n)
            fail($sformatf("core reset %b, expected %b (scan_mode %b, pin %b)", core_rst_n,
                           expect_core_rst_n, scan_mode, core_pin_n));
        if (link_known && link_rst_n !== expect_link_rst_n)
            fail($sformatf("link reset %b, expected %b (scan_mode %b, pin %b)", link_rst_n,
                           expect_link_rst_n, scan_mode, link_pin_n));
    endtask

    initial begin
        #7;
        forever begin
            check();
            #10;
        end
    end

    // ========================================================================
    // Steps
    // ========================================================================

    task automatic start_clocks();
        core_run = 1'b1;
        link_run = 1'b1;
    endtask

    // Modes change only with every clock low, so that no tree sees an edge
    task automatic stop_clocks();
        core_run = 1'b0;
        link_run = 1'b0;
        scan_run = 1'b0;
        wait (!core_clk && !link_clk && !scan_clk);
        wait_ps(100);
    endtask

    task automatic scan_edges(int count);
        if (count > 0) begin
            scan_run = 1'b1;
            repeat (count) @(posedge scan_clk);
            scan_run = 1'b0;
            wait (!scan_clk);
        end
        wait_ps(10);
    endtask

    task automatic enter_scan();
        stop_clocks();
        scan_mode = 1'b1;
        wait_ps(100);
    endtask

    task automatic leave_scan();
        stop_clocks();
        scan_mode = 1'b0;
        wait_ps(100);
    endtask

    // Both resets held low in func, then released past both synchronizers
    task automatic func_reset();
        start_clocks();
        wait_ps(rnd_range(0, 2000));
        core_pin_n = 1'b0;
        wait_ps(rnd_range(0, 2000));
        link_pin_n = 1'b0;
        wait_ps(rnd_range(1000, 12000));
        core_pin_n = 1'b1;
        wait_ps(rnd_range(0, 2000));
        link_pin_n = 1'b1;
        wait_ps(6000);
    endtask

    // ========================================================================
    // Directed cases
    // ========================================================================

    // Resets low in scan mode with no scan_clk edge, then straight back to
    // func: each synchronizer must still be released
    task automatic pins_low_in_scan();
        phase = "reset pins low in scan mode, no scan_clk edge";
        func_reset();
        enter_scan();
        core_pin_n = 1'b0;
        link_pin_n = 1'b0;
        wait_ps(20000);
        core_pin_n = 1'b1;
        link_pin_n = 1'b1;
        wait_ps(100);
        leave_scan();
        if (core_rst_n !== 1'b1 || link_rst_n !== 1'b1)
            fail($sformatf("back in func with the resets at %b %b, expected 1 1", core_rst_n,
                           link_rst_n));
        start_clocks();
        wait_ps(6000);
    endtask

    // Resets low across scan_clk edges and released just before the return:
    // the edges in scan mode release each synchronizer, whatever the pins
    task automatic pins_low_across_edges();
        phase = "reset pins low across scan_clk edges";
        func_reset();
        enter_scan();
        core_pin_n = 1'b0;
        link_pin_n = 1'b0;
        scan_edges(3);
        core_pin_n = 1'b1;
        link_pin_n = 1'b1;
        wait_ps(100);
        leave_scan();
        if (core_rst_n !== 1'b1 || link_rst_n !== 1'b1)
            fail($sformatf("back in func with the resets at %b %b, expected 1 1", core_rst_n,
                           link_rst_n));
        start_clocks();
        wait_ps(6000);
    endtask

    // A synchronizer still clearing when scan mode starts keeps that state
    // over the return when scan_clk has not moved it
    task automatic held_from_func();
        phase = "reset held from func across scan mode";
        start_clocks();
        wait_ps(rnd_range(0, 2000));
        core_pin_n = 1'b0;
        link_pin_n = 1'b0;
        wait_ps(5000);
        enter_scan();
        core_pin_n = 1'b1;
        link_pin_n = 1'b1;
        scan_edges(1);
        leave_scan();
        if (core_rst_n !== 1'b0 || link_rst_n !== 1'b0)
            fail($sformatf("back in func with the resets at %b %b, expected 0 0", core_rst_n,
                           link_rst_n));
        start_clocks();
        wait_ps(6000);
    endtask

    // ========================================================================
    // Random rounds
    // ========================================================================

    int returns_after_low [2];

    task automatic func_round();
        phase = "func";
        start_clocks();
        repeat (rnd_range(1, 3)) begin
            wait_ps(rnd_range(0, 6000));
            if (chance(40)) begin
                core_pin_n = 1'b0;
                wait_ps(rnd_range(100, 8000));
                core_pin_n = 1'b1;
            end
            if (chance(40)) begin
                link_pin_n = 1'b0;
                wait_ps(rnd_range(100, 8000));
                link_pin_n = 1'b1;
            end
        end
        wait_ps(rnd_range(0, 5000));
    endtask

    // The pins toggle at random across 0 to 6 scan_clk edges, and are
    // mostly high at the return to func
    task automatic scan_round();
        int edges;
        bit core_low;
        bit link_low;
        phase    = "scan mode and back";
        edges    = rnd_range(0, 6);
        core_low = 1'b0;
        link_low = 1'b0;
        enter_scan();
        fork
            repeat (rnd_range(1, 8)) begin
                wait_ps(rnd_range(10, 12000));
                core_pin_n = chance(50);
                link_pin_n = chance(50);
                core_low   = core_low | !core_pin_n;
                link_low   = link_low | !link_pin_n;
            end
            scan_edges(edges);
        join
        core_pin_n = chance(75);
        link_pin_n = chance(75);
        wait_ps(rnd_range(10, 300));
        leave_scan();
        if (core_low && core_pin_n)
            returns_after_low[0]++;
        if (link_low && link_pin_n)
            returns_after_low[1]++;
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng_state = 32'h9E37_79B9 ^ seed;
        errors    = 0;
        checks    = 0;
        phase     = "first reset";
        returns_after_low = '{0, 0};
        wait_ps(1000);

        func_reset();
        pins_low_in_scan();
        pins_low_across_edges();
        held_from_func();

        for (int round = 0; round < ROUNDS; round++) begin
            if (chance(50))
                func_round();
            else
                scan_round();
        end
        phase = "end";
        start_clocks();
        wait_ps(6000);

        if (returns_after_low[0] == 0 || returns_after_low[1] == 0)
            fail("no random return to func with a pin high after it was low in scan mode");
        $display("clk_rst: seed %0d, %0d checks, returns after a low pin %0d core, %0d link",
                 seed, checks, returns_after_low[0], returns_after_low[1]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("clk_rst: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
