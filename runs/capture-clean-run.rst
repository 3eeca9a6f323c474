Clean run of the capture commits
================================

Run clean-7 is one ``make signoff`` from a fresh clone of commit 89e7975,
with an empty HOME and an empty build folder, started at 11:19 and
finished at 17:33 (6 h 14 min). The commit holds the capture clock gates
(run record "Capture clocks"), whose first layouts, run capture-1, were built
on the partition of release 1.0. Every database that clean-7 wrote, from
synthesis to each level's final database, is identical byte for byte to
the partition of clean-6 and to the top of capture-1. So a clean checkout of
the capture commits rebuilds the layouts on which capture-1 was judged, and
the sign-off runs and own checks of clean-7 read capture-1's figures.

Commits after 89e7975 change the split of CI into two halves, this record,
the README, the integration notes, the run table and ``signoff/pending``.
None of them changes a layout, a view or a check.

Run clean-7
-----------

.. list-table:: Stages of clean-7 (four threads, eight in detailed routing and the ECO rounds)
   :header-rows: 1

   * - Stage
     - Finished
   * - Partition synthesis, floorplan, grid, placement, clock tree, global route
     - 11:36
   * - Partition detailed route
     - 12:33
   * - Partition ECO rounds (two functional, one shift), views
     - 14:58
   * - Partition sign-off (``-j 6``, beside the top's stages)
     - 15:20
   * - Top from synthesis to GDS
     - 16:30
   * - Top sign-off
     - 17:09
   * - Own checks (``make -j 3``), scan simulations
     - 17:33

The partition's detailed route took 57 minutes and its first ECO round
60 (43 and 49 in clean-6). Until about 12:50 the sign-off command's power
and ir runs, two bench model builds, a CI rehearsal and the planted-fault
runs below shared the machine, the last two at the lowest priority. The
results do not depend on that, since every stage runs at a fixed thread
count.

The sign-off command's last lines:

::

   SIGNOFF OPEN fec_port (not signed off): 26 passed; open: power, ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fec_top (not signed off): 26 passed; open: power, ir, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

Each level's sign-off report differs from capture-1's only in the seconds
that each check took, the folder names, the hashes of the GDS files and the
bench's simulation time, and ``--record`` left ``runs/signoff.csv``
unchanged at both levels.

.. list-table:: Files of clean-7 against clean-6 (partition) and capture-1 (top)
   :header-rows: 1

   * - Files
     - fec_port
     - fec_top
   * - Databases of every stage, netlists, and the partition's Liberty views and abstract
     - 22 files identical (against clean-6)
     - 26 files identical (against capture-1), with the final DEF and the scan chain lists
   * - SPEF files
     - differ in the date line alone
     - differ in the date line alone
   * - GDS
     - identical once the library and structure dates are cleared
     - identical once the library and structure dates are cleared
   * - Layout pictures (``flow/scripts/picture.py``)
     - identical to the committed picture
     - identical to the committed picture

Sign-off
--------

.. list-table:: Sign-off of clean-7 (signoff 1.6d)
   :header-rows: 1

   * - Figure
     - fec_port
     - fec_top
   * - Verdict
     - OPEN, 26 passed; open: power, ir (tool rows)
     - OPEN, 26 passed; open: power, ir (tool rows), levels (the partition is OPEN)
   * - Setup at SS, both modes
     - +37.0 ps (shift +3,111.1 ps)
     - +87.5 ps (shift +3,714.4 ps)
   * - Hold, worst of SS and FF, both modes
     - +4.5 ps (FF), +13.4 ps at SS
     - +7.5 ps (FF), +28.8 ps at SS
   * - Die
     - 86.40 x 208.44 um, 18,009 um2
     - 753.41 x 255.42 um, 192,435 um2
   * - Placed cells, standard-cell area
     - 61,752, 8,702.9 um2
     - 23,246, 3,290.7 um2
   * - Clock slew
     - 48.4 ps
     - 46.0 ps
   * - Port register spread, core_clk
     - 31.2 ps
     - 30.2 ps at SS, 26.8 ps at TT, 23.9 ps at FF
   * - Routing, DRC, LVS
     - 0 router markers, deck clean, LVS passes
     - 0 router markers, deck clean, LVS passes
   * - Bench, gate level, coverage
     - 16 bench items, 22 of 22 gate-level runs, 100% lines and branches
     - 24 bench items, 24 of 24 gate-level runs, 100% lines, 413 of 414 branches
   * - Mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

The top's one branch that no run reaches is the else of the guard of the
scan pulse checks in ``clock_ctrl``, as in capture-1. The top's sign-off
run took 39 minutes, most of it ``drc`` (2,368 s).

Own checks
----------

Every report of our own checks is identical, file for file, to
capture-1's (24 reports). ``make signoff`` exits 1
on the one listed miss, the core_clk insertion of the partition flops:

::

   FAIL: core_clk at the registers of u_port0: mean insertion 723.6 ps outside 545 to 595 ps
   ...
   FAIL: core_clk at the registers of u_port7: mean insertion 703.9 ps outside 545 to 595 ps
   | core_clk | hierarchy | registers | 47083 | 714.9 | 658.2 | 744.2 | 85.9 | skew <= 100 | pass |

.. list-table:: Own checks of clean-7
   :header-rows: 1

   * - Check
     - Result
   * - Hold buffers (``make check-hold``)
     - 3.39% partition, 6.70% top (macro pin 4.17, scan shift 1.70, domain crossing 0.34, other 0.49)
   * - SLVT share, utilization
     - 7.53% and 6.80%; 55.07%
   * - Flat timing, functional and shift
     - setup +37.1 ps (shift +3,305.7 ps), hold +13.4 ps at SS and +4.2 ps at FF
   * - Capture, each group alone
     - lowest hold +4.2 ps (flat, core group, FF); every register clock pin pulsed in one group
   * - Clock trees
     - rx_clk 178.9 to 179.9 ps, cfg_clk 172.4 ps, skew over the hierarchy 85.9 ps; core_clk insertion misses (above)
   * - Own drop analysis
     - partition 0.70% VSS and 0.52% VDD; top 0.72% VDD and 1.35% VSS
   * - Feed points, latency, four-state run, input FIFO proof and its planted fault
     - pass
   * - Scan shift and capture simulations
     - pass (partition 4 chains, top 16 chains, capture in each group)

The sign-off command's tool rows
--------------------------------

The power and ir checks were run again with signoff 1.6d on capture-1's
layouts of both levels (``--only power,ir``, each with a folder of its own),
before clean-7 had layouts. Both levels stop as before, the partition
after 1,104 s and the top after 424 s:

::

   error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

clean-7's own sign-off runs print the same message. The rows stay in
``signoff/pending``, and our own drop analysis at the specification's
memory powers stands in.

Planted faults
--------------

``make check-faults`` ran on capture-1's layouts, whose databases are
clean-7's. Each of the nine planted faults fails its check with the miss
that it was made for:

::

   fault hold: caught
   fault slvt: caught
   fault utilization: caught
   fault clocks: caught
   fault flat: caught
   fault feed: caught
   fault ir: caught
   fault capture: caught
   fault capture_cover: caught

CI
--

The top's mutant draw takes most of CI's time (921 s in a rehearsal on
commit 8b16f7c, 1224 s on 833b81c), and CI's first half ran the bench
ahead of it. The mutant draw now starts at once in that half, and the
bench check runs in the other, after the early sign-off. A rehearsal of
``.ci/run`` on a fresh clone of commit 9394b1a with an empty HOME passed,
in 31 min 26 s at the lowest priority beside clean-7, so its time says
nothing about CI's.

CI's time varies with the machine. The same release code passed CI in
20 min 35 s and, at a later commit that changed only documents, in
27 min 34 s. Bench models of release 1.0 and of the capture commits, built
at the same time on one machine, took the same time to build (about 40 s to
verilate and 70 s to compile). Their runs, alternated one after the other,
took about 15% longer with the capture gates and the scan pulse checks
(test=axi 5.4 and 5.3 s against 4.6 and 4.4 s, test=syndromes 2.8 and
2.7 s against 2.4 and 2.2 s).

What was not run
----------------

- ``signoff run --release`` on clean-7. It refused both levels of release
  1.0 on power and ir, and the top on levels too.
- The hand-off views of clean-7. Those of capture-1 were written from the
  same databases by ``make handoff RUN_NAME=capture-1`` and name commit
  1ec676da83c9.
- Repair of the top's hold on sign-off's own extraction.
  The last ECO round repairs on the extraction of the route before it and
  then routes every net again.
- Removal of the three BUFx12f on ``scan_clk`` ahead of the capture gates.
