=================
Integration notes
=================

``fec_top`` decodes eight 25G/50G Ethernet RS-FEC streams and re-transcodes
them to 513b blocks for the OTN mapper. The muxponder chip places it as a hard
macro four times. Each copy takes eight receive ports from the PCS on its
south edge and hands eight 64-bit lanes to the mapper on its north edge. The
west edge carries the AXI4-Lite registers, core_clk, the chip reset and the
scan ports. Inside the block, eight ``fec_port`` partitions stand in one row
along the south edge, and the top level with its eight elastic store memories
fills a strip above them. The kit is ASAP7. Setup is closed at SS (0.63 V,
100 C) and hold at SS and FF, with core_clk at 1.0625 GHz.

Both levels read SIGNOFF PASS in run clean-10, and every own check of
``make signoff`` passes on its layouts. Each figure below names the run that
made it. The current layouts
are those of run clean-10, a fresh clone with an empty build folder: the
partition from synthesis to its views at commit 1101314, then
``make signoff`` in the same clone at commit 3afc0aa and the top's sign-off
on the feed points of commit c51f293. They hold the capture clock gates
(section Scan), the core_clk trunk on M6 and M7 (section core_clk), the 513b
control rows of ITU-T G.709 Annex B, the partition's extra M5 straps over
its memories and the top's M8 and M9 straps every 6.25 um (section Power).
The outline, power, drop, hold-buffer and open-item figures below are
clean-10's where they name it. Passages that name an older run give that
run's figures: release 1.0 (run clean-6, whose layouts are those of clean-5
and top-n3), capture-1 (rebuilt byte for byte by clean-7), and top-n4, the top
on clean-7's partition with the trunk on M6 and M7. A passage that names no run describes release 1.0. The
hand-off views were written from clean-10's layouts and name run clean-10 and
commit 74f09e56bf55.

Placement and pins
==================

The block is placed with its south edge towards the PCS, its north edge
towards the mapper and its west edge towards the control fabric and the clock
source. The pin sides and order below hold for every layout since release
1.0; the pin coordinates in the hand-off views are those of clean-10.

.. list-table:: Outline of clean-10
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Partition core
     - 81.22 x 203.04 um
   * - Partition die
     - 85.54 x 207.36 um
   * - Block die
     - 746.06 x 254.34 um (2.93:1), 189,754 um2

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 42 28 18

   * - Edge
     - Ports
     - Order
     - Layer
   * - South
     - ``rx_clk[i]``, ``rx_rst_n[i]``, ``rx_valid[i]``, ``rx_cw_start[i]``,
       ``rx_data[80i+79:80i]``
     - Under partition i, in this order, with port 0 at the west end
     - M7
   * - North
     - ``lane_valid[i]``, ``lane_ready[i]``, ``lane_data[64i+63:64i]``
     - Above column i, in this order
     - M5 and M7
   * - West
     - ``core_clk``, ``rst_n``, ``cfg_clk_out``, ``s_axi_*``, ``scan_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - On the top strip, clear of partition 0 (pin shapes from y = 214.9 to
       251.0 um in clean-10)
     - M4
   * - Supply
     - ``VDD``, ``VSS``
     - M9 straps, 6.25 um apart for each rail
     - M9

Signal pins are at least 0.192 um apart. The block routes signals on M1 to M7
and power on M8 and M9. Its abstract holds the signal pins, the M9 supply pins
and obstructions over the layers in use, so the chip routes nothing across
the block. The meaning of each port is given in the interface specification,
section Ports of fec_top.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 28 28

   * - Clock
     - Pin
     - Frequency
     - Target at SS
     - clean-10 at SS
   * - core_clk
     - West, in
     - 1.0625 GHz (941.176 ps)
     - Mean of 545 to 595 ps from the pin to the partition flops. Skew
       80 ps in a partition and 100 ps over the block.
     - 560.3 to 574.8 ps over the eight partitions. Skew 37.8 ps in a
       partition and 62.4 ps over the block, the cfg divider aside.
   * - cfg_clk_out
     - West, out
     - 531.25 MHz (core_clk divided by 2)
     - cfg_clk at most 420 ps from the output cell of the divider, skew
       80 ps
     - cfg_clk 174.2 ps, skew 11.1 ps. The edge left the pin 776 ps after
       the core_clk edge at its pin in clean-5.
   * - rx_clk[i]
     - South, under partition i
     - 664.0625 MHz at 50G, 322.27 MHz at 25G
     - At most 350 ps from the pin, skew 80 ps
     - 173.3 to 174.8 ps, skew 8.4 ps
   * - scan_clk
     - West, in
     - 100 MHz, shift only
     - None
     - 639.7 ps mean at the port registers of the top

The insertion figures are the mean arrival over the flops of a domain in the
flat layout of clean-10, from ``make check-clocks-flat``. The scan_clk figure
comes from the sign-off run of the top in clean-10, and the
cfg_clk_out edge (late arrival, with derate) from the sign-off timing of the
top in clean-5.

core_clk
--------

The latency target assumes that the chip delivers core_clk to the block pin
and to the clock input of the mapper together. The mapper flops see it 595 ps
later, and the block places the mean of its partition flops within 545 to
595 ps of its pin. The core_clk registers of the top, the lane registers among
them, are trimmed to the mean arrival of the partitions. The lane paths then
run between registers that are clocked about together, which is what the lane
budgets assume.

Chip timing on the Liberty models of the block sees the real arrival,
because the models carry the clock tree paths. The layout aims at 570 ps,
with about 340 ps from the pin to each partition pin and a mean of about
230 ps inside the partition (the plan, section Clocks). In clean-10 the
partition adds a mean of 255.5 ps at SS (the latency that its SS view gives
the top), so the trunk reaches the partition pins at about 305 to 320 ps.
Each BUFx16f stage of the trunk takes some 35 ps at SS whatever its wire,
which bounds how early the trunk can be.

Since top-n4 the window is met, with the trunk on M6 and M7 and SLVT
buffers. In clean-10 (``make check-clocks-flat``) the partition flops arrive
at a mean of 560.3 to 574.8 ps, partition by partition (542.4 to 594.7 ps
over all of them), and the top's registers at 532.3 to 577.2 ps (mean
549.0 ps); the skew over the hierarchy is 62.4 ps. The 528 port registers of
the top lie within 27.9 ps of their mean at SS (20.3 ps at TT, 16.5 ps at FF;
sign-off ``clocks`` of clean-10), against 47.1 ps.

Each elastic store memory takes its clock from a tap of the register tree
110 to 150 ps before the tree's target, through a BUFx4 of its own placed
beside the tap's driver, so that the tap net carries one pin and no wire.
The memories are thus clocked ahead of the registers that write them, which
eases hold at their address and data pins. In the flat layout of clean-10
they arrive at a mean of 503.7 ps, about 45 ps ahead of the mean of the
top's registers.

In scan mode a clock mux beside the ``core_clk`` pin puts scan_clk on the
core root, and core_clk must then be held low.

cfg_clk_out
-----------

cfg_clk is made by a divide-by-2 flop in ``clock_ctrl`` at the west end and
rises on a core_clk rising edge. ``cfg_clk_out`` forwards it from a buffer on
the cfg tree leaf nearest the pin, so its edge comes with that of the cfg
flops. The AXI ports are timed against ``cfg_clk_out`` at its pin. The control
fabric must therefore clock its AXI master from ``cfg_clk_out`` and not from a
division of core_clk of its own.

The divider is not held by ``rst_n``. In the first core_clk cycle of the
synchronized core reset it is cleared, and it toggles again from the next
edge. cfg_clk thus rises at the second core_clk edge after the core reset
asserts and at each second edge from then on, through reset and after it,
once core_clk has run three cycles with ``rst_n`` high. At the first assertion
after power-up or scan mode the phase is free, because the clear comes from a
flop without reset and may not come, and the divider keeps toggling in
whatever phase it has. No master on ``cfg_clk_out`` can tell. Its
parity against core_clk is set anew at each assertion of ``rst_n`` and is not
known outside the block. When the clear falls in a low phase, that low phase
lasts two core_clk periods. No high phase is shortened and no edge is lost.
The AXI ready outputs are 0 from the moment ``rst_n`` falls, so a master that
keeps running on ``cfg_clk_out`` during reset sees no handshake.

In scan mode ``cfg_clk_out`` carries scan_clk.

rx_clk and scan_clk
-------------------

``rx_clk[i]`` is the line clock of port i. It is asynchronous to all other
clocks, the other line clocks included, and its crossings to core_clk all lie
inside the partition. The 25G rate is covered by the 50G timing. The clock
reaches the partition pin on a plain wire of a few microns. The top has no
register on rx_clk, so the rx budgets count from the ``rx_clk`` pin.

scan_clk is the tester clock, for shift and capture. Outside scan mode it
must be held low, with ``scan_mode``, ``scan_en`` and ``scan_in`` at 0. Two
capture clock gates beside the ``scan_clk`` pin take it to the core and cfg
root muxes and to the partitions (see the section Scan below). The eight
partitions' ``scan_clk`` pins are fed from the rx gate by a row tree built like
the core_clk trunk, with the same levels and wires to every pin. On placement estimates each pin sees
about 40 ps of slew at SS, where a single net from the west end had given the
far pins over a nanosecond.

Constraints and models
======================

Two modes are handed off, ``func`` and ``shift``. Capture is timed by our own
check, one group at a time (see the section Scan below).

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 30 28 30

   * - Mode
     - Clocks
     - Held
     - Port budgets
   * - func
     - core_clk, cfg_clk (generated on the buffer after the divider),
       cfg_clk_out (generated on its pin), rx_clk_0 to rx_clk_7
     - ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in[1:0]`` at 0
     - rx ports 45% in, ``lane_ready`` 50% in, ``lane_data`` and
       ``lane_valid`` 40% out, ``s_axi_*`` 55% in and out. Scan ports are not
       timed.
   * - shift
     - scan_clk (10 ns), and cfg_clk_out generated from it on its pin
     - ``scan_mode`` and ``scan_en`` at 1, core_clk and rx_clk at 0, rx,
       lane and AXI inputs at 0, ``rst_n`` and ``rx_rst_n`` at 1
     - ``scan_in`` and ``scan_out`` 50%, functional outputs 50%

A budget is the share of the period that lies outside the block. All minimum
external delays are 0, so an input may change at the clock edge. The budgets
count from the mean clock arrival at the block registers of the port clock,
with two exceptions. The AXI ports count from the ``cfg_clk_out`` edge at its
pin, and the rx ports count from the ``rx_clk`` pin.

Both modes use a setup uncertainty of 3% of each period and 10 ps for hold.
The derate is 5% early and late on cells and nets, and 10% on the SRAMs,
which have only a typical view. Each input is driven by a BUFx4_ASAP7_75t_L
and each output drives 5 fF, because the neighbours abut the block. A heavier
load or a weaker driver on the chip needs the block timed again on its
models. ``rst_n`` and ``rx_rst_n`` are asynchronous. They need no timing
relation to any clock on the chip, and inside the block each is bounded by one
period of the domain that it resets.

On the partition models, the worst slack of the top in clean-10's sign-off
is +138.8 ps for setup at SS in the functional mode (+3,866.6 ps in shift),
and +7.1 ps for hold at FF (+27.2 ps at SS) in both modes.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the routed layouts into
``build/handoff/fec_top`` and ``build/handoff/fec_port``. The chip needs the
views of the top. Those of the partition serve a flat analysis of the top
netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - Final layout with fill. The GDS of the top has the partitions merged
       in.
   * - LEF abstract
     - Signal pins, supply pins and obstructions. The supply pins are the M9
       straps at the top and the M5 straps, in 5.4 um pieces, in the
       partition.
   * - Liberty
     - One library for each of SS, TT and FF, with the functional arcs
       (``scan_mode`` at 0) and the scan shift arcs (``scan_mode`` at 1) in
       the same file. Written from the routed layout with its extracted
       parasitics, clock tree paths included.
   * - Netlist
     - From the routed layout, without fill, decap and taps. The top
       instantiates ``fec_port`` eight times.
   * - SPEF
     - One file for each of SS, TT and FF, extracted by OpenRCX. The kit has
       one extraction rule set, so the three files hold the same parasitics.
   * - SDC
     - ``func`` and ``shift``, the constraints of the block as read on the
       routed layout.

For chip timing, read the Liberty of the top for the corner and set
``scan_mode`` by case analysis to the mode, which selects the arcs. For a flat
analysis, read the netlist and SPEF of the top together with the netlist of
the partition, and the SPEF of the partition under each of the eight
instances. The SDC files serve to time the block alone, for example with the
drivers and loads of the chip in place of the BUFx4 and 5 fF. Arcs through
the SRAMs are estimates, because the memories have only a typical view.
The reset inputs (``rst_n``, and ``rx_rst_n`` in the partition) reach several
clocks, and each model relates their arcs to one of them, which the model
writer picks differently from run to run. Time those inputs with the netlist,
SPEF and SDC views.

``make handoff`` also reads each view back against the layout. On
clean-10's layouts (``make handoff RUN_NAME=clean-10`` at commit
74f09e56bf55) the GDS, both abstracts and all 12 models of both levels agree
with the layout, with no miss.
The first flops of the top's chains sit behind the rx FIFO's input clock
gate in each partition. The top's shift constraints hold ``rx_valid`` low,
and OpenSTA then takes the gate's output as constant 0 without looking at
``SE``. The hand-off sessions therefore read the gates' enable pins as plain
inputs, and the shift models of the top carry the setup and hold arcs of all
16 scan inputs against scan_clk. At SS ``scan_in[0]`` must be held up to
426.8 ps after the scan_clk edge at its pin (clean-10's views), because scan_clk
reaches the first flops of partition 0 through the top's row tree and the
partition's rx root and clock gate.

Resets
======

All functional flops have a synchronous reset, and each domain has a reset
synchronizer with asynchronous assertion and synchronous release. What each
reset does is given in full in the plan, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - The whole block, with its FIFOs, pipelines, elastic stores, registers
       and counters. CTRL(i) returns to 0x5, which holds each port in
       restart at 50G, correcting.
     - 64 core_clk cycles (60.2 ns), with core_clk running
   * - ``rx_rst_n[i]``
     - The rx domain of port i. Its FIFO is emptied on both sides, and the
       codeword in progress is dropped without being counted.
     - 8 cycles of ``rx_clk[i]`` (12.0 ns at 50G, 24.8 ns at 25G)
   * - CTRL(i).soft_reset
     - The core side of port i, its elastic store included. Registers and
       counters are kept.
     - One write to set it and a later one to clear it

The lengths cover the clocks, pipelines and handshakes that each reset must
clear. The 8 cycles of ``rx_rst_n`` are needed for correct data and not only
as margin. With rx resets of one edge the reset-isolation property of the
input FIFO fails. The property is proved by k-induction at the specified
reset lengths.

The block is brought up in these steps.

#. Hold ``scan_mode`` and ``scan_en`` at 0 and ``scan_clk`` low, and start
   core_clk.
#. Assert ``rst_n`` for at least 64 core_clk cycles. The length covers three
   rx_clk edges at 25G at each rx flop. A port whose rx_clk does not run
   stays held and its FIFO reads empty, so a line clock may start later.
#. Release ``rst_n``. ``cfg_clk_out`` runs throughout, and the first AXI
   access is accepted within 16 cfg_clk cycles.
#. Write CTRL(i) of each port with its rate and bypass and with soft_reset at
   0, in one write or two. Rate and bypass take effect only when a restart is
   released.
#. The FIFO of the port takes rows at most 32 rx_clk cycles after the write
   that clears soft_reset, counted from the cfg_clk edge at which that write's
   ``bvalid`` rises. The write takes effect there, whatever ``bready`` does. A
   codeword whose row 0 arrives after that is delivered.
#. Each elastic store starts once it holds 64 words. ``lane_ready`` before
   that is ignored and not counted as an underflow.

``rx_rst_n[i]`` resets the line side of one port alone at any time, and a
soft reset restarts one port, for example to change its rate. STATUS bits 9
and 10 show when the core side and the rx side of a port have left reset. In
scan mode the synchronizers pass their raw reset inputs, so the tester drives
``rst_n`` and ``rx_rst_n`` directly.

Scan
====

Full scan covers all flops except the two flops of each reset synchronizer.
The block has 16 chains. Chain k = 4m + j runs from ``scan_in[k]`` through
chain j of partition 2m, a lockup latch, chain j of partition 2m + 1 and the
own flops of the top in the k-th sixteenth of the die by x (core_clk flops
first, then cfg_clk flops) to ``scan_out[k]``. Inside a partition, chain j
runs through the rx flops of band j, a lockup latch and the core flops of
band j.

Each scan flop is an SDFH, which has only a QN output, so a chain of n flops
gives its input back after n shift cycles, inverted when n is odd. The lockup
latches do not invert.

.. list-table:: Chains of the release layouts
   :header-rows: 1

   * - Chains
     - Partitions
     - Partition flops
     - Top flops
     - Flops in all
     - Output
   * - 0, 6, 9, 12
     - 2m and 2m + 1
     - 2 x 1,383
     - 240
     - 3,006
     - Not inverted
   * - 1, 2, 4, 5, 8, 10, 13, 14
     - 2m and 2m + 1
     - 2 x 1,383
     - 241
     - 3,007
     - Inverted
   * - 3
     - 0 and 1
     - 2 x 1,384
     - 240
     - 3,008
     - Not inverted
   * - 7, 11, 15
     - 2m and 2m + 1
     - 2 x 1,384
     - 241
     - 3,009
     - Inverted

Lockup latches (DLLx1) go wherever a chain changes clock domain. Each
partition has four, one in each chain between its rx and core flops. The top
has 17 of its own, one between the two partitions of each chain and one more
in chain 0, where the flops of the top pass from core_clk to cfg_clk. A chain
thus passes three latches, and chain 0 passes four. The flow writes the chain
order of each level to ``scan_chains.txt`` in its build folder.

To shift, hold ``scan_mode`` and ``scan_en`` at 1, ``rst_n`` and
``rx_rst_n`` at 1, core_clk and all rx_clk low and the functional inputs at 0,
and clock scan_clk at up to 100 MHz. Our shift simulation drives ``scan_in``
and strobes ``scan_out`` while scan_clk is low. On the netlists of the
release layouts it ran 3,265 shift cycles through all 16 chains of the top
and 1,640 through the four chains of the partition alone without a mismatch.

In capture (``scan_mode`` at 1, ``scan_en`` at 0) a scan_clk pulse reaches one
group of clock domains, chosen by ``scan_in[0]`` (core and cfg) or
``scan_in[1]`` (rx). Each select opens a capture clock gate in
``clock_ctrl``. The tester sets the selects with the other inputs, by 40% of
the period, holds them until 40% of the period after the pulse, and raises
exactly one of them in each pattern. Both at 0 give no capture pulse, and a
pattern that raises both is not supported. In shift the gates are open and
the two inputs are chain inputs like the others. The cfg flops share the core
group because their scan clock is tapped from the core register tree, so
they see each pulse with the core flops, and a core capture can move
``cfg_clk_out`` and the AXI outputs. The interface specification lists the
groups, and the plan's section Scan gives the tester timing.

Capture is not a handed-off mode. ``make check-capture`` times each group
alone for setup and hold at SS and FF, on the partition alone, on the top
with the partition models and flat, with ``CAPTURE_GROUP`` naming the group
in the capture constraints of each level.

.. list-table:: Capture timing by group, ``make check-capture``
   :header-rows: 1

   * - Scope
     - Group
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold misses
   * - fec_port alone
     - core
     - SS
     - +3,492.9
     - +13.4
     - 0
   * - fec_port alone
     - core
     - FF
     - +3,584.4
     - +4.5
     - 0
   * - fec_port alone
     - rx
     - SS
     - +4,635.1
     - +28.8
     - 0
   * - fec_port alone
     - rx
     - FF
     - +4,668.3
     - +8.8
     - 0
   * - fec_top on the partition models
     - core
     - SS
     - +4,321.6
     - +28.8
     - 0
   * - fec_top on the partition models
     - core
     - FF
     - +4,475.7
     - +7.5
     - 0
   * - fec_top on the partition models
     - rx
     - SS
     - +4,321.6
     - +4,182.1
     - 0
   * - fec_top on the partition models
     - rx
     - FF
     - +4,475.7
     - +4,101.2
     - 0
   * - Flat
     - core
     - SS
     - +4,323.5
     - +13.4
     - 0
   * - Flat
     - core
     - FF
     - +4,393.4
     - +4.2
     - 0
   * - Flat
     - rx
     - SS
     - +4,325.6
     - +32.8
     - 0
   * - Flat
     - rx
     - FF
     - +4,477.1
     - +7.1
     - 0

The figures are those of run capture-1, whose partition is the release
partition. Every register clock pin of each scope is pulsed in one group.
In an rx capture the pulse reaches no register of the top, so the top on
the models has only the paths from its inputs to its outputs there. With
both of the partition's pins pulsed at once, as in release 1.0, the
partition had missed capture hold by 1.9 ps at SS and 6.9 ps at FF, and
the flat layout by up to 96.7 ps at SS and 109.4 ps at FF (Design review,
case S2).

In capture-1 the top meets the functional and shift modes too: sign-off
reads +87.5 ps of setup at SS and +7.5 ps of hold at FF (+28.8 ps at SS)
on the partition models, and flat timing +13.4 ps of hold at SS and
+4.2 ps at FF in both modes. Until the top's SS ECO round the cfg mux takes
the core gate's output beside the ``scan_clk`` pin, so the cfg flops would
see the pulse about 530 ps before the core flops; the ECO's tap on the core
register tree, as in the release, removes those misses. The run record
"Capture clocks" gives the trials that led here.

Power
=====

The block has one supply, VDD and VSS, and is fed from the chip bumps onto its
M9 straps. Each rail has a bump every 50 um in both directions with a 16 um
pad, and the VSS bumps are offset from the VDD bumps by half a pitch both
ways. The drop analysis puts the VDD bumps at (25 + 50a, 25 + 50b) um and the
VSS bumps at (50 + 50a, 50 + 50b) um from the block origin. Each bump feeds
the M9 straps of its rail under its pad at four points a strap. On the die of
clean-10 that gives 75 VDD and 56 VSS bumps. Each rail has an M8 and an M9
strap every 6.25 um, so a pad covers two or three straps of its rail
wherever the bump grid of the chip falls. The M8 straps spread the current
of the north strip's elastic store memories, which reach up to 54 um north of
the last row of VSS bumps, over many M9 straps. The drop figures below hold for the grid above, and a chip
grid placed otherwise needs the analysis run again on its own bump positions.

The specification allows a static IR drop of 3% per rail. Because the drops of
the two levels add, the partition gets 1.2% and the top 1.8%. The memories
are taken at the powers that the specification assumes, 1.5 mW for each
128x64 and 0.6 mW for each 32x46. That is 4.2 mW in each partition (two of
each size) and 12 mW for the eight elastic store memories of the top, or
45.6 mW over the 40 memories of the block.

Sign-off's ``power`` and ``ir`` checks give the figures. Each memory is
taken at what the kit's Liberty charges for it, which is mostly the energy
of both clock pins on every edge (about 5.72 mW for a 128x64 and 4.64 mW for
a 32x46 on core_clk), plus 0.001 mW. That is more than the specification
assumes, so the figures below err high. Power is that of the sign-off
workload at TT. The partition is fed over its M5 supply pins, where the
top's M6 straps land, and the top at its bumps.

.. list-table:: Power and static IR drop at 0.7 V, sign-off on clean-10
   :header-rows: 1

   * - Level
     - Power (memories)
     - VDD
     - VSS
     - Limit
   * - fec_port
     - 37.80 mW (21.30 mW)
     - 0.52%
     - 0.76%
     - 1.2%
   * - fec_top
     - 357.5 mW (eight partitions at 37.80 mW and eight memories)
     - 0.71%
     - 1.23%
     - 1.8%

The worst point of the top on VSS is the elastic store memory of column 0 at
the west end of the north strip, where each memory is taken at about 5.7 mW
against the specification's 1.5 mW.

As a supplement, ``make check-ir`` repeats the drop analysis with the
memories at the specification's powers, on sign-off's power report of each
level. On clean-10 it reads 0.76% on VSS and 0.52% on VDD in the partition
and 0.74% and 0.58% at the top.

The feed points are committed for the sign-off command and written from the
top's power grid. ``make check-feed`` writes them again from the routed top
and fails when they differ from the committed file. On clean-10's routed
top they match.

What rests on estimates
=======================

* The SRAMs have only a typical view. Timing figures through them at SS and
  FF, and the arcs through them in the Liberty models, are estimates with a
  10% derate.
* No SRAM power is characterized. Sign-off's power and drop figures take
  the kit's Liberty figures, which exceed the specification's assumptions;
  the supplement of ``make check-ir`` takes the specification's. Both rest
  on the activity of the workload run at the typical corner.
* The top is signed off on the abstract and timing models of the partition.
  Our flat timing check covers the difference (see the open items).
* The partition models that the top is timed on carry no scan_clk arcs, so
  the shift-mode sign-off of the top in top-n3 does not see the paths from
  the partition ``scan_clk`` pins or into the partition scan inputs. Flat
  shift timing covers them (see the open items).
* The three SPEF corners hold the same parasitics, because the kit has one
  extraction rule set.
* The slew of about 40 ps at the partition ``scan_clk`` pins rests on
  placement estimates.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Item
     - Figure (run)
     - Target
     - Cause and next step
   * - core_clk insertion to the partition flops
     - 714.0 to 735.0 ps (top-n3); 560.3 to 574.8 ps (clean-10)
     - 545 to 595 ps
     - Met since top-n4, whose trunk runs on M6 and M7 with SLVT buffers (run
       record "core_clk trunk on the upper layers"). In the release the trunk
       lay on M4, and three earlier attempts are recorded in the run record
       "Sixth pass" (Design review, cases T1, L1 and L2).
   * - Hold repair of the top
     - Sign-off hold +7.1 ps at FF, flat functional hold +5.1 ps
       at FF, inside a partition (clean-10)
     - Met
     - The ECO rounds of the top still repair hold on the parasitics of the
       round before, not on those of the last route.
   * - Capture mode
     - Release 1.0: hold -96.7 ps at SS and -109.4 ps at FF flat, -1.9 ps
       and -6.9 ps in the partition alone (top-n3, clean-5). Capture-1:
       met in each group, lowest hold +4.2 ps flat at FF
     - Capture per domain
     - In release 1.0 the domains race at the rx FIFOs and the reset
       synchronizers, 56 endpoints flat at each corner. The capture clock
       gates of the later commits remove the race (Design review, case
       S2); run clean-7 rebuilt capture-1's layouts from a clean
       checkout.
   * - Size
     - 60,499 cells in a partition at synthesis (clean-10)
     - About 26,000
     - Design review, case T2.

.. list-table:: Hold-buffer area by cause, percent of the standard-cell area (clean-10)
   :header-rows: 1

   * - Level
     - Domain crossing
     - Macro pin
     - Scan shift
     - Other
     - Total
   * - fec_port
     - 0.00
     - 0.28
     - 1.83
     - 1.08
     - 3.18
   * - fec_top
     - 0.18
     - 3.79
     - 1.56
     - 0.35
     - 5.88
