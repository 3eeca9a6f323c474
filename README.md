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

`fec_top` and `fec_port` of run clean-6 after detailed routing and fill:
the eight partitions in one row along the south edge, the elastic store
macros and the top's logic on the north strip; in the partition the FIFO
macros in the south corners and the codeword buffer macros on the west and
east edges. Drawn by `flow/scripts/picture.py`, as `make pictures` does.

**Status: not signed off.** Release 1.0 is commit f3e4d7c. Its layouts are
those of run clean-6, one `make signoff` from a fresh clone of that commit
with an empty HOME (6 h 18 min). Every database that clean-6 wrote is
identical to those of the runs on which the release was first judged, the
partition of run clean-5 and the top of run top-n3; the GDS files differ
only in their time stamps. The hand-off views were written by
`make handoff RUN_NAME=clean-6` from a clean checkout of the release commit
and name it (f3e4d7c79722). Neither level reads SIGNOFF PASS:

- `fec_port` reads **OPEN** in clean-6: 26 checks pass, and power and ir
  are open because the sign-off command stops on the locked SRAM power
  offsets (tool rows; our own drop analysis stands in).
- `fec_top` reads **OPEN** in clean-6: 26 checks pass, `clocks`,
  `routing`, `drc`, `lvs` and `macros` included, and power, ir (the same
  tool rows) and `levels` (the partition is OPEN) are open.
- `signoff run --release` refuses both levels: power and ir at both, and
  levels at the top (run on the same layouts as clean-5 and top-n3).

The hold buffers meet 8% at both levels (3.39% and 6.14%), and the port
register spread is met (31.6 ps at SS against 47.1 ps). Still open:
core_clk insertion (714.0 to 735.0 ps against 545 to 595 ps) and
capture-mode races. The run record "Release 1.0" gives the details.

## Targets and results

Timing is at SS for setup and at SS and FF for hold, with extracted
parasitics, 5% OCV and the SRAMs' typical-only views, so SRAM paths are
estimates. Figures are those of run clean-6: the sign-off command's recorded
runs of both levels, and our own checks on the same layouts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Payload throughput, 8 ports at 50G | at least 400 Gb/s | 400.0 Gb/s, every codeword intact | bench `test=workload`, clean-6 sign-off |
| Bypass latency, FIFO read to corrected-data register | at most 6 cycles | 5 | `make -C tests/latency` |
| Correcting latency, last row to first corrected row | at most 76 cycles | 70 at 50G, 38 at 25G | `make -C tests/latency` |
| Solver iteration | 2 cycles | 2 | `make -C tests/latency` |
| No control output unknown after reset | none | none | `make -C tests/xcheck` |
| Input FIFO reset isolation | proved | proved by k-induction at the specified reset lengths (21 s) | `make -C tests/formal` |
| Line and branch coverage | 90% | 100% lines and branches at both levels | sign-off `coverage`, clean-6 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30, 18 of 20; top 29 of 30, 19 of 20; every survivor (top 16 and 102, partition 4, 101 and 104) proved equal to the design | sign-off `mutants`, clean-6; `make mutant-proofs` |
| Partition setup at SS, both modes | met | +37.0 ps | clean-6 sign-off |
| Partition hold at SS and FF, both modes | met | +4.5 ps | clean-6 sign-off |
| Top setup at SS, both modes | met | +77.5 ps | clean-6 sign-off |
| Top hold at SS and FF, both modes | met | +4.4 ps (+28.4 ps at SS) | clean-6 sign-off |
| Gate-level simulation | passes | 22 of 22 runs at each level | clean-6 sign-off |
| RTL and equivalence comparisons | pass | pass at both levels | clean-6 sign-off |
| Flat timing over the hierarchy | met | functional: setup +37.1 ps, hold +13.4 ps at SS and +3.6 ps at FF; shift: setup +3,293.1 ps, hold +13.4 ps at SS and +3.6 ps at FF, every register clocked | `make check-flat`, clean-6 |
| Partition utilization (cells and taps over the core less macros) | 56% within one point | 55.07% | `make check-utilization`, clean-6 |
| Partition outline | die at most 18,500 um2 | 86.40 x 208.44 um, 18,009 um2 | clean-6 sign-off |
| Top outline | die at most 200,000 um2, about 3:1 | 753.41 x 255.42 um (2.95:1), 192,435 um2 | clean-6 sign-off |
| Partition size | about 26,000 cells | 61,752 placed cells (59,906 at synthesis) | clean-6 sign-off |
| core_clk insertion to the partition flops, mean from the pin | 545 to 595 ps | 714.0 to 735.0 ps | `make check-clocks-flat`, clean-6 |
| rx_clk insertion | at most 350 ps | 178.8 to 179.5 ps | `make check-clocks-flat`, clean-6 |
| cfg_clk insertion from the divider's buffer | at most 420 ps | 177.4 ps | `make check-clocks-flat`, clean-6 |
| Skew per domain | 80 ps | core_clk 32.1 ps in each partition, rx_clk 22.8 ps, cfg_clk 15.0 ps | `make check-clocks-flat`, clean-6 |
| core_clk skew over the hierarchy (the cfg divider aside) | 100 ps | 90.0 ps (top registers 661.1 to 727.6 ps, partition flops 698.1 to 751.1 ps) | `make check-clocks-flat`, clean-6 |
| Port register clock spread | 5% of the period (47.1 ps) | 31.6 ps at SS, 25.4 ps at TT, 21.3 ps at FF | sign-off `clocks`, clean-6 |
| Hold-buffer area | at most 8% per level | 3.39% partition, 6.14% top | `make check-hold`, clean-6 |
| SLVT share | at most 32% per level | 7.53% partition, 6.84% top | `make check-slvt`, clean-6 |
| Static IR drop, memories at 1.5 and 0.6 mW | 1.2% partition, 1.8% top | partition 0.70% VSS and 0.52% VDD; top 0.79% VDD and 1.35% VSS | `make check-ir`, clean-6 (the sign-off check stops on the locked memory offsets) |
| Slew and load | within limits | met at both levels | sign-off `electrical`, clean-6 |
| DRC and LVS | clean | clean at both levels | sign-off `routing`, `drc`, `lvs`, clean-6 |
| Capture-mode hold | met | partition alone -1.9 ps at SS and -6.9 ps at FF (FIFO synchronizers); top on the models +28.4 and +4.4 ps; flat -96.7 ps at SS and -109.4 ps at FF (56 endpoints each) | `make check-capture`, clean-6 |
| Scan shift through every chain | passes | partition: 4 chains pass (1,640 shift cycles); top: 16 chains pass (3,265 shift cycles) | `make scan-port scan-top`, clean-6 |

The hold-buffer tables by cause, from `make check-hold` on the layouts of
run clean-6:

| Cause | fec_port (% of 8,703 um2) | fec_top (% of 3,270 um2) |
|---|---|---|
| macro pin | 0.27 | 3.60 (elastic store memory data and address pins) |
| scan shift | 2.01 | 1.74 |
| domain crossing | 0.00 | 0.32 |
| other | 1.11 | 0.49 |
| total | 3.39 | 6.14 |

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
run record "Release 1.0" gives the details. In short:

- The sign-off command stops its power and ir checks on the locked SRAM
  power offsets, which are negative by design, at both levels (tool rows,
  tried again with signoff 1.6d on the release layouts). Our own drop
  analysis at the specification's memory powers stands in (`make check-ir`).
  Because the partition is OPEN, the top's `levels` check is open too.
- core_clk insertion: the partition flops' mean arrival is 714.0 to
  735.0 ps from the pin against 545 to 595 ps, after the three attempts
  recorded in "Sixth pass". The trunk from the west pin reaches the
  partition pins at about 440 ps (each BUFx16f stage takes some 35 ps at SS
  whatever its wire), and the partition's own tree adds 262 ps.
- Capture mode: one scan_clk pulse clocks every domain, and the first
  stages of the FIFO synchronizers race (flat hold -96.7 ps at SS and
  -109.4 ps at FF; the partition alone misses by 6.9 ps at FF). Per-domain
  capture clock enables need an RTL change, which is not built (Design
  review, case S2).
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
  before, not on the last route's.
- In the hand-off Liberty models, the arcs of the reset inputs (`rst_n`,
  and `rx_rst_n` in the partition) relate to one of the several clocks
  that each input reaches, and the model writer picks a different one from
  run to run (clean-6 and top-n3 differ there and nowhere else). A chip's
  timing of those inputs should use the SDC and netlist views.
- The partition synthesizes to 59,906 cells against the planned 26,000
  (Design review, case T2).
- The monolithic proof of the solver's pending flag stays undecided in
  `make mutant-proofs`; the split proof decides mutant 104.
- CI passed in 20 min 35 s on the release commit, against the 20-minute
  aim; most of it is the mutant runs.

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
check (`flow/fec_top/drc_markers.txt`, empty for clean-6), and fill. KLayout streams the GDS. The partition's views for the top (abstract LEF,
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
