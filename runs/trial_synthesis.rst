=======================================
Trial synthesis and correlator length
=======================================

The first synthesis of the full RTL at the planned 32 correlator symbols
(commit 00807b0, synthesis at the slow corner with the technology LEF, every
register kept by name) gave these counts. Buffers inserted by synthesis are
left out, and each SRAM or lane block counts as one cell.

========  ==========  =========  ======  ==================
Level     All cells   Buffers    Blocks  Standard cells
========  ==========  =========  ======  ==================
bdm_lane  17,080      446        3       16,631
bdm_top   14,522      997        7       13,518
========  ==========  =========  ======  ==================

The block total was 4 x 16,631 + 13,518 = 80,042 cells against the planned
76,000, 5.3% over. The lane was then synthesized at three shorter lengths,
each from a copy of the RTL with only the parameter's default changed.

==============  ==============  ===========
CORR_SYMBOLS    Lane cells      Block total
==============  ==============  ===========
24              16,248          78,510
26              16,401          79,122
28              16,526          79,622
32              16,631          80,042
==============  ==============  ===========

The lane falls by only about 48 cells a symbol, far less than the plan's
estimate of 170 (the delay line alone holds 32 flops a symbol). The length therefore
cannot bring the block to 76,000 within the accepted range, and 24, the
smallest length that the specification accepts, comes nearest. CORR_SYMBOLS
was set to 24 (commit c08799f), the test cases were regenerated from the
model, and all twelve bench runs passed again.

The remaining 2,500 cells over the estimate are mainly in the top (13,518
against 12,000 planned), where the record queue, the per-lane port registers
and the statistics adder pipelines account for most of the flops. No logic
was removed or added to move the count.
