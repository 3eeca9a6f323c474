Release 1.0
===========

Release 1.0 is commit f3e4d7c. Its layouts are those of run clean-6, one
``make signoff`` from a fresh clone of that commit with an empty HOME,
started at 22:22 and finished at 04:41 (6 h 18 min). Every database
that clean-6 wrote, from synthesis to the final database of each level, is
identical byte for byte to those of the two runs on which the release was
first judged: the partition of run clean-5 (a clean checkout of 62507fa)
and the top of run top-n3 (clean-5's build folder carried on from the top's
tree stage at commit c651f4e). The GDS files and the partition's SPEF
differ only in their time stamps. clean-6 therefore shows that a clean
checkout rebuilds the release layouts, and its sign-off runs and own checks
read the figures that clean-5 and top-n3 gave.

Commits after f3e4d7c change this record, the README, the integration
notes and ``signoff/pending`` (the pending rows name clean-6); none of them
changes a layout, a view or a check.

Run clean-6
-----------

.. list-table:: Stages of clean-6 (four threads, eight in detailed routing and the partition's ECO rounds)
   :header-rows: 1

   * - Stage
     - Finished
   * - Partition synthesis, floorplan, grid, placement, clock tree, global route
     - 22:34
   * - Partition detailed route
     - 23:17
   * - Partition ECO rounds (two functional, one shift), views
     - 01:24
   * - Partition sign-off (``-j 6``, beside the top's stages)
     - 01:47
   * - Top from synthesis to GDS
     - 03:08
   * - Top sign-off
     - 04:02
   * - Own checks (``make -j 3``), scan simulations
     - 04:41

The run shared the machine with trial runs of other work for its first
four hours, so its stages took longer than clean-5's (the partition's ECO
rounds 50 and 48 minutes against 41 and 39). The results do not depend on
that, since every stage runs at a fixed thread count; the databases are
identical to clean-5's and top-n3's, as above.

The sign-off command's last lines:

::

   SIGNOFF OPEN fec_port (not signed off): 26 passed; open: power, ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fec_top (not signed off): 26 passed; open: power, ir, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

Both levels retried the tool rows of power and ir, and the command stopped
on the locked memory power offsets with the same message as before:

::

   power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

``make handoff RUN_NAME=clean-6`` ran from a second clean checkout of
f3e4d7c whose build folder is clean-6's, so that the views name the commit
without the "-dirty" suffix that the sign-off command's ``--record`` gives
the run's own checkout. It ran from 03:09, when the top's GDS was
written, to 04:24, beside the top's sign-off and the own checks; one of its
model sessions was stopped once for memory at 03:23 and the target was run
again. Every view of both levels was written, and every read-back passes,
with the same summary as on top-n3's views:

::

   fec_top model read back, mode shift, corner SS: 0 misses
   | setup | 32   | 0.00  | 1.0 |
   | hold  | 32   | 0.00  | 1.0 |

The netlists, abstracts and SDC files equal top-n3's views apart from the
run and commit that they name. The Liberty models differ in the arcs of
the reset inputs alone (``rst_n``, and ``rx_rst_n`` in the partition): the
model writer relates each of those arcs to one of the several clocks that
the input reaches, and the clock that it picks differs between the two
runs (for example ``rx_clk[0]`` in top-n3's fast model of the top against
``rx_clk[4]`` in clean-6's, and ``scan_clk`` against ``core_clk`` in the
partition's shift arcs), with values that follow the clock. Each model
therefore carries one of the reset input's relations, not all of them.

The layout pictures drawn from clean-6's final databases are identical to
those of clean-5 and top-n3, file for file.

The release runs (``signoff run --release``) were not repeated on clean-6.
They ran on the same layouts (the partition at commit c651f4e, the top at
99fc2d5), with the result given under "Sign-off" below.

Changes since clean-5
---------------------

These changes were first built in run top-n3 and are part of the release
commit, so clean-6 built them from the start.

Each elastic store memory's clock buffer now sits beside the driver of its
tap instead of beside the memory's pin. In clean-5 column 5's memory buffer
hung 8 fF of wire on a trim net (``clock_trim_core_clk_net_2752155``), which
slowed that trim stage from about 20 to 36 ps, and the elastic store
request register below it arrived 51.1 ps after the mean of the 528 port
registers at SS, against 47.1 ps. The tap net now takes only the buffer's
input pin, and the buffer drives the wire to the memory. The tree stage
chose the same taps as in clean-5 (its log is the same up to the memory
hook-up), and sign-off reads:

::

   pass port_skew/func/SS/core_clk: 0.031557 ns (at most 0.047059),
   g_column[5].u_es.request$_SDFF_PP0_/CLK at 0.7244, mean 0.6928;
   0 of 528 port registers over

The memories' clock pins now arrive at a mean of 656.6 ps against the top
registers' 690.6 ps in the flat layout, 34 ps ahead (21 ps in clean-5).

The top's shift-mode hand-off models had no setup or hold arc at the scan
inputs. The cause was not the partition models. OpenSTA takes a clock
gate's output as constant 0 whenever ENA is held at 0 and does not look at
SE. The top's shift constraints hold ``rx_valid`` low, which closes the rx
FIFO's input gate in every partition, so in the flat top the 648 flops
behind those gates (the first flops of all 16 chains among them) and 16
lockup latches had no scan_clk. The hand-off and our own timing checks now
read the kit's sequential Liberty without the gates' enable pin attribute,
and stop on a gate whose ENA and SE are both held at 0. The flat timing
check also fails on any register clock pin that is constant or reached by
no clock. On clean-5's layout the old reading fails that count, as it
should:

::

   FAIL: 664 register clock pins of fec_top have no clock in mode shift,
   such as u_port0/scan_lockup_2_0/CLK u_port0/scan_lockup_3_0/CLK ...

With the new reading the count is 0, and flat shift setup at SS is
+3,488.2 ps where clean-5's check had read +3,727.8 ps with those flops
untimed; hold is unchanged. The sign-off command's own shift timing was not
examined for the same effect.

``make check-feed`` writes the top's bump feed points again from the routed
top and fails when they differ from ``signoff/fec_top.power.toml``. On the
release layout they match; its fault run moves one point and is caught, and
clean-4's stale file fails it.

The top's pending row for the port register spread is removed.

Sign-off
--------

The figures below are those of clean-6's sign-off runs. The earlier runs
on the same layouts (clean-5's partition, recorded again at ee4a531, and
top-n3's top, run top-n3-2) read the same figures, and the release runs
were made on those layouts.

.. list-table:: Sign-off of the release layouts (signoff 1.6d)
   :header-rows: 1

   * - Figure
     - fec_port
     - fec_top
   * - Verdict in clean-6
     - OPEN, 26 passed; open: power, ir (tool rows)
     - OPEN, 26 passed; open: power, ir (tool rows), levels (the partition is OPEN)
   * - ``signoff run --release``
     - FAIL, 27 passed; refused: power, ir
     - FAIL, 27 passed; refused: power, ir, levels
   * - Setup at SS, both modes
     - +37.0 ps
     - +77.5 ps (shift +3,705.1 ps)
   * - Hold, worst of SS and FF, both modes
     - +4.5 ps (FF)
     - +4.4 ps (FF), +28.4 ps at SS
   * - Die
     - 86.40 x 208.44 um, 18,009 um2
     - 753.41 x 255.42 um, 192,435 um2
   * - Placed cells, standard-cell area
     - 61,752, 8,702.9 um2
     - 22,995, 3,270.4 um2
   * - Clock slew at TT
     - 48.4 ps
     - 43.1 ps
   * - Port register spread, core_clk
     - 31.2 ps
     - 31.6 ps at SS, 25.4 ps at TT, 21.3 ps at FF
   * - Routing, DRC, LVS
     - 0 router markers, deck clean, LVS passes
     - 0 router markers, deck clean, LVS passes (partitions traced to their pins)
   * - Bench, gate level, coverage
     - 16 bench items, 22 of 22 gate-level runs, 100% lines and branches
     - 23 bench items, 22 of 22 gate-level runs, 100% lines and branches
   * - Mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

A first pair of top runs (sign-off and release) at 2454c26 was stopped after
22 minutes, once ``clocks`` reported that nothing failed under the pending
row of the port register spread ("remove the row"); the row was then
removed. The top's first recorded sign-off run on top-n3 (at 99fc2d5) read FAIL on
``levels`` alone: the partition's release run had been written under
``build/signoff`` beside the partition's own run, and ``levels`` read its
FAIL. With the release run moved out of that folder, ``--only levels`` read
OPEN, and the top was judged again in full (run top-n3-2 above). Both runs
were recorded, and ``runs/signoff.csv`` holds the figures that both wrote.

The partition was judged again with ``--record`` at commit ee4a531. It reads
OPEN with the figures of clean-5's own run (setup +37.0 ps, hold +4.5 ps),
and ``runs/signoff.csv`` is unchanged by it.

The release runs refuse exactly the open items: at both levels the power
and ir checks, which stop on the locked memory power offsets, and at the
top the ``levels`` check, since the partition is not signed off. Their last
lines:

::

   SIGNOFF FAIL fec_port (not signed off): 27 passed; failed: power, ir;
   not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fec_top (not signed off): 27 passed; failed: power, ir,
   levels; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

.. list-table:: Own checks of clean-6 (its own-check phase; every report equals top-n3's)
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - Hold-buffer area (``make check-hold``)
     - fec_port 3.39%, fec_top 6.14% (limit 8%)
     - pass
   * - SLVT share (``make check-slvt``)
     - fec_port 7.53%, fec_top 6.84% (limit 32%)
     - pass
   * - Partition utilization (``make check-utilization``)
     - 55.07% (56% within one point)
     - pass
   * - core_clk insertion, flat (``make check-clocks-flat``)
     - partition flops 714.0 to 735.0 ps from the pin (545 to 595 ps)
     - fail, pending
   * - core_clk skew over the hierarchy, flat
     - 90.0 ps (100 ps); per partition 32.1 ps
     - pass
   * - rx_clk and cfg_clk insertion and skew, flat
     - rx_clk 178.8 to 179.5 ps, skew 22.8 ps; cfg_clk 177.4 ps, skew 15.0 ps
     - pass
   * - Flat timing, functional and shift (``make check-flat``)
     - functional: setup +37.1 ps, hold +13.4 ps at SS and +3.6 ps at FF;
       shift: setup +3,293.1 ps, hold +13.4 ps at SS and +3.6 ps at FF; no
       register clock pin without a clock
     - pass
   * - Bump feed points (``make check-feed``)
     - match the routed top's grid
     - pass
   * - Static IR drop at the specification's memory powers (``make check-ir``)
     - fec_port 0.70% VSS, 0.52% VDD (1.2%); fec_top 0.79% VDD, 1.35% VSS (1.8%)
     - pass
   * - Capture mode (``make check-capture``)
     - partition alone: hold -1.9 ps at SS (1 endpoint), -6.9 ps at FF (2);
       top on the models: +28.4 and +4.4 ps; flat: -96.7 ps at SS and
       -109.4 ps at FF (56 endpoints each); setup met everywhere
     - fail, pending
   * - Scan shift (``make scan-port scan-top``)
     - partition: 4 chains, 1,640 shift cycles, no mismatch; top: 16 chains, 3,265 shift cycles, no mismatch
     - pass
   * - Function checks (``make checks``)
     - latency, four-state reset run, input FIFO proof and its planted fault
     - pass
   * - Checks fed a bad input (``make check-faults``, on top-n3; not part of ``make signoff``)
     - hold, SLVT, utilization, clocks, flat timing, feed points, drop and
       capture, each fed its bad input, fail with the planted miss
     - pass
   * - Hand-off views read back (``make handoff RUN_NAME=clean-6``)
     - LEF, GDS and every model of both levels at three corners in both
       modes; the top's shift models compare 32 setup and 32 hold arcs each
     - pass

.. list-table:: Hold buffers by cause, percent of the level's standard-cell area (``make check-hold``)
   :header-rows: 1

   * - Cause
     - fec_port (8,702.9 um2)
     - fec_top (3,270.4 um2)
   * - macro pin
     - 0.27
     - 3.60
   * - scan shift
     - 2.01
     - 1.74
   * - domain crossing
     - 0.00
     - 0.32
   * - other
     - 1.11
     - 0.49
   * - total
     - 3.39
     - 6.14

The top's hold repair inserted 2,159 buffers at the tree stage, and 280 and
318 in the two FF rounds on the routed layout (clean-5: 2,126, 288 and 350).

Hand-off views of top-n3
------------------------

``make handoff RUN_NAME=top-n3`` ran on the release layouts at commit
08d9874. Every view names run top-n3 and commit 08d9874063f1: GDS, LEF,
Liberty at SS, TT and FF with the functional and shift arcs, netlist, SPEF
at three corners and the SDC of both modes, for both levels. Every
read-back passes. The top's shift-mode models now carry the scan inputs'
setup and hold arcs:

::

   fec_top model read back, mode shift, corner SS: 0 misses
   | setup | 32   | 0.00  | 1.0 |
   | hold  | 32   | 0.00  | 1.0 |
   | delay | 1148 | -0.68 | 2.0 | output lane_data[472] scan_clk rise max fall |

Run clean-5
-----------

Changes of clean-5 since the sixth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The elastic store memories at the top take their clock from a register-tree
net 110 to 150 ps before the tree's target instead of 30 to 60 ps. The sixth
pass had them 22 ps after the registers that write them (701.2 against
678.6 ps at SS, flat), so their 50 ps hold time at the address and data pins
was met by hold buffers, 8.04 points of the top's area. The sixth pass's
record and pending row said the memories should be clocked later; a fresh
reading of its hold paths at FF shows the opposite (the memory's clock pin at
496.2 ps, the read pointer registers at 426.3 ps, and five BUFx2 on each
address pin). Writes into the memory had 413.5 ps of setup slack at SS and the
read paths 507.9 ps, so an earlier memory clock costs nothing there. On
top-n2's placement, the tree stage's hold repair then inserted 2,419 buffers
instead of 4,455, with the same worst setup slack (+75.2 ps).

The partitions' ``scan_clk`` pins are fed by a row tree built as the core_clk
trunk is. On one net from the west end the far pins saw 1,125 ps of slew at
SS in top-n2 and arrived 114 to 446 ps after the port. On top-n2's placement
the row tree gives 41 ps of slew and arrivals within 5 ps of each other.

A metal ECO stage follows the top's last ECO round. It reads a committed list
of the sign-off run's routing markers, routes the nets that they name again
and checks a window round each marker with the router's own check. The list
is empty in this run.

Partition mutant 104 is decided (section "Mutant 104").

Sign-off (clean-5)
~~~~~~~~~~~~~~~~~~

.. list-table:: Sign-off of run clean-5 (signoff 1.6d, recorded)
   :header-rows: 1

   * - Figure
     - fec_port
     - fec_top
   * - Verdict as recorded
     - OPEN, 26 passed at ee4a531 (25 in clean-5's run at 62507fa, same
       figures); open: power, ir (tool rows)
     - FAIL, 24 passed; failed: clocks; open: power, ir, levels
   * - Verdict with the new pending row (``--only clocks,levels``)
     - 
     - OPEN on clocks (port register spread) and levels (the partition is OPEN)
   * - Setup at SS, both modes
     - +37.0 ps
     - +83.5 ps (shift +3,726.2 ps)
   * - Hold, worst of SS and FF, both modes
     - +4.5 ps (FF)
     - +7.3 ps (FF), +26.9 ps at SS
   * - Die
     - 86.40 x 208.44 um, 18,009 um2
     - 753.41 x 255.42 um, 192,435 um2
   * - Placed cells, standard-cell area
     - 61,752, 8,702.9 um2
     - 23,002, 3,268.7 um2
   * - Clock slew at TT
     - 48.4 ps
     - 43.6 ps
   * - Port register spread, core_clk
     - 31.2 ps
     - 51.1 ps at SS (one of 528 over 47.1 ps), 38.4 ps at TT, 30.0 ps at FF
   * - Routing, DRC, LVS
     - 0 router markers, deck clean, LVS passes
     - 0 router markers, deck clean, LVS passes (partitions traced to their pins)
   * - Bench, gate level, coverage
     - 16 bench items, 22 of 22 gate-level runs, 100% lines and branches
     - 23 bench items, 22 of 22 gate-level runs, 100% lines and branches
   * - Mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

The top's ``clocks`` item in the report:

::

   fail port_skew/func/SS/core_clk: 0.051149 ns (at most 0.047059),
   g_column[5].u_es.request$_SDFF_PP0_/CLK at 0.7325, mean 0.6813;
   1 of 528 port registers over

Column 5's memory takes its clock from a trim net ahead of that register's
leaf. The BUFx4 on that net (``clock_trim_core_clk_2752166``) now drives
8.7 fF, 8 fF of it the wire to the memory's own BUFx4, and takes 36.4 ps
with 37.6 ps of output slew at SS, where it drove one trim buffer before.
The stages after it slow with it, and the register's leaf arrives about
25 ps later than the trim had placed it. The memories are hooked onto the
tree after the trim has balanced the registers, so the trim never sees that
load. The fix is to place each memory's BUFx4 beside its tap, so the tap
net carries a pin load only, or to hook the memories on before the trim. It
needs the top's tree stage again and stands in ``signoff/pending`` for
this release.

Own checks (clean-5)
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Own checks on clean-5's layouts
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - Hold-buffer area (``make check-hold``)
     - fec_port 3.39%, fec_top 6.16% (limit 8%)
     - pass
   * - SLVT share (``make check-slvt``)
     - fec_port 7.53%, fec_top 6.84% (limit 32%)
     - pass
   * - Partition utilization (``make check-utilization``)
     - 55.07% (56% within one point)
     - pass
   * - core_clk insertion, flat (``make check-clocks-flat``)
     - partition flops 695.5 to 724.2 ps from the pin (545 to 595 ps)
     - fail, pending
   * - core_clk skew over the hierarchy, flat
     - 95.6 ps (100 ps); per partition 32.1 ps
     - pass
   * - rx_clk and cfg_clk insertion and skew, flat
     - rx_clk 178.7 to 179.7 ps, skew 22.8 ps; cfg_clk 176.8 ps, skew 14.6 ps
     - pass
   * - Flat timing, functional and shift (``make check-flat``)
     - functional: setup +37.1 ps, hold +13.4 ps at SS and +4.2 ps at FF;
       shift: setup +3,727.8 ps, hold +13.4 ps at SS and +4.2 ps at FF
     - pass
   * - Static IR drop at the specification's memory powers (``make check-ir``)
     - fec_port 0.70% VSS, 0.52% VDD (1.2%); fec_top 0.94% VDD, 1.35% VSS (1.8%), on the feed points generated again from clean-5's grid (1.40% VDD on clean-4's stale ones)
     - pass
   * - Capture mode (``make check-capture``)
     - partition alone: hold -1.9 ps at SS (1 endpoint), -6.9 ps at FF (2);
       top on the models: +26.9 and +7.3 ps; flat: -102.5 ps at SS and
       -114.4 ps at FF (56 endpoints each); setup met everywhere
     - fail, pending
   * - Scan shift (``make scan-port scan-top``)
     - partition: 4 chains, 1,640 shift cycles, no mismatch; top: 16 chains, 3,265 shift cycles, no mismatch
     - pass
   * - Hand-off views read back (``make handoff``)
     - fec_port: LEF and every model at three corners in both modes pass;
       fec_top: LEF, GDS and functional models pass, shift models at SS,
       TT and FF miss (no setup or hold arc at the scan inputs)
     - fail on the top's shift models

.. list-table:: Hold buffers by cause, percent of the level's standard-cell area (``make check-hold``, clean-5)
   :header-rows: 1

   * - Cause
     - fec_port (8,702.9 um2)
     - fec_top (3,268.7 um2)
   * - macro pin
     - 0.27
     - 3.67
   * - scan shift
     - 2.01
     - 1.76
   * - domain crossing
     - 0.00
     - 0.29
   * - other
     - 1.11
     - 0.43
   * - total
     - 3.39
     - 6.16

The top's hold repair inserted 2,126 buffers at the tree stage (4,455 in
top-n2 with its earlier memory taps), 2 in the SS round and 288 and 350 in
the two FF rounds on the routed layout. In the flat layout the memories'
clock pins arrive at 627.3 to 692.6 ps (mean 657.9 ps) against the top's
registers' mean of 679.2 ps, so on average about 21 ps ahead of them, not
the 50 ps aimed at; the taps are chosen on placement estimates before the
memories' own buffers and wires are counted.

Hand-off views (clean-5)
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff RUN_NAME=clean-5`` ran in the clean-run's folder after the
top's GDS was written. Every view names run clean-5 and commit
62507fa47cc9 with the suffix "-dirty", because the sign-off command's
``--record`` had already written its rows into ``runs/signoff.csv`` of that
folder; no other file differed. All views of both levels were written: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF at three corners and the SDC of both modes. The read-back
passes for the partition's LEF and its six models, the top's LEF, GDS and
its three functional models. It fails for the top's three shift-mode
models:

::

   FAIL: no setup arc of the netlist was compared
   FAIL: no hold arc of the netlist was compared
   fec_top model read back, mode shift, corner TT: 2 misses

Each of the top's scan inputs now drives a partition's scan input
directly, and the partition models that the top is timed on carry no
scan_clk arcs, so the top's shift-mode model has no setup or hold arc at
those inputs. clean-4's views had 16 of each. The shift timing of the
chains rests on flat timing, which passes. A partition model with its
shift arcs, or a top model written from flat timing, is needed to close it.


Mutant 104 (clean-5)
~~~~~~~~~~~~~~~~~~~~

The monolithic proof of the solver's pending flag stayed undecided. The
property is now split into five proofs at the unit boundaries. A shared ledger
keeps counts from signals between the units: codewords started and not yet
taken by the Chien search (saturating at 15), buffer rows of taken codewords
not yet released, and FIFO reads in flight. Each part asserts its own terms
and assumes only terms that an earlier part proves, so the chain has no
circle.

.. list-table:: Split proof of the pending flag (abc pdr, one thread)
   :header-rows: 1

   * - Part
     - Proves
     - Assumes
     - Proof
     - Planted fault
   * - pending_split_fifo
     - a FIFO read only with its enable, the row two cycles later
     - nothing
     - under 1 s, PASS
     - the FIFO ignores its read enable: fails at step 5
   * - pending_split_release
     - a take only while a result is valid; released rows never exceed
       those owed
     - nothing
     - 43 s, PASS
     - every error-value pass requests its row: fails at step 15
   * - pending_split_results
     - a take only while a codeword waits untaken
     - takes only valid results
     - under 1 s, PASS
     - a run that begins keeps pending: fails at step 31
   * - pending_split_buffer
     - a start only while no codeword waits untaken (occupancy and rows in
       flight never exceed 127)
     - the three above
     - 184 s, PASS
     - reads stop at 140 rows instead of 124: fails at step 135
   * - pending_split_solver
     - ``pending`` never set, so ``ready`` equals ``~busy``
     - takes only valid results, starts alone
     - under 1 s, PASS
     - every start sets pending: fails at step 2

Since ``pending`` never rises, mutant 104 (``ready`` as ``~busy``) is equal to
the design, and its pending row is removed. The monolithic proof ``pending``
stays in ``make mutant-proofs`` as a listed miss: it gives no result within
its two-hour limit, so that target still reports a failure. The split proofs
run with ``make -C tests/mutants pending-split pending-split-fault`` (about
four minutes). The sign-off command still counts the mutant as a survivor.

Tool rows tried again (clean-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff 1.6d's ``ir`` check was run again alone on port-n1's layout. It stops
as before with "power.macro_mw: fakeregfile_128x64 must be a macro of the
layout, with a power above zero", so the four tool rows stand.

Bump feed points (clean-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's feed points for the drop analysis (``signoff/fec_top.power.toml``,
written by ``make power-feed`` from the power grid and committed) were still
those of clean-4's die, 839.81 um wide: 68 VDD and 64 VSS bumps, some beyond
the east edge of the 753.41 um die and one VDD row missing. No rule
rebuilds the file when the outline changes. On them the top's own drop
analysis read 1.40% on VDD. The file was generated again from clean-5's
grid (75 VDD and 56 VSS bumps) and ``make check-ir-top`` rerun on clean-5's
layout:

::

   | VDD  | 6.57      | 0.939    | sram_clock_1 (46.7, 251.4)   | 1.8       | pass   |
   | VSS  | 9.43      | 1.347    | FILLER_924_826 (46.8, 251.6) | 1.8       | pass   |

The sign-off command's own drop analysis stops on the memory power offsets
at both levels, so no sign-off figure depends on the file in this run.

Release runs and what was left in clean-5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's release run started on clean-5's layout in that session
gave no result before it ended, and the top's was not run. Both release
runs above were made on the release layouts instead. The port register
spread, the shift-mode models and the release runs are done; the rest of
what clean-5 left is listed below.

A rehearsal of ``.ci/run`` on a fresh clone of commit 8b16f7c with an
empty HOME passed in 19 min 25 s on an otherwise idle machine.

What was not done
-----------------

- The core_clk window stays at 714.0 to 735.0 ps after the three attempts
  of the sixth pass.
- Capture-mode races: the RTL's per-domain capture clock enables are not
  built.
- The top's hold repair on the last route's parasitics (2f).
- ``make check-faults`` is not part of ``make signoff`` and did not run in
  clean-6; it ran on the same layouts before (see the own checks above).
- The reset inputs' arcs in the Liberty models relate to one of the clocks
  that each input reaches, picked differently from run to run (see
  "Run clean-6").

The sign-off command's shift timing of the top does not see the 648 flops
that the clock gate reading had hidden from our own checks: they lie inside
the partitions, which the top's run reads as timing models, and its
``constrained`` check reads no register clock pin without a clock in shift
mode. The partition's own run times them, since ``rx_valid`` is a free
input in its shift constraints, and so does our flat shift check.
