.. ----------------------------------------------------------------------------
.. window_depth.rst    Runs 1 and 3, window depth from the first synthesis
.. ----------------------------------------------------------------------------

==================================
Window depth and size (runs 1, 3)
==================================

1 Cause
=======

The requirements estimate about 50,000 standard cells, the plan estimates
104,000 at W = 16, and the limits take 100,000 as the planned size with
150,000 as the most that the synthesized netlist may hold. The first
synthesis of the complete RTL at W = 16 (run 1) gave 171,416 standard cells,
70,486 of them flip-flops. The count by unit shows where the plan's estimate
was low.

=================  ======  =========  =========  ===============
Unit               Copies  Cells      Flops      Plan (cells)
=================  ======  =========  =========  ===============
class_queue        5       32,200     17,958     in ingress
link_tx            4       32,690     18,984     27,200
link_rx            4       17,623     10,836     13,200
slot_alloc         5       15,693     2,645      in ingress
tlp_parser         5       14,382     5,568      in ingress
buf_ctrl           5       12,291     7,520      in ingress
order_window       5       13,131     3,035      17,500
sched              1       14,623     769        12,000 with the
xbar               1       8,117      2,160      units below
tile_regs, other   \-      7,251      \-
=================  ======  =========  =========  ===============

Two things make up most of the difference. The queue tables hold, for each
of the 128 slots of an input, its next pointer and the 19 bits the window
needs when it loads the slot (output, length, header size, first macro,
arrival order), which is 3,328 flip-flops an input. Every ASAP7 flip-flop
has only an inverted output, and the polarity of each register is kept for
the equivalence checks, so about 25,800 inverters come with the flops.

2 Decision
==========

The window depth is the only size the plan leaves open. W = 8 gives the
count nearest the planned size, so the RTL sets W = 8 (run 3). The
reservation then leaves at most 4 window entries to non-posted requests and
2 to completions made by the tile. The scheduler and windows shrink from
32,100 to 16,200 cells, as the unit synthesis of the scheduler predicted.

==========  ===========  ===========  ============  ========  ========
W           Std cells    Logic        Flip-flops    SLVT      Run
==========  ===========  ===========  ============  ========  ========
16          171,416      99,998       70,486        3.9%      1
8           155,960      86,270       68,798        2.9%      3
==========  ===========  ===========  ============  ========  ========

3 Result
========

The corrected planned size is about 156,000 standard cells at W = 8, three
times the first estimate of the requirements, and 158,208 after the timing
fixes of runs 5 and 6. It stays above the limit of 150,000 for the
synthesized netlist by about 5%, so the size check is listed as pending. No function was removed to reach a size.
