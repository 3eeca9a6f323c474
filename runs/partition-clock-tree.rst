Partition clock tree
====================

The first clock tree of ``fec_port`` (run port-cts-1) came from the tree
builder with its stock latency balancing, LVT buffers from BUFx4 to BUFx12f,
clusters of 20 sinks within 20 um, and the SRAM clock pins hung on the input
net of the nearest leaf buffer after the tree was built. Setup was met at SS,
but the core_clk registers arrived between 323 and 534 ps (skew 211 ps,
against 80 ps). Per leaf net at SS:

.. code-block:: text

   leaf clknet_leaf_75_core_clk_regs    n   20 min 339 max 340
   leaf clknet_leaf_82_core_clk_regs    n   20 min 340 max 341
   ...
   leaf clknet_leaf_9_core_clk_regs     n   20 min 450 max 451
   leaf clknet_leaf_101_core_clk_regs   n   20 min 532 max 532
   leaf clknet_leaf_102_core_clk_regs   n   11 min 534 max 534

The late leaves sit behind a chain of sixteen BUFx12f that the tree builder
inserts to balance the branches behind the 16 clock gates
(``CTS-0036 inserted 16 delay buffers``), and the chain overshoots. The skew
then cost hold buffers on the scan shift paths, where QN drives the next SI
directly: 4,727 hold buffers (344.6 um2, 3.97% of the cell area), 2,980 of
them on SI pins. The worst hold path before repair was a transcoder flop at
180 ps feeding a Chien flop at 295 ps at FF.

Fix
---

``flow/scripts/clock_trim.tcl`` trims the built tree. The target of each
clock is its latest leaf. Each leaf net whose registers' mean SS arrival lies
more than half a step (10 ps) before it gets one BUFx4 in front of its leaf
buffer, or in front of its register pins when the net also feeds other
branches. The cells are legalized and the clock is timed again, up to twelve
rounds. A first version with BUFx2, no legalization between rounds and the
target taken afresh each round chased its own overshoot (the latest leaf rose
by 24 ps a round) and left legalized BUFx2 cells driving 50 fF.

The SRAM clock pins then left a long wire on a register leaf (188 ps slew at
one leaf buffer, 510 ps arrival). Each SRAM clock pin now gets a BUFx4 of its
own beside the pin.

Hold repair kept 15 ps of margin and stopped at its buffer limit
(``RSZ-0060 Max buffer count reached``) on the trimmed tree, with about half
of the SI pins under 15 ps. The margin is now 8 ps, which still covers the
4 to 6 ps that a block loses in flat timing.

Results
-------

Clock arrival at SS by the project's clock script, after the tree, the trim
and timing repair, wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk mean (ps)
     - core_clk min to max (ps)
     - core_clk skew (ps)
     - rx_clk skew (ps)
     - Hold buffers
     - Worst hold (ps)
   * - port-cts-1, stock balancing
     - 356.1
     - 323 to 534
     - 186.3 (211 by leaf)
     - 18.4
     - 4,727
     - +14.8
   * - port-cts-2, trimmed, SRAM pins on the leaf's input net
     - 408.7
     - 370.9 to 482.3
     - 111.4
     - 18.4
     - 2,727
     - +7.8
   * - port-cts-3, trimmed, SRAM pins buffered
     - 407.9
     - 370.9 to 434.5
     - 63.6
     - 9.5
     - 2,701
     - +6.9

The trim adds 706 BUFx4 cells (about 56 um2). These figures rest on
placement-estimated wires; the routed figures are in "Runs".
