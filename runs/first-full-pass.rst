First full pass
===============

Both levels were taken to GDS and run through the sign-off command in both
modes. The partition (run port-route-2) got its ECO stage, the top (run
top-route-1) went from detailed routing straight to fill. This record gives the
verdicts, what failed and why, and what was not run.

Partition, port-route-2
-----------------------

The partition was rebuilt from the floorplan with the outline sized for 8%
growth and the SRAMs on the M4 tracks: core 92.88 x 177.12 um, die
97.20 x 181.44 um. Global route had no overflow (M2 51%, M3 61%, M4 19%, M5 27%
of capacity), detailed route ended with no violation after 12 iterations, and
the ECO stage buffered five ports and repaired slew and hold, after which
routing ended clean again.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 5 port buffers, 1204 nets to route again

Sign-off of the final layout (``signoff run signoff/fec_port.toml --record``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   FAIL  electrical   9 of 13 items passed
   FAIL  slack        43 of 45 items passed
           fail hold/func/FF: -0.000849 ns (at least 0), u_solver.ring[4]$_SDFFE_PP0P_/QN to u_rx_fifo.fifo_data[72]$_SDFF_PP0_/SI; 1 of 11363 endpoints miss
   PASS  drc          3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   FAIL  rtl          3 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.7456 % (at most 1.2), 12.2 mV at u_rx_fifo.u_fifo_ram.u_macro_low (91.978, 9.936)
   SIGNOFF FAIL fec_port (not signed off): 23 passed; failed: rtl, ir, slack, electrical

.. list-table:: Partition figures
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup slack at SS
     - +14.3 ps
     - +9.3 ps
   * - Hold slack at FF
     - -1.2 ps (1 endpoint)
     - -0.85 ps (1 endpoint)
   * - Pins over the slew limit at FF
     - 17
     - 17
   * - Ports meeting logic
     - 3
     - 0
   * - Router and deck violations
     - 0, 0
     - 0, 0
   * - IR drop on VSS
     - 1.75%
     - 1.75%

The ECO's repair ran on parasitics estimated from the global route, and saw
neither the FF slew misses nor the last hold miss that extraction shows. The
ECO works as a stage, but its repair needs the extracted parasitics, read from
a SPEF written in a session of its own. The IR drop sits at the east FIFO
macro, whose supply enters through the macro grid's vias near the corner.

The ``rtl`` check could not prove the final netlist against the RTL (one
output, 505 registers, four macro inputs; 948 points undecided), while
``equiv`` (final netlist against synthesis) passes and every bench run passes
on both netlists. Its cause was not found in this pass.

The project's own checks on the partition, from the sign-off run's netlist and
parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - Utilization, cells and taps over the core less macros and keep-outs
     - 55.95%
     - pass
   * - Hold buffers by cause
     - 2.41% of 8,680 um2 (scan shift 1.66, macro pin 0.47, other 0.28, crossing 0)
     - pass
   * - SLVT share
     - 7.23% (4,457 of 61,631)
     - pass
   * - core_clk at the registers, from the partition's pin
     - mean 332.3 ps, 312.3 to 359.5, skew 47.2 ps
     - pass
   * - rx_clk at the registers, from the partition's pin
     - mean 162.1 ps, 82.4 to 184.1, skew 101.8 ps
     - miss (80 ps)
   * - Scan shift, four chains of 1,391 or 1,392 flops
     - every chain delays and inverts as its length says
     - pass

The rx_clk trim of this run measured edge-triggered registers only, so the four
lockup latches and any level-sensitive sink were left out of it; the trim now
counts them, which has not been run yet.

Top, top-route-1
----------------

The top was floorplanned on the partition's abstract: core 835.49 x 224.10 um,
die 839.81 x 228.42 um (3.7 to 1), partitions stepped by 105.41 um (8.21 um
channels). Its clock tree was built on the partition's final views (the
partitions' mean insertion 228 ps by the model), and aimed at 886 ps for the
partition flops because the partition branch alone arrives at about 650 ps.
Detailed routing ran its 64 iterations and ended with 21 violations.

The sign-off run of the top was stopped after 9 minutes, once the groups below
had reported, because the RTL it was built from had to be changed (below).
Slack, routing, DRC, LVS, mutants and rtl of the top were not run to the end.

.. code-block:: text

   FAIL  structure    4 of 7 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  placement    3 of 4 items passed
           fail taps: 1 cells lie on a well with no tap cell (LEF class CORE WELLTAP): _18869_ at (6.16, 113.94)
   PASS  bench        21 of 21 items passed
   FAIL  grid         5 of 7 items passed
   FAIL  gatesim      0 of 18 items passed
   PASS  coverage     6 of 6 items passed
   FAIL  macros       9 of 11 items passed
           fail overlap: 1 overlaps: u_port0 and _18869_ at (6.16, 113.94)
   ERROR power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: BENCH ERROR: lane 7: lane_valid without a request three cycles before
   FAIL  equiv        3 of 6 items passed

What they show:

* ``_18869_`` is the core clock mux, which placement fixed beside the
  ``core_clk`` pin. The pin lies on the west edge beside partition 0, so the
  mux landed inside the partition. The mux must go to the west end of the top
  strip, and the west pins with it.
* The gate-level runs fail from random starts: lane 7 raised ``lane_valid``
  with no request, and a row controller of port 2 overran its occupancy. The
  column reset chain put in to meet timing delays a column's reset by up to
  eight cycles after ``rst_n`` falls, so the far columns run on for those
  cycles from whatever state they woke in. The chain is withdrawn and the RTL
  is back to one core reset from ``clock_ctrl``. A reset synchronizer in each
  column was tried next, but synthesis merges the eight equal synchronizers
  into one, as it had merged eight equal column registers before, so neither
  shortens the reset net unless the hierarchy is kept. The -197 ps from the
  reset synchronizer to the far columns that top placement showed is open
  again, and the top has to be rebuilt from synthesis.
* ``structure`` lists the AXI response outputs (constant OKAY), the two low
  address bits (unread, word access) and the top's scan outputs as nets with
  fighting drivers; ``crossings`` wants entries for the top's resets and scan
  inputs. These need configuration entries or a stitching fix.
* ``equiv`` found 66 registers and 7 outputs that differ from the synthesized
  netlist, not yet diagnosed, besides the partitions' rewired scan inputs.

Own checks on the top, from the stopped run's netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - SLVT share
     - 5.91% (1,748 of 29,565)
     - pass
   * - Hold buffers by cause
     - 19.21% (macro pin 13.10, other 3.39, scan shift 2.43, crossing 0.28)
     - miss (8%)
   * - core_clk at the partition flops, from the top's pin
     - mean 816 to 845 ps in the eight copies, skew 47.2 ps in each
     - miss (545 to 595 ps)
   * - core_clk over the hierarchy
     - 471.3 to 871.9 ps (top registers 471 to 785, mean 723)
     - miss (100 ps skew)
   * - rx_clk, each copy
     - mean 167 ps, skew 102 ps
     - insertion pass, skew miss
   * - cfg_clk from the divider's buffer
     - mean 224.5 ps, 164 to 353 ps
     - insertion pass, skew miss (189 ps)
   * - Flat timing, four sessions
     - stopped: 49 loaded nets have no parasitics (the top's scan outputs)
     - not judged

The clock stage of the top aimed everything at 886 ps on clock wires estimated
at M5's resistance; extraction finds the top's tree faster, so its registers
arrive about 100 ps before the partitions' flops, and the partitions' inputs
took most of the hold buffers. The top's scan shift simulation was started on
this netlist and stopped unfinished when its RTL was withdrawn.
