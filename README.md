# Manitoba-XCDR FEC decoder and transcoder

This block decodes eight 25G/50G Ethernet RS-FEC streams and re-transcodes
them for the OTN mapper of a muxponder. Each port has its own partition,
`fec_port`, placed eight times along the south edge. A partition takes
codeword-aligned rows of 10-bit symbols on its line clock, corrects
RS(544,514) or RS(528,514) codewords with an inversionless Berlekamp-Massey
solver and a Chien search, unpacks the 257b blocks, re-encodes each pair as a
513b block with the control blocks in front, and packs the result onto a 64-bit
stream. The top, `fec_top`, holds one elastic store per port, the AXI4-Lite
registers and counters, and the clock, reset and scan control. The kit is
ASAP7, with core_clk at 1.0625 GHz at SS (0.63 V, 100 C).

<img src="doc/images/fec_top_route.png" alt="fec_top routed" width="640">

<img src="doc/images/fec_port_route.png" alt="fec_port routed" width="160">

`fec_top` of run top-n4 and `fec_port` of run clean-7 after detailed routing and fill:
the eight partitions in one row along the south edge, the elastic store
macros and the top's logic on the north strip; in the partition the FIFO
macros in the south corners and the codeword buffer macros on the west and
east edges. Drawn by `flow/scripts/picture.py`, as `make pictures` does.

**Status: not signed off.** The partition's layout is that of run clean-7,
one `make signoff` from a fresh clone of commit 89e7975 with an empty HOME
and an empty build folder (6 h 14 min). The top's layout is that of run
top-n4, laid out again from its floorplan on clean-7's partition with the
core_clk trunk on M6 and M7 (run record "core_clk trunk on the upper
layers"). The flow's changes for top-n4 change nothing that the
partition's stages do, so those stages were not run again. A clean checkout
of this commit has not been run. clean-7's databases are byte for byte those of run
capture-1, which holds the capture clock gates (Design review, case S2; run
records "Capture clocks" and "Clean run of the capture commits"). The
hand-off views were written from top-n4 and clean-7 by `make handoff
RUN_NAME=top-n4` at commit 1cfefb4e79b3, and every read-back passes. Release 1.0 (commit f3e4d7c, run clean-6)
has no capture gates. Neither level reads SIGNOFF PASS:

- `fec_port` reads **OPEN** in clean-7: 26 checks pass, and power and ir
  are open because the sign-off command stops on the locked SRAM power
  offsets (tool rows, tried again with signoff 1.6d; our own drop analysis
  stands in).
- `fec_top` reads **OPEN** in top-n4: 26 checks pass, `clocks`,
  `routing`, `drc`, `lvs` and `macros` included, and power, ir (the same
  tool rows) and `levels` (the partition is OPEN) are open.
- `signoff run --release` refuses the partition of clean-7 on power and ir,
  and the top of top-n4 on power, ir and levels, as it refused release 1.0.

The hold buffers meet 8% at both levels (3.39% and 5.26%), the port
register spread is met (14.4 ps at SS against 47.1 ps), capture-mode hold is
met at each level and flat, and the partition flops' core_clk insertion is
now within its window (566.2 to 584.1 ps against 545 to 595 ps). Every own
check of `make signoff` passes on these layouts, and `make check-faults`
catches all nine planted faults on them. The run records "Release
1.0", "Capture clocks", "Clean run of the capture commits" and "core_clk
trunk on the upper layers" give the details.

## Targets and results

Timing is at SS for setup and at SS and FF for hold, with extracted
parasitics, 5% OCV and the SRAMs' typical-only views, so SRAM paths are
estimates. Figures are those of run clean-7 for the partition and of run
top-n4 for the top and the flat layout: the sign-off command's recorded runs
of both levels, and our own checks on the same layouts. Checks of the
function and of the partition alone read clean-7.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Payload throughput, 8 ports at 50G | at least 400 Gb/s | 400.0 Gb/s, every codeword intact | bench `test=workload`, clean-7 and top-n4 sign-off |
| Bypass latency, FIFO read to corrected-data register | at most 6 cycles | 5 | `make -C tests/latency` |
| Correcting latency, last row to first corrected row | at most 76 cycles | 70 at 50G, 38 at 25G | `make -C tests/latency` |
| Solver iteration | 2 cycles | 2 | `make -C tests/latency` |
| No control output unknown after reset | none | none | `make -C tests/xcheck` |
| Input FIFO reset isolation | proved | proved by k-induction at the specified reset lengths (21 s) | `make -C tests/formal` |
| Line and branch coverage | 90% | 100% lines at both levels; branches 100% in the partition and 413 of 414 (99.76%) at the top, where the else of the scan pulse checks' guard in `clock_ctrl` is not reached | sign-off `coverage`, clean-7 and top-n4 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30, 18 of 20; top 29 of 30, 19 of 20; every survivor (top 16 and 102, partition 4, 101 and 104) proved equal to the design | sign-off `mutants`, clean-7 and top-n4; `make mutant-proofs` |
| Partition setup at SS, both modes | met | +37.0 ps | clean-7 sign-off |
| Partition hold at SS and FF, both modes | met | +4.5 ps | clean-7 sign-off |
| Top setup at SS, both modes | met | +128.0 ps | top-n4 sign-off |
| Top hold at SS and FF, both modes | met | +7.6 ps (+24.9 ps at SS) | top-n4 sign-off |
| Gate-level simulation | passes | 22 of 22 runs in the partition (clean-7), 24 of 24 at the top (top-n4) | sign-off |
| RTL and equivalence comparisons | pass | pass at both levels | clean-7 and top-n4 sign-off |
| Flat timing over the hierarchy | met | functional: setup +37.0 ps, hold +13.4 ps at SS and +4.6 ps at FF; shift: setup +3,264.9 ps, hold +13.4 ps at SS and +4.6 ps at FF, every register clocked | `make check-flat`, top-n4 |
| Partition utilization (cells and taps over the core less macros) | 56% within one point | 55.07% | `make check-utilization`, clean-7 |
| Partition outline | die at most 18,500 um2 | 86.40 x 208.44 um, 18,009 um2 | clean-7 sign-off |
| Top outline | die at most 200,000 um2, about 3:1 | 753.41 x 255.42 um (2.95:1), 192,435 um2 | top-n4 sign-off |
| Partition size | about 26,000 cells | 61,752 placed cells (59,906 at synthesis) | clean-7 sign-off |
| core_clk insertion to the partition flops, mean from the pin | 545 to 595 ps | 566.2 to 584.1 ps (clean-7: 703.9 to 728.0 ps) | `make check-clocks-flat`, top-n4 |
| rx_clk insertion | at most 350 ps | 178.9 to 179.9 ps | `make check-clocks-flat`, top-n4 |
| cfg_clk insertion from the divider's buffer | at most 420 ps | 173.4 ps | `make check-clocks-flat`, top-n4 |
| Skew per domain | 80 ps | core_clk 32.4 ps in each partition, rx_clk 22.8 ps, cfg_clk 10.9 ps | `make check-clocks-flat`, top-n4 |
| core_clk skew over the hierarchy (the cfg divider aside) | 100 ps | 56.3 ps (top registers 544.0 to 577.8 ps, partition flops 550.1 to 600.4 ps) | `make check-clocks-flat`, top-n4 |
| Port register clock spread | 5% of the period (47.1 ps) | 14.4 ps at SS, 13.3 ps at TT, 13.5 ps at FF | sign-off `clocks`, top-n4 |
| Hold-buffer area | at most 8% per level | 3.39% partition (clean-7), 5.26% top (top-n4) | `make check-hold` |
| SLVT share | at most 32% per level | 7.53% partition (clean-7), 7.12% top (top-n4) | `make check-slvt` |
| Static IR drop, memories at 1.5 and 0.6 mW | 1.2% partition, 1.8% top | partition 0.70% VSS and 0.52% VDD (clean-7); top 0.97% VDD and 1.46% VSS (top-n4) | `make check-ir` (the sign-off check stops on the locked memory offsets) |
| Slew and load | within limits | met at both levels | sign-off `electrical`, clean-7 and top-n4 |
| DRC and LVS | clean | clean at both levels | sign-off `routing`, `drc`, `lvs`, clean-7 and top-n4 |
| Capture-mode timing, each capture group alone | met | hold, core group: partition alone +13.4 ps at SS and +4.5 ps at FF, top on the models +24.9 and +7.6 ps, flat +13.4 and +4.6 ps; rx group: partition alone +28.8 and +8.8 ps, flat +32.8 and +7.1 ps; setup met everywhere by over 3.4 ns; every register clock pin is pulsed in one group (clean-6, before the gates: flat hold -96.7 ps at SS and -109.4 ps at FF) | `make check-capture`, top-n4 with clean-7's partition |
| Scan shift through every chain | passes | partition: 4 chains pass (1,640 shift cycles); top: 16 chains pass (3,265 shift cycles), and a capture in each group changes only that group's flops (core 16,138 of 47,243, rx 82 of 872; none with no select) | `make scan-port scan-top`, clean-7 (partition) and top-n4 (top) |

The hold-buffer tables by cause, from `make check-hold` on the layouts of
runs clean-7 (partition) and top-n4 (top):

| Cause | fec_port (% of 8,703 um2) | fec_top (% of 3,247 um2) |
|---|---|---|
| macro pin | 0.27 | 3.11 (elastic store memory data and address pins) |
| scan shift | 2.01 | 1.54 |
| domain crossing | 0.00 | 0.15 |
| other | 1.11 | 0.45 |
| total | 3.39 | 5.26 |

## RTL freeze

The RTL is frozen at commit 7983908 ("Start the RTL assertions at the first
reset"). The last two changes before it were:

- one core reset synchronizer per port column (`column_reset`), because one
  synchronized reset missed the far columns by 197 ps at top placement;
- the assertions wait for their module's first reset, and the bench lowers
  `rst_n` before the first clock edge, because the gate-level runs from
  random starts failed at the first core_clk edge on registers that no reset
  had yet reached.

The second change touches assertions only, but synthesis of the frozen RTL
maps the partition to 60,779 cells against 59,930 before it, because the
assertion logic takes part in synthesis until the flow removes it. The
layouts of run clean-4 are built from the frozen RTL. Their outlines are a
partition core of 92.88 x 178.20 um (die 97.20 x 182.52 um) at 56.31%
utilization and a top die of 839.81 x 229.50 um. The first full figures
after the freeze are in the run record "Third full pass and RTL freeze",
and those of the frozen RTL's layouts in "Fifth pass".

## What is open

Each miss stands in `signoff/pending` with its figure and cause, and the
run records "Release 1.0", "Clean run of the capture commits" and "core_clk
trunk on the upper layers" give the details. In short:

- The sign-off command stops its power and ir checks on the locked SRAM
  power offsets, which are negative by design, at both levels (tool rows,
  tried again with signoff 1.6d on the layouts of capture-1, which are
  clean-7's). Our own drop
  analysis at the specification's memory powers stands in (`make check-ir`).
  Because the partition is OPEN, the top's `levels` check is open too.
- core_clk insertion is no longer open: in top-n4 the partition flops'
  mean arrival is 566.2 to 584.1 ps from the pin against 545 to 595 ps
  (703.9 to 728.0 ps in clean-7). The trunk now runs on M6 and M7 with SLVT
  buffers, a driver for each side of every midpoint and the pairs' drivers
  beside their pins. Within a pair the pin farther from the quad's driver
  still comes about 12 ps after the nearer one, and the latest copy keeps
  10.9 ps to the window's edge.
- top-n4 was built on clean-7's partition in a kept build folder, and no
  clean checkout of its commit has been run.
- The top's own drop on VDD rose from 0.72% in clean-7 to 0.97% in top-n4
  (limit 1.8%), with its worst point moved to the west end of the north
  strip, while the top's power stayed at 55.0 mW. The cause was not traced.
- Capture mode is no longer open: the capture clock gates of the commits
  after release 1.0 pulse either the core and cfg domains or the rx
  domains, and clean-7 and top-n4 meet capture timing at each level and flat.
  Release 1.0 itself still has one pulse for every domain, and its flat
  capture hold misses by 109.4 ps at FF.
- The tree builder puts three BUFx12f on `scan_clk` ahead of the two
  capture gates, which stand 3 um apart. They add the same delay to both
  groups and do no harm to timing, but serve no purpose. Removing them
  changes the tree script that the partition shares, and so the partition's
  tree and every stage after it.
- The top's bump feed points (`signoff/fec_top.power.toml`) are a
  committed file that the sign-off command reads from its configuration, so
  no rule can rebuild it before a run. `make check-feed` (part of
  `make check-layout`) writes them again from the routed top and fails when
  they differ from the committed file, as they did when clean-5 started
  with clean-4's.
- OpenSTA takes a clock gate's output as constant whenever its ENA is held
  at 0, whatever its SE. Our checks and the hand-off read the gates without
  that attribute. The 648 rx FIFO input flops behind those gates lie inside
  the partitions. The top's sign-off run sees each partition as its timing
  model, so it does not time them at all (its `constrained` check reads no
  register clock pin without a clock in shift mode), and the models carry no
  scan_clk arcs. The partition's own sign-off run times them, since
  `rx_valid` is a free input in the partition's shift constraints, and our
  flat shift check times them across the hierarchy.
- The top's ECO rounds still repair hold on the parasitics of the round
  before, and the last round then routes every net again, so its repair
  does not see the final wires. Repair on sign-off's own extraction was
  not built. Hold is met at sign-off by 7.5 ps at FF and flat by 4.2 ps.
- In the hand-off Liberty models, the arcs of the reset inputs (`rst_n`,
  and `rx_rst_n` in the partition) relate to one of the several clocks
  that each input reaches, and the model writer picks a different one from
  run to run (clean-6 and top-n3 differ there and nowhere else). A chip's
  timing of those inputs should use the SDC and netlist views.
- The partition synthesizes to 59,906 cells against the planned 26,000
  (Design review, case T2).
- The monolithic proof of the solver's pending flag stays undecided in
  `make mutant-proofs`; the split proof decides mutant 104.
- CI time follows the machine more than the design. CI passed in 20 min 35
  s on the release commit, and in 27 min 34 s on a later commit that
  changed only documents; on the capture commits it passed in 26 min 4 s.
  Most of it is the top's mutant draw (921 s in a rehearsal on commit
  8b16f7c, whose RTL is the release's, and 1224 s on commit 833b81c). The
  CI target now starts the mutant draw at once and runs the bench in the
  other half, and CI passed in 17 min 3 s on commit d70f907, the first with
  that split. A rehearsal of `.ci/run` on a fresh clone of commit 63df085
  with an empty HOME passed in 18 min 12 s on an idle machine. In builds of both RTL versions side by side on one machine,
  the bench model takes the same time (about 40 s to verilate and 70 s to
  compile), and the capture version's runs take about 15% longer (test=axi
  5.4 s against 4.6 s, test=syndromes 2.8 s against 2.4 s), which the
  capture gates and the scan pulse checks in `clock_ctrl` share. The
  earlier reading of 220 s against 163 s for the partition's bench check
  came from two runs on a loaded machine and is not borne out by these
  builds.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The top-level testbench, and our models of the two SRAM macros |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | Case pools, unit benches, the latency bench, the four-state run, the formal check and the scan shift simulation |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings, our own OpenROAD stages (`flow/scripts/`) and layout checks (`flow/checks/`) |
| `signoff/` | Sign-off configuration, locked limits, bump feed points and open items |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Specification (plan, interface) and the design review |
| `runs/` | Table of runs and run records |

## Flow

Synthesis runs in OpenROAD-flow-scripts. Our own stages follow, each saving a
database in `build/<level>/`: floorplan, power grid, placement with scan
stitching, clock tree with its trim, global route with repair and antenna
diodes, detailed route, ECO rounds on the routed layout's extracted
parasitics for the last slew and hold misses (at the top one corner a
session), at the top a metal ECO on the markers of a sign-off run's routing
check (`flow/fec_top/drc_markers.txt`, empty for clean-6 and capture-1), and fill. KLayout streams the GDS. The partition's views for the top (abstract LEF,
Liberty at SS, TT and FF, netlist and SPEF) are written one corner a session.

| Target | What it builds |
|---|---|
| `make ci` | The test command (below) |
| `make signoff` | Both levels from a clean checkout to GDS and views, the sign-off command on each level, then our own checks; hours |
| `make handoff RUN_NAME=...` | GDS, LEF, Liberty at SS, TT and FF (functional and shift arcs), netlist, SPEF and SDC of both levels in `build/handoff/`, each naming its run and commit, and their read-back check |
| `make route-port`, `make route-top` | A level through fill |
| `make check-layout` | Our own layout checks on the routed levels |
| `make scan-port`, `make scan-top` | Scan shift simulation through every chain of a level's final netlist |
| `make pictures` | The layout pictures above |

Make decides on the content of the sources, not on their dates, because every
checkout gives the sources new dates while `build/` is kept. Each stage depends
on an MD5 stamp of each source it reads, kept in `build/<level>/stamps/`, and a
stamp is replaced only when the content differs. A new checkout over a kept
build folder therefore reruns only the stages whose sources changed. The first
run on a build folder from before the stamps still decides by dates, since a
new stamp takes the date of its source. The stamp rules also run under
`make -n` and `make -q`, so a plan lists only the stages that would run.
Settings written into the rules themselves (the ECO rounds' variables) and
the kit's files are not stamped, so a change there needs the stage's product
removed by hand.

## Test command

    make ci

It runs the model's self-check and a regeneration check of the case pools, the
sign-off bench, coverage and mutant checks, the latency and four-state checks,
the input FIFO's proof and its planted fault, the partition through global
placement with its constraint, floorplan (with the top die's aspect ratio and
its fault run) and scan chain checks, and `signoff run --early` on the placed
partition and on the top's netlist. `.ci/run` checks the tools and calls it.

## Tools

The project needs OpenROAD-flow-scripts (found through `FLOW_HOME`), OpenROAD
and OpenSTA, Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices and Z3,
Python 3 and KLayout's Python module (`PYTHON_EXE`) for streaming and
pictures. Sign-off is
the installed `signoff` command, which judges the function, logic, timing,
layout and decks of each level; the project does not copy or wrap it. Our own
scripts cover what it does not measure: the scan shift simulation, the
four-state reset run, flat timing over the hierarchy, capture-mode timing,
clock insertion and skew by domain, utilization, SLVT share, hold-buffer area
by cause and the hand-off views' read-back. Where the sign-off command cannot
run a check (power and ir stop on the locked negative SRAM power offsets,
tool rows in `signoff/pending`), our own static drop analysis at the
specification's memory powers (`make check-ir`) stands in.
