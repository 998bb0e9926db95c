// ----------------------------------------------------------------------------
// class_queue.v    Per-class queues of one input, linked over slots
// ----------------------------------------------------------------------------
module class_queue (
    input              clk,
    input              rst_n,
    input              scan_en,

    // Entry from the parser
    input              enq_valid,
    input      [1:0]   enq_queue,
    input      [6:0]   enq_slot,
    input      [10:0]  enq_info,

    // Heads to the ordering window
    output     [3:0]   head_valid,
    output     [115:0] head_info,
    input      [3:0]   head_pop
);

    // An element in the table and the second registers is
    // {seq[7:0], first, four_dw, length[5:0], out[2:0], slot[6:0]}, the
    // length in payload DWs. Heads hold it expanded to the head_info fields.
    // Each table row holds the element that follows its own slot, so a pop
    // reads one row and needs no second lookup.

    // ------------------------------------------------------------------------
    // Arrival order
    // ------------------------------------------------------------------------
    reg  [7:0]   seq;

    always @(posedge clk) begin
        if (!rst_n) begin
            seq <= 8'd0;
        end else if (enq_valid) begin
            seq <= seq + 8'd1;
        end
    end

    wire [25:0]  enq_element = {seq, enq_info, enq_slot};

    // ------------------------------------------------------------------------
    // Ageing of held NP and TCPL heads
    // ------------------------------------------------------------------------
    // A TLP's age is seq less its arrival number. A queued P or CPL TLP stays
    // below age 128, but an NP or TCPL TLP held back by its window cap does
    // not, and mod 256 it would then compare as young. The classes of the
    // last 127 arrivals show when such a TLP turns 128, each old count holds
    // how many queued TLPs of its class are that old, and an old head carries
    // seq less 128, older than every other head.
    reg  [253:0] recent;
    reg          recent_full;
    reg  [7:0]   np_old;
    reg  [7:0]   tcpl_old;
    wire         recent_clk;

    clk_gate u_recent_gate (
        .clk     (clk),
        .en      (enq_valid),
        .test_en (scan_en),
        .gclk    (recent_clk)
    );

    always @(posedge recent_clk) begin
        recent <= {recent[251:0], enq_queue == 2'd3, enq_queue == 2'd1};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            recent_full <= 1'b0;
        end else if (enq_valid && seq == 8'd126) begin
            recent_full <= 1'b1;
        end
    end

    wire         np_aged   = enq_valid & recent_full & recent[252];
    wire         tcpl_aged = enq_valid & recent_full & recent[253];
    wire [7:0]   seq_next  = seq + {7'd0, enq_valid};
    wire [7:0]   old_seq   = {~seq_next[7], seq_next[6:0]};

    // ------------------------------------------------------------------------
    // Link table, one clock-gated row per slot
    // ------------------------------------------------------------------------
    reg  [6:0]   tail [0:3];
    reg  [3:0]   head_live;
    reg  [3:0]   second_live;
    reg  [28:0]  head_element   [0:3];
    reg  [25:0]  second_element [0:3];

    wire [6:0]   enq_tail       = tail[enq_queue];
    wire         enq_two_live   = head_live[enq_queue] & second_live[enq_queue];
    wire         table_write    = enq_valid & enq_two_live;

    wire [25:0]  row [0:127];

    genvar r;
    generate
        for (r = 0; r < 128; r = r + 1) begin : g_row
            wire         row_clk;
            reg  [25:0]  element;

            clk_gate u_row_gate (
                .clk     (clk),
                .en      (table_write & (enq_tail == r)),
                .test_en (scan_en),
                .gclk    (row_clk)
            );

            always @(posedge row_clk) begin
                element <= enq_element;
            end

            assign row[r] = element;
        end
    endgenerate

    // One pop a cycle, so one read port serves all queues
    wire [6:0]   pop_second_slot = ({7{head_pop[0]}} & second_element[0][6:0]) |
                                   ({7{head_pop[1]}} & second_element[1][6:0]) |
                                   ({7{head_pop[2]}} & second_element[2][6:0]) |
                                   ({7{head_pop[3]}} & second_element[3][6:0]);
    wire [25:0]  row_read        = row[pop_second_slot];

    // Sizes from the length: data beats, link FIFO entries, data credits
    function [28:0] expand;
        input [25:0] element;
        reg   [6:0]  length;
        reg   [6:0]  beats;
        reg   [6:0]  credits;
        reg   [6:0]  dwords;
        begin
            length  = {1'b0, element[15:10]};
            beats   = length + 7'd7;
            credits = length + 7'd3;
            dwords  = length + (element[16] ? 7'd11 : 7'd10);
            expand  = {element[25:17], credits[5:2], dwords[5:3], beats[5:3], element[9:0]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Head, second and tail of each queue
    // ------------------------------------------------------------------------
    wire [3:0]   popped = head_pop & head_live;
    wire [7:0]   np_old_next;
    wire [7:0]   tcpl_old_next;

    assign np_old_next   = np_old + {7'd0, np_aged} - {7'd0, popped[1]};
    assign tcpl_old_next = tcpl_old + {7'd0, tcpl_aged} - {7'd0, popped[3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            np_old   <= 8'd0;
            tcpl_old <= 8'd0;
        end else begin
            np_old   <= np_old_next;
            tcpl_old <= tcpl_old_next;
        end
    end

    // The counts are signed, since a young TLP popped before it ages counts
    // below zero. The head after this edge is old when the next count is
    // above zero, chosen from flags of the register so that the pop from the
    // window only selects.
    wire [3:0]   head_old;
    wire [2:0]   np_above;              // count above -1, 0 and 1
    wire [2:0]   tcpl_above;

    assign np_above   = {~np_old[7] & |np_old[6:1], ~np_old[7] & |np_old[6:0], ~np_old[7]};
    assign tcpl_above = {~tcpl_old[7] & |tcpl_old[6:1], ~tcpl_old[7] & |tcpl_old[6:0], ~tcpl_old[7]};

    assign head_old[0] = 1'b0;
    assign head_old[1] = popped[1] ? (np_aged ? np_above[1] : np_above[2])
                                   : (np_aged ? np_above[0] : np_above[1]);
    assign head_old[2] = 1'b0;
    assign head_old[3] = popped[3] ? (tcpl_aged ? tcpl_above[1] : tcpl_above[2])
                                   : (tcpl_aged ? tcpl_above[0] : tcpl_above[1]);

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_queue
            wire enq         = enq_valid & (enq_queue == q);
            wire pop         = popped[q];
            wire second_last = second_element[q][6:0] == tail[q];

            wire [28:0] second_head = expand(second_element[q]);

            always @(posedge clk) begin
                if (!rst_n) begin
                    head_live[q]   <= 1'b0;
                    second_live[q] <= 1'b0;
                    tail[q]        <= 7'd0;
                end else begin
                    if (enq) begin
                        tail[q] <= enq_slot;
                    end

                    if (pop) begin
                        if (second_live[q]) begin
                            head_live[q] <= 1'b1;
                        end else begin
                            head_live[q] <= enq;
                        end
                        if (second_live[q] && !second_last) begin
                            second_live[q] <= 1'b1;
                        end else begin
                            second_live[q] <= second_live[q] & enq;
                        end
                    end else if (enq) begin
                        if (head_live[q]) begin
                            second_live[q] <= 1'b1;
                        end else begin
                            head_live[q] <= 1'b1;
                        end
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    head_element[q] <= 29'd0;
                end else if (head_old[q]) begin
                    if (pop) begin
                        head_element[q] <= {old_seq, second_head[20:0]};
                    end else begin
                        head_element[q][28:21] <= old_seq;
                    end
                end else if (pop) begin
                    if (second_live[q]) begin
                        head_element[q] <= second_head;
                    end else begin
                        head_element[q] <= expand(enq_element);
                    end
                end else if (enq && !head_live[q]) begin
                    head_element[q] <= expand(enq_element);
                end
            end

            always @(posedge clk) begin
                if (pop) begin
                    if (second_live[q] && !second_last) begin
                        second_element[q] <= row_read;
                    end else begin
                        second_element[q] <= enq_element;
                    end
                end else if (enq && head_live[q] && !second_live[q]) begin
                    second_element[q] <= enq_element;
                end
            end

            assign head_valid[q]           = head_live[q];
            assign head_info[29*q+28:29*q] = head_element[q];
        end
    endgenerate

endmodule
