Partition utilization and the top's upper mesh
==============================================

Run clean-9 left two misses that needed a new layout: the partition's
utilization was 54.98% against the specification's 56% within one point,
and sign-off's drop analysis of the top read 2.63% on VSS against 1.8%.
Run clean-10 lays out both levels again with both mends.

Partition outline
-----------------

The floorplan sizes the rows for the synthesized area, the scan flops and a
growth allowance, at 56%. In clean-9 the standard cells grew 8.6% from the
scan netlist (7,620.6 um2 at synthesis and 403.4 um2 for the scan flops) to
the final database (8,712.4 um2), and the allowance was 10%, so the rows
came out 1.4% too large. The allowance is now 8%. The outline follows:

.. list-table:: Partition outline from the floorplan stage
   :header-rows: 1

   * - Run
     - Allowance
     - Expected cells (um2)
     - Rows (um2)
     - Core (um)
     - Die (um)
   * - clean-9
     - 10%
     - 8,826.4
     - 15,960.1
     - 82.080 x 204.660
     - 86.400 x 208.980
   * - clean-10
     - 8%
     - 8,665.9
     - 15,670.5
     - 81.216 x 203.040
     - 85.536 x 207.360

Synthesis gave the same netlist in both runs (7,620.6 um2, 5,533 flops).

The top's upper mesh
--------------------

Each rail has a bump every 50 um, VSS offset from VDD by half a pitch both
ways. On clean-9's top (255.96 um high) the last row of VSS bumps lies at
y = 200 um, and the north strip's elastic store memories (y = 220.0 to
253.6 um) reach up to 54 um north of it, while the last row of VDD bumps,
at y = 225 um, crosses them. Sign-off takes each
memory at its Liberty power, about 5.9 mW, and the current of the memories
of column 0 and its neighbours reached the bumps across the M8 straps and
down the M9 straps, one of each for each rail every 12.5 um.

The own drop analysis (``flow/checks/ir_drop.tcl``) was run on clean-9's
routed top with every memory at its Liberty power from sign-off's power
report (5.86 mW for each 128x64, 4.78 mW for each 32x46), the same feed
points and sign-off's layer resistances. For each variant the grid was
ripped up and built again by pdngen on the routed database and the feed
points written again from its M9 straps; M8 and M9 carry no signal, so the
routing is the same.

.. list-table:: Own drop analysis of clean-9's routed top at the memories' Liberty power
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
   * - M8 and M9 every 12.5 um (clean-9, rebuilt)
     - 2.72% at the memory of column 0
     - 1.24%
   * - M9 every 6.25 um, M8 every 12.5 um
     - 1.82% at the memory of column 0
     - 1.16%
   * - M8 and M9 every 6.25 um
     - 1.34% at a clock buffer in the middle of the north strip
     - 0.76%

The first row equals what the grid of clean-9 reads, and lies within 0.1
point of sign-off's 2.63% on the same layout. Doubling M9 alone leaves the
memory current to spread across the few M8 straps over each memory; with
both layers doubled each 16 um bump pad covers two or three straps of its
rail. The top's grid now has M8 and M9 straps of 1.6 um every 6.25 um for
each rail, with the same width, spacing and cut pitches as before.
These are estimates of the own analysis on clean-9's layout; the run below
gives sign-off's figure on the new one.

A rehearsal of ``.ci/run`` on a fresh clone of commit bf5dd61 with an
empty HOME passed in 28 min 51 s, beside the partition's flow of clean-10.

Run clean-10
------------

Run clean-10 is a fresh clone of main with an empty build folder and an
empty HOME. The partition ran from synthesis to its views at commit 1101314
(``make build/fec_port/final.gds views-port``), and ``make signoff`` then
ran in the same clone at commit 3afc0aa, which changes only the top's grid
script after the partition's stages; by the content stamps it kept every
stage of the partition. The top's feed points were written from its new
grid as soon as its grid stage had run, and committed at c51f293, which the
clone took before the top's sign-off run. The partition took 3 h 21 min
from synthesis to its views (20:52 to 00:13), its detailed route 44 min on
8 threads with no violations left.

.. list-table:: Partition of clean-10 (signoff 1.6d)
   :header-rows: 1

   * - Figure
     - clean-10
     - clean-9
   * - Verdict
     - SIGNOFF PASS, 28 checks pass
     - SIGNOFF PASS, 28 checks pass
   * - Setup at SS, both modes
     - +34.2 ps (shift +3,139.1 ps)
     - +26.0 ps (shift +3,112.5 ps)
   * - Hold, both modes
     - +5.1 ps at FF, +9.8 ps at SS
     - +5.8 ps at FF, +14.3 ps at SS
   * - Die
     - 85.54 x 207.36 um, 17,737 um2
     - 86.40 x 208.98 um, 18,056 um2
   * - Placed cells, standard-cell area
     - 61,985, 8,699.1 um2 (60,499 at synthesis)
     - 62,211, 8,712.4 um2
   * - Utilization (``make check-utilization``)
     - 55.97% (rows 15,663.7 um2)
     - 54.98% (rows 15,972.1 um2)
   * - Clock slew at TT, port register spread of core_clk at SS
     - 49.6 ps, 9.4 ps
     - 49.5 ps, 14.2 ps
   * - Power at TT, memories at their Liberty power
     - 37.80 mW (21.30 mW in the memories)
     - 37.84 mW (21.29 mW)
   * - Static IR drop, VSS and VDD (limit 1.2%)
     - 0.76% at a memory clock buffer, 0.52% at the east FIFO macro
     - 0.74% and 0.45%
   * - Wire, routing, deck
     - 388,516 um, 0 router markers, deck clean
     - 388,597 um, 0 router markers, deck clean
   * - Mutants (all, control)
     - 29 of 30, 18 of 20 (survivors 4, 101, 104)
     - 29 of 30, 18 of 20 (survivors 4, 101, 104)
   * - Hold buffers, SLVT share (own checks)
     - 3.18%, 8.11%
     - 3.30%, 8.05%

The top's stages ran from 00:13 to 01:52, its detailed route 27 min with no
violations left. Its die is 746.06 x 254.34 um (2.93:1), 189,754 um2. Its
sign-off run took 43 min from 01:52.

.. list-table:: Top of clean-10 (signoff 1.6d)
   :header-rows: 1

   * - Figure
     - clean-10
   * - Verdict
     - SIGNOFF PASS, 29 checks pass
   * - Setup at SS, hold, both modes
     - setup +138.8 ps (shift +3,866.6 ps); hold +27.2 ps at SS, +7.1 ps at
       FF
   * - Placed cells, standard-cell area, wire
     - 22,946, 3,275.5 um2, 206,338 um
   * - Clock slew at TT, port register spread
     - 46.5 ps, 38.1 ps
   * - Routing, deck, mutants (all, control)
     - 0 router markers, deck clean (258 rules), 29 of 30 and 19 of 20
       (survivors 16 and 102)
   * - Power at TT, memories at their Liberty power
     - 357.5 mW (46.9 mW in the eight memories, 37.80 mW for each partition)
   * - Static IR drop (limit 1.8%)
     - 1.23% on VSS at the elastic store memory of column 0, 0.71% on VDD at
       that of column 7
   * - LVS, electrical, clocks
     - pass (7, 13 and 13 items)
   * - Bench, gate level, coverage
     - 24 bench items, 24 of 24 gate-level runs, coverage passes

Sign-off's ir check run alone (``--only power,ir``) on the top's routed
database before its ECO rounds read 1.23% on VSS and 0.73% on VDD at
356.9 mW; that reading removed the pending row before the full run.
Own checks and hand-off views of clean-10
-----------------------------------------

``make signoff`` was stopped in its last phase, the own checks, before
they ended. They ran in full the next day, in a new clean
checkout of commit 74f09e5 on clean-10's build folder (``make -k -j 3
signoff-checks``, 04:37 to 05:29; by the content stamps every stage of both
levels was kept). Every check passes:

.. list-table:: Own checks of clean-10
   :header-rows: 1

   * - Check
     - clean-10
   * - Flat timing, functional (``make check-flat``)
     - setup +34.3 ps at SS; hold +9.8 ps at SS, +5.1 ps at FF, both inside
       a partition (syndrome bank to solver ring)
   * - Flat timing, shift
     - setup +3,303.8 ps at SS; hold +9.8 ps at SS, +5.1 ps at FF
   * - core_clk insertion to the partition flops, mean per partition
     - 560.3 to 574.8 ps (window 545 to 595 ps)
   * - core_clk skew over the hierarchy
     - 62.4 ps (top registers 532.3 to 577.2 ps, partition flops 542.4 to
       594.7 ps)
   * - rx_clk and cfg_clk insertion, skew
     - 173.3 to 174.8 ps, 8.4 ps; 174.2 ps, 11.1 ps
   * - Hold buffers, SLVT share of the top
     - 5.88% (macro pin 3.79, scan shift 1.56, crossing 0.18, other 0.35);
       7.06%
   * - Drop supplement, memories at 1.5 and 0.6 mW
     - partition 0.76% VSS, 0.52% VDD; top 0.74% VSS, 0.58% VDD
   * - Feed points
     - the committed file matches the routed top's grid
   * - Capture timing, each group, partition alone, top on the models, flat
     - all pass at SS and FF; lowest hold +5.1 ps (core group at FF, in the
       partition and flat)
   * - Scan shift
     - partition 4 chains (1,640 shift cycles), top 16 chains (3,265 shift
       cycles), and each capture pulse changes only its own group's flops

The top's hold-buffer share fell from 6.48% in clean-9 to 5.88%, mostly at
the elastic store memories' pins (4.33% to 3.79%). ``make check-faults``
then ran on the same layouts, and each of its nine planted faults fails its
check.

``make handoff RUN_NAME=clean-10`` ran in the same checkout (04:38 to
05:38) and wrote the views of both levels, which name run clean-10 and
commit 74f09e56bf55. Every read-back passes with no miss: both abstracts
(179 partition pins, 1,346 top pins), the GDS (eight partition copies,
147 cells compared) and the 12 Liberty models (two levels, two modes, three
corners). In the top's shift model at SS, ``scan_in[0]`` needs a hold of
up to 426.8 ps after the scan_clk edge at its pin.
