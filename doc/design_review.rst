=============
Design review
=============

The architecture plan was reviewed by reading before any design work. The
reviewers had no part in the plan and worked concrete cases through it step by
step, and every finding below comes with its failing case. A second reading of
the fixed plan found four more cases (S1 to S4). Every fix is part of the
specification, and no target was relaxed. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The correction stage releases 80 bits a cycle and the packer emits 64.
       On every corrected codeword at 50G about 970 bits (two 513b blocks)
       reach the transcoder with nowhere to wait.
     - serious
     - Credit flow control. The transcoder has an eight-row queue and the
       decode side commits a row only with a credit. A codeword then takes about
       85 cycles, the first corrected row stays at cycle 70 and the codeword
       buffer peaks at about 112 of 128 rows.
     - test=workload (eight ports at 50G, back-to-back codewords with 0 and 15
       errors, checked bit for bit against the model), test=capacity, and the
       transcoder's assertion that no row arrives on a full queue
   * - R2
     - No cfg_clk or phase reached the AXI boundary. The divider's phase after
       ``rst_n`` is arbitrary, so a fabric dividing core_clk itself is one core
       period off half the time, and an input arrives about 94 ps late.
     - serious
     - ``cfg_clk_out`` forwards cfg_clk as a generated clock on the port, and
       the AXI ports are timed against it.
     - Sign-off timing with the generated clock on ``cfg_clk_out``, and
       test=axi with the master clocked from ``cfg_clk_out`` and ``rst_n``
       released at both core_clk parities
   * - R3
     - Each side of the input FIFO reset only its own pointer. ``rx_rst_n``
       alone with the write pointer at 45 and the read pointer at 43 lets the
       reader walk 19 stale rows, and a port without rx_clk keeps a random
       write pointer after ``rst_n``.
     - serious
     - The FIFO is reset as one unit. Each side's reset crosses to the other,
       both pointers are held at zero while either side is in reset, and the
       minimum reset lengths cover the handshake at 25G.
     - test=resets (each reset alone and together, in mid-codeword, at the
       minimum lengths, rx_clk held still from random and all-ones states) and
       tests/formal/rx_fifo.sby (every row read was written after the last reset
       of either side)
   * - R4
     - A bypass change in traffic moves the elastic store's level by about 132
       words of its 128, and left the first bypassed codewords about 136 cycles
       behind against the limit of 6.
     - serious
     - Rate and bypass change only through a port restart. The restart empties
       the FIFO, the buffer, the pipeline and the elastic store, and the
       specification states the loss.
     - test=restart, test=rates, test=bypass (latency of every bypassed row)
       and the latency unit bench in tests/latency/
   * - R5
     - A 70 x 140 um partition cannot hold 56%. The plan's own sum was 10,147
       um2 against 9,800, and a 1 um halo cut the rows where the SRAM hold
       buffers go.
     - serious
     - Utilization is defined (cells and taps over the core less the macros,
       56% within one point) and the partition is sized at about 75 x 144 um,
       the die at about 664 x 200 um. Rows run up to each macro's pin edge.
     - The CI floorplan check at global placement, the runs/ record of the
       first placement, and the final layout
   * - R6
     - Every partition flop was held to a 50 ps insertion window while 80 ps of
       skew was allowed in a partition, so a legal tree could miss the window.
     - serious
     - Insertion delay is the mean arrival over a domain's flops at SS, 545 to
       595 ps for core_clk at the partition flops.
     - The clock report (mean, minimum and maximum arrival per domain for all
       eight copies, flat) and the runs/ record of the first clock tree
   * - R7
     - Counting cfg_clk's 420 ps from the core_clk pin forced at least 75 ps of
       skew on the 2:1 cfg/core paths, with several hold buffers a bit.
     - minor
     - cfg_clk's insertion counts from the divider's output cell, and its tree
       is built to the latency of the core_clk flops it exchanges data with.
     - Flat timing at FF on the cfg/core paths and the top's hold-buffer table
       by cause
   * - S1
     - With the divider held by ``rst_n``, cfg_clk and ``cfg_clk_out`` stop
       during reset, so no cfg flop sees its synchronous reset and the AXI
       outputs are unknown.
     - serious
     - The divider runs freely. A one-cycle pulse clears it at the start of the
       core reset, and the AXI ready outputs are forced low from the moment
       ``rst_n`` falls.
     - test=resets (``rst_n`` at its minimum length), test=axi (an access in
       the first cycle after reset) and the four-state reset simulation
   * - S2
     - In capture, scan_clk reaches the core, cfg and rx flops together through
       trees of different insertion, and neither timed mode covers it, so
       capture-mode hold is unchecked.
     - serious
     - Two capture clock gates in ``clock_ctrl``, one on the scan legs of the
       core and cfg root muxes (select ``scan_in[0]``) and one on the
       partitions' ``scan_clk`` pins (select ``scan_in[1]``), so that a
       pattern pulses the core and cfg domains or the rx domains, and no
       crossing between rx and core launches and captures on one pulse. Core
       and cfg share a group because they do not race: the cfg scan clock is
       taken from the core register tree. Capture is timed for each group
       alone.
     - ``make check-capture`` (each group at SS and FF, each level and flat),
       the scan pulse assertions in ``clock_ctrl`` (shift and capture),
       test=scan_capture and the capture test of ``make scan-top``
   * - S3
     - Latching rate and bypass at each codeword's first row contradicts the
       restart rule and lets a bypassed codeword overtake a corrected one.
     - serious
     - Rate and bypass are sampled only when the port's core side leaves reset.
     - test=restart and test=rates (a rate or bypass write without a restart
       changes nothing)
   * - S4
     - An elastic store read from its first word runs at the edge of
       underflow. At 50G a codeword gives about 80 words in 81 cycles and then
       nothing for about 28, while the mapper drains 0.737 words a cycle.
     - serious
     - The store starts at 64 words and stays started until the next restart.
     - test=workload (no underflow at either rate), test=restart and
       test=errors (elastic store overflow and underflow)

The other error cases of the specification (misplaced and missing
``cw_start``, FIFO overflow) are covered by test=errors, and the uncorrectable
codewords of both kinds by test=uncorrectable.

The review found these parts of the plan sound: the syndrome schedule, the
solver's 60 cycles, the Chien start at positions 543 and 527, the error-value
form, the 70-cycle correcting latency, the 5-cycle bypass path, the 32-row FIFO,
the widths of both macros, the elastic store's ripple of about 21 words while
correcting, and the joining of 32 partition chains into 16.

Review of the grown partition
=============================

The partition came out of its first synthesis at more than twice the planned
cell count, and the outline, the die, the clock trees and the power grid were
redone around it. The changed plan was read again in the same way, by a
reviewer who had no part in it and was given the requirements and the plan
alone. Delays below are the reviewer's estimates from the kit's Liberty and
wire data, and nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The farthest partition's core_clk pin lies about 808 um from the
       core_clk pin at the west end. A BUFx12f line on M6 at SS gives at best
       about 41 ps per 100 um, and 49 ps with a buffer every 60 um as the plan
       asks. With the clock mux and the partition's own tree of up to 294 ps,
       the partition flops arrive no earlier than about 660 ps, and about
       725 ps under the plan's rules, against 595 ps.
     - serious
     - Met in run top-n4 after four attempts. The levels are budgeted apart
       (about 340 ps at the top and 230 ps in the partition), the die is
       narrower (T3), and the trunk runs on M6 and M7 with SLVT buffers and
       a driver for each side of every midpoint. The partition flops arrive
       at 566.2 to 584.1 ps, the partition's own tree taking some 240 ps
       from its pin. The window stays as the specification gives it.
     - ``make check-clocks-flat`` (insertion per copy and skew over the
       hierarchy)
   * - T2
     - The partition synthesizes to about 60,000 cells against the estimate of
       26,000, at the smallest error-value unit count allowed, so the block
       holds about 530,000 placed cells against the 220,000 of the
       specification.
     - minor
     - The sign-off size bar is met, since it counts against 52,000 cells for
       the partition and 24,000 for the top. A smaller Chien search (an
       evaluator of 15 terms in place of the 30-term auxiliary polynomial,
       about a third fewer constant multipliers) is left for a later RTL
       revision, because the RTL is frozen.
     - Synthesis cell count in the sign-off ``size`` figure
   * - T3
     - The die is 3.55:1 in the plan's estimate (3.68:1 as built), and a lower
       top strip makes it longer, not squarer. The strip cannot go much below
       42 um, because the 33.6 um memories are never rotated.
     - minor
     - Open. A partition of the same area at about 90 x 206 um gives a die of
       about 787 x 262 um (3.0:1) and shortens the core_clk branch by about
       65 um. It needs a new floorplan of both levels. The plan no longer
       suggests a lower strip.
     - The die outline in the run records
   * - T4
     - Cells and taps cover 49.95% at global placement, and the full growth
       reserve of 15% would bring them to 57.3%, outside 56% within one
       point.
     - minor
     - None needed. Less than the reserve was used, and the final layouts
       read 56.08% (port-eco-2).
     - ``make check-utilization`` on the final layout
   * - T5
     - No top register is clocked by rx_clk_i, so the top's rx budgets count
       from the pin, while the partition's fast model holds its rx tree as a
       hold time. Every one of the 656 rx inputs then needs its hold delay at
       the top, about twice the top's 8% budget.
     - serious
     - Open. The top's minimum input delay is the specification's (0%), so the
       delay must go inside the partition. Its constraints are to count the
       rx inputs' minimum from the rx_clk pin, so that its own hold repair
       places the delay, which moves the buffers into the partition's budget.
       This needs a new layout of both levels.
     - ``make check-hold`` (hold-buffer area by cause, per level)
   * - T6
     - The plan gave the partition's core_clk latency as 294 ps in one place
       and about 330 ps in another, said the divider toggles on the core root
       where it is clocked from the register tree, and still held the first
       die estimate as current.
     - minor
     - The plan now gives one figure and one description of each.
     - This document and the plan

This reading found these parts of the changed plan sound: the outline
arithmetic, the channels and macro orientations, the pin pitch of the south
and north edges, the area of the top strip, the north and west port budgets,
the 2:1 cfg_clk and core_clk paths, the rx_clk and cfg_clk insertion, the
partition's hold buffers, the scan lockups, the latency and throughput
budgets, the memory powers and the split of the drop limit between the
levels, and the SLVT share.

Review of the second layout plan
================================

The second layout of both levels changes the outline, the clock budgets of
the levels, the rx inputs' hold and the trees. A first reading of its budgets
found the four cases below (K1 to K4), which were fixed in the plan before it
was read again by a reviewer who was given the requirements and the plan
alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The outline was first given as a die of about 82 x 205 um. Its rows
       then hold about 8,950 um2 of cells and taps at 59%, outside 56% within
       one point.
     - minor
     - 82 x 205 um is the core, and the die is 86.40 x 208.44 um with its
       margins (18,009 um2 in run port-n1, goal 18,500 um2).
     - ``make check-port`` (floorplan and utilization at placement) and
       ``make check-utilization`` on the final layout
   * - K2
     - A partition tree balanced to its mean cannot reach 230 ps. The trim
       lifts every leaf to the latest one, so the mean lies within a few
       picoseconds of the latest leaf, which was about 335 ps.
     - serious
     - The partition's budget is set by its latest leaf (about 250 ps, mean
       about 230 ps), and the tree is restructured from a stage-by-stage
       estimate: the clock gates are fed beside the root buffer instead of
       at the leaves.
     - ``make check-clocks-port`` and ``make check-clocks-flat``
   * - K3
     - The partition's rx minimum was first to count from its pin at 0%
       plus the top's data wire. The top's rx_clk branch delays the
       partition's clock as well, so that figure overstates the earliest
       data by the branch's delay.
     - serious
     - The minimum is 0% at the block's pins, plus the top's data wire, less
       the top's rx_clk branch. The branch is a plain wire, so both terms are
       under 1 ps.
     - Sign-off ``slack`` (hold at FF) of both levels, and ``make
       check-flat``
   * - K4
     - The cfg_clk divider was counted as a core_clk sink of the 100 ps
       window. It must clock early by the cfg tree's latency and its own
       clock-to-output delay, some 400 ps before the core flops, so no tree
       can hold it inside the window.
     - serious
     - The divider is the cfg tree's root and no skew sink. The plan says so
       and gives the reason, and the skew figure leaves it out.
     - ``make check-clocks-flat`` (skew over the hierarchy without the
       divider)

The second reading found eight more cases (L1 to L8). Its delays are hand
estimates from the kit's Liberty and wire data. Where a run has since measured
the same quantity, the figure and the run are given with the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A BUFx16f stage of 120 um on M6 takes 48 to 52 ps at SS, not 37 ps,
       so the trunk reaches the partition pins at 350 to 400 ps and the
       partition flops at 600 to 670 ps, over the 595 ps ceiling.
     - serious
     - Confirmed on placement estimates: stages of 100 um took about 48 ps
       and reached the pins at 473 ps (run top-n1 at the tree stage). The
       stages are now 200 um long, since the buffer's own delay dominates,
       and the trunk's wires take twice the spacing. Twice the width is no
       width that the kit allows on M4 to M7. Whether the
       window is met is judged on the routed layout, and the row stays open
       until it is.
     - ``make check-clocks-flat``; the run record of the second layout
   * - L2
     - The stage-by-stage estimate covers a free register near the pin. The
       gated registers (about 250 to 340 ps) and the free registers in the
       south corners (about 245 to 265 ps) set the latest leaf.
     - serious
     - Partly open. The tree builder's own balancing is off, so it adds no
       delay chains, and the plan no longer says otherwise. The gates are
       fed beside the root buffer; the gated trees below them stay as built.
       At the tree stage of run port-n1 the latest leaf lay at 348 ps on
       placement estimates, against 408 ps for the clean-checkout run.
     - ``make check-clocks-port`` and ``make check-clocks-flat``
   * - L3
     - The trim's step (a BUFx4, about 30 ps at SS) is larger than its 10 ps
       window, so a rule that chases the latest leaf never settles.
     - minor
     - The trim's target is the latest leaf before it, fixed, and only early
       leaves move, so it ends. In run port-n1 it ended after four rounds
       with the leaves at 338 to 374 ps (mean 353 ps) on placement
       estimates. The plan now states the spread after the trim.
     - The tree stage's log of each run
   * - L4
     - The top aims at 570 ps while the table gave 330 + 230 = 560 ps, and a
       timing model holds the least and the greatest clock tree path, not a
       mean.
     - minor
     - The top delivers about 340 ps. The plan's "mean of the model's clock
       tree path" is the mean of those two figures, which the flow reads.
     - This document and the plan
   * - L5
     - The lockup latch between two partitions has no stated clock, and
       beside the driven partition's scan input it stands 210 to 300 um from
       any core_clk net.
     - minor
     - None needed. The latch is a sink of the top's tree on the column tap
       nearest it, which lies beside the same partition's pin.
     - Sign-off ``electrical`` and ``clocks`` at the top
   * - L6
     - 8,950 um2 of cells and taps had no source, and the plan's own growth
       reserve gave 57.0 to 59.6% on the new core.
     - serious
     - The plan now derives it from the clean-checkout run (8,854 um2 of
       cells and taps for 8,056 um2 at synthesis, 9.9%) plus about 1% for
       the rx hold delay. At placement run port-n1 projects 55.3%.
     - ``make check-port`` and ``make check-utilization``
   * - L7
     - The divider's tap rule left out its clock-to-output delay and output
       cell, about 100 ps at SS.
     - minor
     - The flow counts the cfg tree from the divider's clock pin, which
       includes both, and the plan says so. A cfg tree that still lands late
       moves the divider to an earlier tap.
     - The tree stage's log, and ``make check-clocks-flat`` (cfg against
       core insertion)
   * - L8
     - A BUFx4 driving a 25 fF SRAM clock pin clocks the macro about with
       the registers or later, not early as the plan said.
     - minor
     - Confirmed: in the clean-checkout run the partition's macros came
       39 ps after its registers' mean in the flat layout. The plan now
       says so, and the hold repair at the macro pins covers it. A larger
       buffer fed one level higher is left for a later layout.
     - ``make check-clocks-flat`` (SRAM pins) and ``make check-hold``
