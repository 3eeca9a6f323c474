Second full pass
================

The partition kept its routed layout of port-route-2 and got a second ECO
round on extracted parasitics (run port-eco-2). The top was rebuilt from
synthesis on the current RTL with one reset synchronizer per column (run
top-route-2). Both levels went through the sign-off command in both modes.

Partition, port-eco-2
---------------------

The first ECO round repaired on wires estimated from the global route, and
sign-off then found 17 slew misses at FF and one hold miss of 0.85 ps. A
session of its own now extracts the first round's database
(``flow/scripts/extract.tcl``, with the platform's cut resistances), and the
second round reads that SPEF at SS, TT and FF. It saw the same 17 pins, which
all hang on one net, and the hold miss.

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   eco: 0 port buffers, 86 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Sign-off (``signoff run signoff/fec_port.toml --record``, runs/signoff.csv):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   SIGNOFF OPEN fec_port (not signed off): 25 passed; open: rtl, ir

.. list-table:: Partition figures
   :header-rows: 1

   * - Figure
     - port-route-2 with one ECO round
     - port-eco-2
   * - Setup slack at SS
     - +9.3 ps
     - +9.7 ps
   * - Hold slack at FF
     - -0.85 ps (1 endpoint)
     - +5.3 ps
   * - Pins over the slew limit at FF
     - 17
     - 0
   * - Router and deck violations
     - 0, 0
     - 0, 0
   * - IR drop on VSS
     - 1.75%
     - 1.75%
   * - Hold buffers (own check)
     - 2.41%
     - 2.64%
   * - Utilization (own check)
     - 55.95%
     - 56.08%

The first sign-off run of this layout failed on ``slack`` and ``electrical``
only because their pending rows had nothing left to cover. With the rows
removed the verdict is OPEN. The drop on VSS at the east FIFO macro and the
``rtl`` check's unproved points are still open.

The own clock check had counted the four scan lockup latches with the rx
flops. One of them arrives at 82 ps, 75 ps before any rx flop, and made the
101.8 ps of rx_clk skew. The specification defines skew over a domain's
flops, so the latches are now reported apart. Over the 111 rx flops the skew
is 27.4 ps (156.6 to 184.1 ps).

.. list-table:: Own clock check of the partition at SS, from its pins
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean
     - Min
     - Max
     - Skew
   * - core_clk
     - 5,458 flops
     - 332.3 ps
     - 312.5 ps
     - 359.5 ps
     - 47.0 ps
   * - rx_clk
     - 111 flops
     - 162.8 ps
     - 156.6 ps
     - 184.1 ps
     - 27.4 ps
   * - rx_clk
     - 4 lockup latches (not judged)
     - 142.4 ps
     - 82.3 ps
     - 163.6 ps
     - 81.2 ps

The scan shift simulation of the four chains passes on the sign-off netlist.

Top, top-route-2
----------------

The top was synthesized from the RTL with one core reset synchronizer per
column, kept as a level of hierarchy (``column_reset``) so that synthesis
cannot merge the eight into one. The west pins now stay on the top strip, so
the core clock mux beside ``core_clk`` sits on the strip's rows instead of
inside partition 0, and each scan output has one driver. The outline is the
one of top-route-1: die 839.81 x 228.42 um, partitions stepped by 105.41 um.

Clock tree. The first tree of this pass balanced the branches at SS, but at
FF the partition branch, with repeaters every 150 um and long M6 wires, kept
0.78 of its SS delay while the register tree kept 0.6, and the cfg tree,
delayed by a chain of BUFx4 at the divider, kept 0.5. Hold repair with SS and
FF in one session also chased misses of up to 350 ps that came from OpenSTA
giving the generated clocks' capture side their SS latency at FF, and ran
out of buffers (RSZ-0060 after 6,633). The changes:

* every clock net of the top is buffered at least every 60 um;
* the cfg divider, and each elastic store's SRAM, are clocked from taps on the
  register tree instead of delay chains or the nearest leaf;
* the clock wires are estimated at M6, where top-route-1 had routed 711 of
  the partition branch's 1,138 um;
* hold is repaired with one corner loaded a session.

.. list-table:: Top hold at FF at the clock stage, FF alone loaded, before repair
   :header-rows: 1

   * - Tree
     - Endpoints missing hold
     - Worst
   * - 150 um repeaters, cfg delay chain
     - 1,596
     - -185 ps
   * - 60 um repeaters, divider and SRAM taps
     - 1,632 (640 of them rx inputs of the partitions, about 50 ps each)
     - -69 ps (rx inputs), -6.5 ps after repair

The partitions' rx inputs need about 50 ps at FF before their pins, because
a partition's rx flops see rx_clk some 90 ps (FF) after its pin while the
data may change at the pin's edge. The partition's own sign-off does not show
this, since its port budgets count from its own tree.

ECO. A first ECO round with SS, TT and FF in one session stopped in detailed
routing (DRT-1231, a pin left without an access point, which ends the
session). The ECO now runs two sessions on the routed layout's extracted
parasitics: SS (99 port buffers, slew on placement estimates, 561 hold
buffers, and a scan_clk gate of its own for the cfg clock mux, fed from a
register tree tap at 511.8 ps and four BUFx4), then FF (40 hold buffers),
which routes every net again from the guides and ended with no violation.
The first sign-off run of this layout, before the SS session existed, had
missed hold at SS by 68 ps on 284 endpoints, and shift-mode hold by 529 ps
on the cfg registers, which saw scan_clk straight from its pin.

Sign-off of the final layout (``signoff run signoff/fec_top.toml --record``):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  bench        21 of 21 items passed
   FAIL  gatesim      0 of 18 items passed
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        35 of 39 items passed
           fail hold/func/SS: -0.007273 ns (at least 0), lane_ready[7] to g_column[7].u_es.request$_SDFF_PP0_/D; 3 of 9073 endpoints miss
   FAIL  equiv        5 of 6 items passed
   FAIL  rtl          5 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  clocks       11 of 13 items passed
   FAIL  constrained  17 of 19 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VSS: 6.9686 % (at most 1.8), 48.8 mV at u_port0 (50.52, 97.201)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 387 of the die's 1932 windows; --seed draws others
   SIGNOFF FAIL fec_top (not signed off): 20 passed; failed: gatesim, equiv, rtl, ir, slack, clocks, electrical, constrained; open: levels

What the misses show:

* ``gatesim``: every run of the synthesized and of the final netlist stops at
  471 ns, from each of the three random starts, on the transcoder's
  ``message_end`` assertion in partition 5, which the top's netlist simulates
  from its RTL. The RTL bench passes all 21 runs and the partition's own
  gate-level runs pass. The RTL bench was then run by hand from the same
  random start (``+verilator+rand+reset+2``, seed 1): it stops at the same
  471 ns on ``row_ctrl``'s occupancy assertion in port 0. The fault therefore
  lies in the RTL's behaviour from a random initial state, which the bench's
  own runs, started from zeros, do not exercise. Its cause was not found in
  this pass, and it keeps the RTL from being frozen.
* ``ir``: 5.20% on VDD and 6.97% on VSS, in the middle of the partitions. The
  top's partition grid only connects M5 to M6, and the core grid's straps stop
  at the partitions, so each partition is fed from its north and south edges
  through its own M5 straps. The grid needs straps over the partitions.
* ``slack``, ``electrical``: six hold endpoints of 1 to 7.3 ps, the slew of the
  shared scan_clk gate of the core clock mux (415 ps) and of one lockup latch
  (341 ps), and one port buffer over its load. A last ECO round was not run.
* ``clocks``: 42 pins of the counters' gated clocks over 60 ps at TT
  (81 ps). The tree builder made these leaves and no stage repairs them.
* ``equiv``, ``rtl``: the 32 partition scan inputs that stitching wires, which
  the RTL and the synthesized netlist tie low.
* ``constrained``: in shift mode the partition enters through its functional
  timing view, so the top's scan inputs are untimed there.

The run that came before it, on the same layout before the ECO's SS session,
missed hold by 68 ps at SS and 529 ps in shift mode, and showed the
``s_axi_bvalid``, ``rvalid`` and ``wready`` nets with two drivers and a loop,
which came from the output port buffers leaving the port's name on the
inner net. The ECO now keeps the port on its own net.

Own checks on the top, from the sign-off run's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - SLVT share
     - 6.18% (1,643 of 26,599)
     - pass
   * - Hold buffers by cause
     - 15.08% (macro pin 12.40, other 1.33, scan shift 1.28, crossing 0.08)
     - miss (8%)
   * - core_clk at the partition flops, from the top's pin
     - mean 828 to 883 ps in the eight copies, skew 47.0 ps in each
     - miss (545 to 595 ps)
   * - core_clk over the hierarchy
     - 484 to 910 ps (top registers 484 to 800, mean 748)
     - miss (100 ps skew)
   * - rx_clk, each copy
     - mean 168 ps, skew 27.4 ps over the flops
     - pass
   * - cfg_clk from the divider's buffer
     - mean 136.7 ps, 120.5 to 169.6 ps
     - pass
   * - Scan shift, 16 chains of 3,023 to 3,025 flops through pairs of partitions
     - every chain delays and inverts as its length says
     - pass, on the netlist before the ECO's SS session
   * - Flat timing, four sessions
     - setup +1.2 ps at SS (func) and +2,548 ps (shift); hold misses of up to
       87 ps at FF, all on output ports among the reported paths
     - miss

The scan shift simulation of the top ran on the first netlist of this layout.
The ECO's SS session that followed added hold buffers and port buffers but
changed no chain, and the simulation was not run again.

The flat sessions first read the partitions' rx_clk to core_clk crossings
and, in shift mode, their synchronizers' first stages as timed paths, since
the top's constraints carry none of the partition's exceptions (-799 ps
setup, -500 ps hold). The flat check now applies those exceptions. What
remains are output ports (``lane_data`` at FF, ``s_axi_rdata`` in shift),
whose budgets the flat session counts from the mean arrival over every flop,
partitions included, about 100 ps after the top's registers that sign-off
counts from. The sign-off run of the top, with its own budgets, misses hold on
six endpoints only.

Stages 2 to 6 of the partition's build folder were run again by an unintended
``make power-feed``, whose prerequisites reach back through the top's
synthesis to the partition. Its routed, ECO and final databases, views and
GDS were not touched, and the sign-off figures above come from them. The
partition's chain list was rewritten by that run with the same chain lengths.
