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

`fec_top` and `fec_port` of run clean-10 after detailed routing and fill:
the eight partitions in one row along the south edge, the elastic store
macros and the top's logic on the north strip; in the partition the FIFO
macros in the south corners and the codeword buffer macros on the west and
east edges. Drawn by `flow/scripts/picture.py`, as `make pictures` does.

**Status: `fec_port` and `fec_top` both read SIGNOFF PASS.**
Both layouts are those of run clean-10, a fresh clone with an empty HOME
and an empty build folder: the partition from synthesis to its views at
commit 1101314, then `make signoff` in the same clone at commit 3afc0aa,
which changes only the top's grid, and the top's sign-off on the feed
points of commit c51f293 (run record "Partition utilization and the top's
upper mesh"). No layout stage and neither sign-off run was stopped; the
own checks of `make signoff` ran in full in a clean checkout of commit
74f09e5 on the same build folder. The 513b control rows follow ITU-T
G.709 Annex B, and the partition's M5 straps cross each FIFO macro with at
least two straps of each net. Every ECO stage in `flow/` runs in `make` on
these layouts (the top's metal ECO on an empty marker list); no ECO script
or metal patch of an earlier layout stands outside the build.

- `fec_port` passes 28 checks: setup +34.2 ps, hold +5.1 ps at FF, static
  drop 0.76% on VSS and 0.52% on VDD against 1.2% with the memories at
  their Liberty power. Its utilization is 55.97% (`make check-utilization`).
- `fec_top` passes 29 checks in its full sign-off run in `make signoff`,
  `ir` among them: 1.23% on VSS and 0.71% on VDD against 1.8%, with each
  memory at its Liberty power. Setup is +138.8 ps at SS and hold +7.1 ps at FF; routing and the
  deck are clean and LVS passes. The pending list is empty.
- Every own check of `make signoff`'s last phase passes on clean-10's
  layouts (flat timing, clock insertion and skew over the hierarchy,
  hold-buffer and SLVT shares, drop supplement, feed points, capture timing
  and scan shift of both levels), and `make check-faults` sees each planted
  fault fail on them.
- The hand-off views (`make handoff RUN_NAME=clean-10`) were written from
  clean-10's layouts in a clean checkout of commit 74f09e5 and name it;
  every read-back passes (both abstracts, the GDS and the 12 Liberty
  models).

The run records "Release 1.0", "Capture clocks", "Clean run of the capture
commits", "core_clk trunk on the upper layers", "Control rows to G.709 and
straps over the FIFO macros" and "Partition utilization and the top's upper
mesh" give the details.

## Targets and results

Timing is at SS for setup and at SS and FF for hold, with extracted
parasitics, 5% OCV and the SRAMs' typical-only views, so SRAM paths are
estimates. Figures are those of run clean-10: the recorded sign-off runs of
both levels and the own checks of `make signoff`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Payload throughput, 8 ports at 50G | at least 400 Gb/s | 400.0 Gb/s, every codeword intact | bench `test=workload`, sign-off of both levels |
| Bypass latency, FIFO read to corrected-data register | at most 6 cycles | 5 at each `NUM_EVU` from 4 to 8 | `make -C tests/latency` |
| Correcting latency, last row to first corrected row | at most 76 cycles | 70 at 50G, 38 at 25G, at each `NUM_EVU` from 4 to 8 | `make -C tests/latency` |
| Solver iteration | 2 cycles | 2 | `make -C tests/latency` |
| Partition outputs at each `NUM_EVU` in the range 4 to 8 (the layouts are built at 4) | the pool's expected blocks and status | all 640 blocks and 64 status pulses of each pool match at each value, both rates, correcting and bypass | `make -C tests/latency` |
| No control output unknown after reset | none | none | `make -C tests/xcheck` |
| Input FIFO reset isolation | proved | proved by k-induction at the specified reset lengths (21 s) | `make -C tests/formal` |
| 513b control rows to ITU-T G.709 Annex B | every type at every position | bench case `control_codes` passes at RTL and at gate level | partition sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% | 100% lines and branches in the partition; the top's check passes | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30, 18 of 20; top 29 of 30, 19 of 20; every survivor (top 16 and 102, partition 4, 101 and 104) proved equal to the design, mutant 102 on this RTL in 4,337 s | partition sign-off `mutants`; the top's draw before this layout; `make mutant-proofs` |
| Partition setup at SS, both modes | met | +34.2 ps (shift +3,139.1 ps) | partition sign-off |
| Partition hold at SS and FF, both modes | met | +5.1 ps at FF, +9.8 ps at SS | partition sign-off |
| Top setup and hold, both modes | met | setup +138.8 ps at SS (shift +3,866.6 ps), hold +7.1 ps at FF and +27.2 ps at SS in both modes; sign-off `slack` passes, 39 of 39 items | top sign-off |
| Gate-level simulation | passes | 24 of 24 runs at each level | sign-off `gatesim` |
| RTL and equivalence comparisons | pass | pass at both levels | sign-off `rtl`, `equiv` |
| Flat timing over the hierarchy | met | functional: setup +34.3 ps, hold +9.8 ps at SS and +5.1 ps at FF; shift: setup +3,303.8 ps at SS, hold +9.8 ps at SS and +5.1 ps at FF | `make check-flat` |
| Partition utilization (cells and taps over the core less macros) | 56% within one point | 55.97% | `make check-utilization` |
| Partition outline | die at most 18,500 um2 | 85.54 x 207.36 um, 17,737 um2 | partition sign-off |
| Top outline | die at most 200,000 um2, about 3:1 | 746.06 x 254.34 um (2.93:1), 189,754 um2 | layout of clean-10 |
| Partition size | about 26,000 cells | 61,985 placed cells (60,499 at synthesis) | partition sign-off |
| core_clk insertion to the partition flops, mean from the pin | 545 to 595 ps | 560.3 to 574.8 ps | `make check-clocks-flat` |
| rx_clk insertion | at most 350 ps | 173.3 to 174.8 ps | `make check-clocks-flat` |
| cfg_clk insertion from the divider's buffer | at most 420 ps | 174.2 ps | `make check-clocks-flat` |
| Skew per domain | 80 ps | core_clk 37.8 ps and rx_clk 8.4 ps in the partition alone; cfg_clk 11.1 ps | `make check-clocks-port`, `make check-clocks-flat` |
| core_clk skew over the hierarchy | 100 ps | 62.4 ps (top registers 532.3 to 577.2 ps, partition flops 542.4 to 594.7 ps) | `make check-clocks-flat` |
| Port register clock spread | 5% of the period (47.1 ps) | partition 9.4 ps at SS; the top's `clocks` check passes | sign-off `clocks` |
| Hold-buffer area | at most 8% per level | 3.18% partition; 5.88% top | `make check-hold` |
| SLVT share | at most 32% per level | 8.11% partition; 7.06% top | `make check-slvt` |
| Static IR drop, sign-off (memories at their Liberty power) | 1.2% partition, 1.8% top | partition 0.76% VSS, 0.52% VDD; top 1.23% VSS, 0.71% VDD | sign-off `ir` |
| Static IR drop, supplement (memories at 1.5 and 0.6 mW) | 1.2% partition, 1.8% top | partition 0.76% VSS, 0.52% VDD; top 0.74% VSS, 0.58% VDD | `make check-ir` |
| Slew and load | within limits | met at both levels | sign-off `electrical` |
| DRC and LVS | clean | partition: router, deck and LVS clean; top: router and deck clean (0 markers), LVS passes | sign-off `routing`, `drc`, `lvs` |
| Capture-mode timing, each capture group alone | met | partition alone, top on the models and flat pass in both groups at SS and FF (lowest hold +5.1 ps, core group at FF in the partition and flat) | `make check-capture` |
| Scan shift through every chain | passes | partition: 4 chains pass (1,640 shift cycles); top: 16 chains pass (3,265 shift cycles), and each capture pulse changes only its own group's flops | `make scan-port scan-top` |

The hold-buffer tables by cause, from `make check-hold` on clean-10:

| Cause | fec_port (% of 8,699 um2) | fec_top (% of 3,276 um2) |
|---|---|---|
| macro pin | 0.28 | 3.79 (elastic store memory data and address pins) |
| scan shift | 1.83 | 1.56 |
| domain crossing | 0.00 | 0.18 |
| other | 1.08 | 0.35 |
| total | 3.18 | 5.88 |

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

Two changes came after the freeze: the capture clock gates (commit 3b9a154,
Design review, case S2), and the transcoder's control rows to ITU-T G.709
Annex B (commit 2c0dfb8), which changes only the transcoder's two code tables
and the bit order of POS and CB TYPE.

## What is open

Each miss of the sign-off command stands in `signoff/pending` with its
figure and cause, and the run records give the details. In short:

- The partition's first ECO round routes every net again, and its
  incremental global route sends some changed nets round crowded M4 rows
  (an rx FIFO clock leaf grew from 26 to 114 um). The fourth ECO round
  repairs the slew that this causes, but the detours stay in the layout.
- The bench case `control_codes` runs only in the partition's sign-off
  bench, since the top's list already holds the command's limit of 12
  runs. The top's bench simulates the partitions from their RTL.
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
  not built. In clean-10 the top's sign-off hold is +7.1 ps at FF, and flat
  hold (+5.1 ps at FF) is bound by a path inside the partition, the same
  as in the partition's own sign-off.
- In the hand-off Liberty models, the arcs of the reset inputs (`rst_n`,
  and `rx_rst_n` in the partition) relate to one of the several clocks
  that each input reaches, and the model writer picks a different one from
  run to run (clean-6 and top-n3 differ there and nowhere else). A chip's
  timing of those inputs should use the SDC and netlist views.
- The partition synthesizes to 60,499 cells (clean-10) against the planned
  26,000 (Design review, case T2).
- The monolithic proof of the solver's pending flag stays undecided in
  `make mutant-proofs`; the split proof decides mutant 104.
- CI time follows the machine more than the design. Most of it is the
  top's mutant draw, which the CI target starts at once while the bench
  runs in the other half. A rehearsal of `.ci/run` on a fresh clone of
  commit 63df085 with an empty HOME passed in 18 min 12 s on an idle
  machine, and one of commit 2259ee4 in 27 min 51 s beside the partition's
  flow of run clean-9.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The top-level testbench, and our models of the two SRAM macros |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | Case pools, unit benches, the latency and port output bench, the four-state run, the formal check and the scan shift simulation |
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
session; in the partition a fourth round sizes the clock leaf drivers at
TT), at the top a metal ECO on the markers of a sign-off run's routing
check (`flow/fec_top/drc_markers.txt`, empty at this commit), and fill. KLayout streams the GDS. The partition's views for the top (abstract LEF,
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
sign-off bench, coverage and mutant checks, the partition's latency and port
output bench at each `NUM_EVU` from 4 to 8 with its six planted faults, the
four-state check, the input FIFO's proof and its planted fault, the partition
through global placement with its constraint, floorplan (with the top die's
aspect ratio and its fault run) and scan chain checks, and `signoff run
--early` on the placed partition and on the top's netlist. `.ci/run` checks the tools and calls it.

## Tools

The project needs OpenROAD-flow-scripts (found through `FLOW_HOME`), OpenROAD
and OpenSTA, Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices and Z3,
Python 3 and KLayout's Python module (`PYTHON_EXE`) for streaming and
pictures. Sign-off is
the installed `signoff` command, which judges the function, logic, timing,
layout and decks of each level; the project does not copy or wrap it. Our own
scripts cover what it does not measure: the scan shift simulation, the
partition's outputs at the values of `NUM_EVU` other than 4 (sign-off's bench
and mutant draw elaborate the top, whose partitions take the default of 4,
so the direct root assignment that `chien_forney` has at 8 is in no design
that they run), the four-state reset run, flat timing over the hierarchy, capture-mode timing,
clock insertion and skew by domain, utilization, SLVT share, hold-buffer area
by cause and the hand-off views' read-back. Our own static drop analysis
at the specification's memory powers (`make check-ir`) is a supplement to
sign-off's power and ir checks, which take each memory at its Liberty
power.
