Runs
====

One row for each run that decided something. Slack is at SS (WC libraries)
with OCV derates and setup uncertainty; before the clock tree the clocks are
ideal, and hold is the worst over SS and FF from the clock tree on. Area is the
standard-cell area. Figures of routed runs come from the sign-off command's
run on that layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - port-synth-1 (NUM_EVU 4)
     - fec_port
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,815 with macros (59,679 cells)
   * - port-synth-evu8
     - fec_port
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,623 with macros (67,866 cells)
   * - port-place-1
     - fec_port
     - global placement
     - -593
     - -501.0
     - not run
     - not run
     - not run
     - 9,258
   * - port-place-2
     - fec_port
     - global placement
     - +62.5
     - 0
     - not run
     - not run
     - not run
     - 9,060
   * - port-synth-2 (NUM_EVU 4)
     - fec_port
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,750 with macros (59,930 cells)
   * - port-place-3
     - fec_port
     - global placement
     - +104.9
     - 0
     - +11.3 (ideal clocks)
     - not run
     - not run
     - 9,081
   * - top-place-1
     - fec_top
     - global placement
     - -715
     - -88.1
     - not run
     - not run
     - not run
     - 154,571 (with the partitions)
   * - port-cts-1
     - fec_port
     - clock tree
     - 0
     - 0
     - +14.8 (4,727 hold buffers)
     - not run
     - not run
     - 9,519 with macros
   * - port-route-1
     - fec_port
     - detailed route, stopped
     - 0 at global route
     - 0
     - -1.0 at global route
     - 0
     - 2,012 after 10 iterations
     - 9,571 with macros
   * - port-cts-2, port-cts-3
     - fec_port
     - clock tree (trial)
     - 0
     - 0
     - +7.8, +6.9 (2,727 and 2,701 hold buffers)
     - not run
     - not run
     - 9,444 with macros
   * - port-route-2
     - fec_port
     - sign-off, before the ECO stage
     - +14.3
     - 0
     - -1.2 (one SI endpoint at FF)
     - 0
     - 0 (router and deck)
     - 8,680 (55.95% utilization)
   * - port-route-2, ECO
     - fec_port
     - sign-off
     - +9.3
     - 0
     - -0.85 (the same endpoint)
     - 0
     - 0 (router and deck)
     - 8,699
   * - top-route-1
     - fec_top
     - detailed route, sign-off stopped
     - 0 at global route
     - 0 at global route
     - -473 at global route
     - 0
     - 21 (router)
     - 147,448 with the partitions
   * - port-eco-2
     - fec_port
     - sign-off (OPEN)
     - +9.7
     - 0
     - +5.3 at FF
     - 0
     - 0 (router and deck)
     - 8,701 (56.08% utilization)
   * - top-route-2
     - fec_top
     - sign-off (FAIL)
     - +117.9
     - 0
     - -7.3 at SS (3 endpoints), -1.5 at FF (1)
     - 0
     - 0 (router), 0 (deck, 387 of 1,932 windows)
     - 3,495 standard cells (26,599 cells)
   * - port-eco-2 on the frozen RTL
     - fec_port
     - sign-off (OPEN)
     - +9.7
     - 0
     - +5.3 at FF
     - 0
     - 0 (router), 0 (deck)
     - 8,701 standard cells (61,654 cells)
   * - top-route-3
     - fec_top
     - sign-off (FAIL on four stale pending rows; OPEN without them)
     - +98.4
     - 0
     - +0.5 at FF
     - 0
     - 0 (router), 0 (deck, 387 of 1,932 windows)
     - 3,578 standard cells (27,692 cells)
   * - top-route-4
     - fec_top
     - sign-off (FAIL: one load pin 0.3 fF over, and a stale pending row)
     - +91.4
     - 0
     - +0.5 at FF
     - 0
     - 0 (router), 0 (deck, 387 of 1,932 windows)
     - 3,576 standard cells (27,665 cells)
   * - top-route-5 (partition SS model with its SPEF)
     - fec_top
     - sign-off, stopped after ``mutants`` (FAIL: 38 to 46 pins over the slew limit, port register clock spread 47.5 ps)
     - met
     - 0
     - met
     - 0
     - 0 (router)
     - not recorded
   * - top-route-6 (top-route-5's last round again)
     - fec_top
     - sign-off (OPEN)
     - +67.1
     - 0
     - +2.6 at FF (shift)
     - 0
     - 0 (router), 0 (deck, 387 of 1,932 windows)
     - 3,631 standard cells (28,352 cells)
   * - clean-1 (``make signoff``, fresh clone)
     - both
     - partition's first ECO round (DRT-1231)
     - 
     - 
     - 
     - 0 (partition)
     - 0 (partition's first route)
     - 
   * - clean-2 and clean-3 (the same build folder carried on)
     - fec_port
     - sign-off (FAIL: one crossing entry named merged registers; OPEN items rtl and ir)
     - +24.1
     - 0
     - +4.1
     - 0
     - 0 (router), 0 (deck)
     - 8,792 standard cells (62,749 cells)
   * - clean-4 (``make signoff``, fresh clone, one go)
     - fec_port
     - sign-off (OPEN: rtl, ir)
     - +24.1
     - 0
     - +4.1
     - 0
     - 0 (router), 0 (deck)
     - 8,792 standard cells (62,749 cells)
   * - clean-4
     - fec_top
     - sign-off (FAIL: port register clock spread 65.2 ps, one lockup latch output 8.6 ps over its slew limit)
     - +49.8
     - 0
     - +8.4
     - 0
     - 0 (router), 0 (deck, 387 of 1,932 windows)
     - 3,673 standard cells (28,834 cells)
   * - top-eco-7 (top-route-6's second ECO round, capture uncertainty)
     - fec_top
     - timing, electrical, clocks and gate-level runs only (FAIL: clock spread 48.4 ps); flat hold -3.9 ps at SS
     - +69.8
     - 0
     - +2.4 at FF (shift)
     - 0
     - 0 (router)
     - 
   * - top-eco-8 (top-eco-7 with the clock wires kept)
     - fec_top
     - timing, electrical and clocks only (FAIL: clock spread 48.2 ps); flat hold -4.4 ps at SS
     - +69.1
     - 0
     - +5.1
     - 0
     - 0 (router)
     - 
   * - top-n1 (tree trials on port-n1's views from its tree stage)
     - fec_top
     - global route (trunk of 100 and 200 um stages on placement estimates: pins at 473 ps)
     - +37.1
     - 0
     - 
     - 0
     - 
     - 
   * - port-n1 (2.5:1 outline, gates fed from the root, rx minimum from the pin, shift-mode round)
     - fec_port
     - sign-off (FAIL: sdc, fixed and passing on a rerun of sdc and slack; power and ir stopped by the tool)
     - +20.5
     - 0
     - +5.4
     - 0
     - 0 (router), 0 (deck)
     - 8,700 standard cells (61,701 cells)
   * - top-n2 (trunk of BUFx16f every 200 um, column taps, lockups beside their sinks)
     - fec_top
     - sign-off (FAIL: macros on the early abstract, one M3 corner spacing; power and ir stopped by the tool)
     - +12.9
     - 0
     - +5.3
     - 0
     - 1 (router and deck: one M3 corner spacing)
     - 3,426 standard cells (25,081 cells)
   * - clean-5 (``make signoff``, fresh clone, one go)
     - fec_port
     - sign-off (OPEN: power and ir stopped by the tool)
     - +37.0
     - 0
     - +4.5
     - 0
     - 0 (router), 0 (deck)
     - 8,703 standard cells (61,752 cells)
   * - clean-5 (memory taps ahead of their writers, scan_clk row tree)
     - fec_top
     - sign-off (FAIL: port register clock spread 51.1 ps at SS; OPEN with its pending row; power and ir stopped by the tool)
     - +83.5
     - 0
     - +7.3
     - 0
     - 0 (router), 0 (deck)
     - 3,269 standard cells (23,002 cells)
   * - top-n3 (clean-5's partition; top rebuilt from its tree stage, memory clock buffers beside their taps)
     - fec_top
     - sign-off (OPEN: power and ir stopped by the tool, levels open on the partition)
     - +77.5
     - 0
     - +4.4
     - 0
     - 0 (router), 0 (deck)
     - 3,270 standard cells (22,995 cells)
   * - clean-6 (``make signoff``, fresh clone of f3e4d7c, one go; release 1.0; databases identical to clean-5 and top-n3)
     - fec_port
     - sign-off (OPEN: power and ir stopped by the tool)
     - +37.0
     - 0
     - +4.5
     - 0
     - 0 (router), 0 (deck)
     - 8,703 standard cells (61,752 cells)
   * - clean-6
     - fec_top
     - sign-off (OPEN: power and ir stopped by the tool, levels open on the partition)
     - +77.5
     - 0
     - +4.4
     - 0
     - 0 (router), 0 (deck)
     - 3,270 standard cells (22,995 cells)
   * - s2-three (capture gates for core, cfg and rx; top on clean-6's partition)
     - fec_top
     - global route (shift hold between cfg and core -117.3 ps at FF flat; withdrawn)
     - 
     - 
     - 
     - not recorded
     - not run
     - 
   * - s2-two (capture gates for core with cfg, and rx; top on clean-6's partition)
     - fec_top
     - SS ECO round (flat capture hold of the core group -38.0 ps at FF before the FF round; the FF round stopped for memory)
     - 
     - 
     - 
     - 0
     - not run
     - 
   * - capture-1 (capture gates; clean-6's partition, its first ECO round rebuilt byte for byte; sign-off run repeated after the bench fix)
     - fec_port
     - sign-off (OPEN: power and ir stopped by the tool)
     - +37.0
     - 0
     - +4.5
     - 0
     - 0 (router), 0 (deck)
     - 8,703 standard cells (61,752 cells)
   * - capture-1 (``make signoff`` on a fresh clone of the change: top from synthesis)
     - fec_top
     - sign-off (OPEN: power and ir stopped by the tool, levels open on the partition)
     - +87.5
     - 0
     - +7.5
     - 0
     - 0 (router), 0 (deck)
     - 3,291 standard cells (23,246 cells)
   * - clean-7 (``make signoff``, fresh clone of 89e7975 with an empty build folder; databases identical to capture-1)
     - fec_port
     - sign-off (OPEN: power and ir stopped by the tool)
     - +37.0
     - 0
     - +4.5
     - 0
     - 0 (router), 0 (deck)
     - 8,703 standard cells (61,752 cells)
   * - clean-7
     - fec_top
     - sign-off (OPEN: power and ir stopped by the tool, levels open on the partition)
     - +87.5
     - 0
     - +7.5
     - 0
     - 0 (router), 0 (deck)
     - 3,291 standard cells (23,246 cells)
   * - top-n4 (the top from its floorplan on clean-7's partition, core_clk trunk on M6 and M7)
     - fec_top
     - sign-off (OPEN: power and ir stopped by the tool, levels open on the partition)
     - +128.0
     - 0
     - +7.6
     - 0
     - 0 (router), 0 (deck)
     - 3,247 standard cells (22,602 cells)
   * - clean-8 (``make signoff``, fresh clone of 9e82b4f, pulled to df11089 after synthesis and floorplan; cut off with the machine)
     - fec_port
     - sign-off, partly (FAIL: electrical 7 of 13 items, clocks 11 of 13; the rest lost)
     - 
     - 
     - 
     - 0
     - 
     - 
   * - clean-9 (``make signoff``, fresh clone of 2259ee4 with an empty build folder, resumed at 6d8b85b with the fourth ECO round)
     - fec_port
     - sign-off (PASS)
     - +26.0
     - 0
     - +5.8
     - 0
     - 0 (router), 0 (deck)
     - 8,712 standard cells (62,211 cells)
   * - clean-9
     - fec_top
     - sign-off, partly: 23 checks pass; the ir check alone misses on VSS (2.63% against 1.8%); routing, drc and mutants not ended at the commit
     - 
     - 
     - 
     - 
     - 
     - 
   * - clean-10 (fresh clone, empty build folder: partition to views at 1101314, then ``make signoff`` at 3afc0aa; floorplan growth 8%, top M8 and M9 every 6.25 um)
     - fec_port
     - sign-off (PASS)
     - +34.2
     - 0
     - +5.1
     - 0
     - 0 (router), 0 (deck)
     - 8,699 standard cells (61,985 cells)
   * - clean-10
     - fec_top
     - sign-off (PASS)
     - +138.8
     - 0
     - +7.1
     - 0
     - 0 (router), 0 (deck)
     - 3,275 standard cells (22,946 cells)

Records:

* "Partition clock tree": the tree builder's delay chains, the leaf
  trim and the buffered SRAM clock pins (port-cts-1 to port-cts-3).
* "Partition routing": detailed routing that stalled on off-grid SRAM
  pins, and the move onto the M4 tracks (port-route-1, port-route-2).
* "Top clock tree": the top's partition branch, the clock mux beside its
  pin, the cfg divider and the forwarded clock.
* "First full pass": both levels through sign-off, the ECO stage and the
  project's own checks.
* "Second full pass": the partition's second ECO round on extracted
  parasitics, and the top rebuilt with a reset synchronizer per column, a
  clock tree that keeps its balance across corners and hold repaired one
  corner a session.
* "Third full pass and RTL freeze": the gate-level failures traced to assertions that
  judged registers before any reset, the RTL freeze, the partition's supply
  pins in pieces for the top's drop analysis, straps over the memories and
  a second top ECO round (top-route-3, top-route-4).
* A rehearsal of ``.ci/run`` on a fresh clone with an empty HOME passed in
  21 min 20 s at the last commit of this pass that changed code.
* "Fourth pass: clean-checkout run, partition views and the top's last
  repairs": the first ``make signoff`` from a clean checkout and where it
  stopped, the partition's SS model written without its parasitics, the top
  laid out again on corrected views with a load and slew repair that can
  buffer (top-route-5, top-route-6), and make rules that follow the content of
  their sources. Rehearsals of ``.ci/run`` passed in 23 min 17 s beside two
  other runs and in 19 min 8 s on an idle machine.
* "Fifth pass: make signoff from a clean checkout": the first run of
  ``make signoff`` that went through in one go (clean-4), the top on the
  frozen RTL's partition and its two new misses, two withdrawn trials of the
  top's hold repair (top-eco-7, top-eco-8), and the tests for the surviving
  mutants.
* "Sixth pass: second layout of both levels": the taller partition, the rx
  inputs' hold delay inside the partition, three attempts at the core_clk
  window, the top's trunk and column taps, the shift-mode hold round, and
  the sign-off and own checks of port-n1 and top-n2, the input FIFO's proof
  and the surviving mutants' tests and proofs. Rehearsals of ``.ci/run`` on
  fresh clones with an empty HOME passed in 23 min 2 s and 23 min 54 s on a
  loaded machine, and in 20 min 27 s after the mutant tests.
* "Release 1.0": run clean-5, one ``make signoff`` from a fresh clone with
  an empty HOME, the elastic store memories clocked ahead of their writers,
  the scan_clk row tree, the metal ECO stage and the split proof that
  decides partition mutant 104; then run top-n3, the top rebuilt from its
  tree stage with each memory's clock buffer beside its tap, which closes
  the port register spread, the clock gate reading that had left 648 flops
  untimed in our own shift checks, the release runs of both levels and the
  hand-off views of the release layouts; then run clean-6, one
  ``make signoff`` from a fresh clone of the release commit, whose databases
  are identical to those of clean-5 and top-n3, and the hand-off views
  written from it.
* "Capture clocks": a capture clock gate for each group of domains, the
  trial with three groups and why two were kept, and run capture-1 of both
  levels with the gates.
* "Clean run of the capture commits": run clean-7, one ``make signoff``
  from a fresh clone of the capture commits, whose databases are
  capture-1's; the tool rows tried again, every planted fault of our own
  checks, and the CI split.

* "First synthesis and placement of the partition": size, the choice of ``NUM_EVU`` and the
  scan-enable fan-out that cost 650 ps at placement.
* port-synth-2 and port-place-3 are the RTL after the fixes of
  "What the first function runs found", run by ``make check-port early``: constraint checks
  clean in all three SDCs, floorplan check clean (49.92% placed, 55.86% with
  the growth still reserved), early sign-off of the placed partition and of the
  top's netlist passes. The worst setup path is still the
  ``fifo_gap`` to ``fifo_read_enable`` path in ``row_ctrl``.
* The sign-off ``crossings`` check, run by hand on the placed partition with a
  configuration pointing at the placed database, first failed on the netlist
  itself: the scan-enable tree in ``place.tcl`` gave a buffer and its net the
  same name, which the netlist reader rejects. With the net renamed it found
  two crossings with no entry, ``u_rx_fifo.read_binary[5]`` and
  ``write_binary[5]``, which are the Gray pointers' top bits merged by synthesis
  with the equal binary bits. With those listed it passes (6 of 6 items). It is
  not part of CI, and the final netlist with stitched chains is not checked yet.
* A rehearsal of ``.ci/run`` on a fresh clone with an empty HOME passed in
  22 min 42 s, of which the mutant draw took 19 min 14 s and ran beside the
  partition's synthesis and placement.
* "What the first function runs found": what the first runs of the bench, the latency bench
  and the formal check of the input FIFO found in the RTL.
* "core_clk trunk on the upper layers": the stages of clean-7's trunk read
  from its flat layout, the trunk moved onto M6 and M7 with SLVT buffers and
  a driver for each side of every midpoint (two steps judged after detailed
  routing), and run top-n4, whose partition flops arrive within the
  insertion window; the release runs of clean-7 and top-n4.
* "Control rows to G.709 and straps over the FIFO macros": the transcoder's
  control rows mended to ITU-T G.709 Annex B with a bench case written from
  its Figure B.2, the partition's extra M5 straps over the macros, run
  clean-8 and where it stopped, the partition's fourth ECO round and run
  clean-9 of both levels, whose partition reads SIGNOFF PASS.
* "Partition utilization and the top's upper mesh": the partition's
  floorplan growth allowance cut to 8%, the top's M8 and M9 straps doubled
  after the own drop analysis of clean-9's routed top at the memories'
  Liberty power, and run clean-10 of both levels, whose partition reads
  SIGNOFF PASS at 55.97% utilization. A rehearsal of ``.ci/run`` on a fresh
  clone of bf5dd61 with an empty HOME passed in 28 min 51 s. Every own
  check of ``make signoff`` passes on clean-10, ``make check-faults``
  catches its nine faults there, and the hand-off views of clean-10 read
  back with no miss.
