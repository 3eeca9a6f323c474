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

`fec_top` (run top-route-1) and `fec_port` (run port-route-2) after detailed
routing and fill: the eight partitions in one row along the south edge, the
elastic store macros and the top's logic on the north strip; in the partition
the FIFO macros in the south corners and the codeword buffer macros on the west
and east edges. Drawn by `make pictures`.

**Status: not signed off.** Both levels are routed and streamed to GDS. The
partition has run the full sign-off in both modes; the top's run was stopped
after its first groups, because the RTL that its layout was built from was
withdrawn (runs/first-full-pass.rst). The RTL is not frozen yet. The open
items are listed in `signoff/pending` and under "What is open".

## Targets and results

Figures of the first full pass. Timing is at SS for setup and at SS and FF for
hold, with extracted parasitics, 5% OCV and the SRAMs' typical-only views, so
SRAM paths are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Payload throughput, 8 ports at 50G | at least 400 Gb/s | 400.0 Gb/s, every codeword intact | bench `test=workload` |
| Bypass latency, FIFO read to corrected-data register | at most 6 cycles | 5 | `make -C tests/latency` |
| Correcting latency, last row to first corrected row | at most 76 cycles | 70 at 50G, 38 at 25G | `make -C tests/latency` |
| Solver iteration | 2 cycles | 2 | `make -C tests/latency` |
| No control output unknown after reset | none | none | `make -C tests/xcheck` |
| Line and branch coverage | 90% | 100% lines, 99.4% branches | sign-off `coverage`, both levels |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (top's draw) | sign-off `mutants` |
| Partition setup at SS, both modes | met | +9.3 ps | port-route-2 sign-off |
| Partition hold at SS and FF, both modes | met | -0.85 ps at FF on one scan shift endpoint, +11.8 ps at SS | port-route-2 sign-off |
| Top setup and hold, both modes | met | not reported: the run was stopped | top-route-1 |
| Flat timing over the hierarchy | met | not judged: 49 nets without parasitics | `make check-flat` |
| Partition utilization (cells and taps over the core less macros) | 56% within one point | 55.95% | `make check-utilization` |
| Partition size | about 26,000 cells | 61,631 placed cells (59,926 at synthesis) | port-route-2 |
| Top's own size | about 12,000 cells | 29,565 logic cells after routing (13,894 at synthesis) | top-route-1 |
| core_clk insertion to the partition flops, mean from the pin | 545 to 595 ps | 816 to 845 ps | `make check-clocks-flat`, top-route-1 |
| rx_clk insertion | at most 350 ps | 167 ps | `make check-clocks-flat`, top-route-1 |
| cfg_clk insertion from the divider's buffer | at most 420 ps | 224.5 ps | `make check-clocks-flat`, top-route-1 |
| Skew per domain in a partition | 80 ps | core_clk 47.2 ps, rx_clk 101.8 ps | `make check-clocks-port`, port-route-2 |
| core_clk skew over the hierarchy | 100 ps | 400.6 ps | `make check-clocks-flat`, top-route-1 |
| Hold-buffer area | at most 8% per level | 2.41% partition, 19.21% top | `make check-hold` |
| SLVT share | at most 32% per level | 7.23% partition, 5.91% top | `make check-slvt` |
| Static IR drop | 1.2% partition, 1.8% top | 1.75% partition (VSS), top not run | sign-off `ir` |
| DRC and LVS | clean | partition clean; top routed with 21 router violations, decks not run | sign-off `drc`, `lvs` |
| Scan shift through every chain | passes | partition: 4 chains pass on the routed netlist; top: not run on the routed netlist | `make -C tests/scan` |

The hold-buffer table by cause for each level is written by `make check-hold`
to `build/checks/<level>/hold_buffers.md`; the first full pass is quoted in
runs/first-full-pass.rst.

## RTL freeze

Not declared. The partition's RTL has not changed since its first synthesis
and its layout passes gate-level simulation, but the top's reset needs a change
that synthesis keeps (a synchronizer per column merged into one in the first
attempt), and the top's layout must be rebuilt from it before the outlines can
join the limits. The outlines of this pass are a partition core of
92.88 x 177.12 um (die 97.20 x 181.44 um) at 55.95% utilization, and a top die
of 839.81 x 228.42 um.

## What is open

Each miss stands in `signoff/pending` with its figure. In short:

- The top must be rebuilt from synthesis with the current RTL, with the core
  clock mux and the west pins at the west end of the top strip (the mux landed
  inside partition 0), the scan outputs stitched with one driver, and
  [[allow]] and [[crossing]] entries for the AXI constants and the top's
  resets. Its sign-off run then has to go through.
- core_clk insertion (816 to 845 ps against 545 to 595 ps) and skew over the
  hierarchy (401 ps): the window was set for a 664 um die; the top's clock
  stage estimates wires that extraction finds faster, and the top's registers
  land 100 ps early. rx_clk skew in the partition (102 ps) and cfg_clk skew
  (189 ps) miss 80 ps.
- The core reset's reach across the top (-197 ps at placement).
- Partition: one hold miss of 0.85 ps at FF, 17 slew misses at FF, IR drop
  1.75% on VSS against 1.2%, and the `rtl` check's unproved points.
- The formal property on the input FIFO is undecided (abc pdr, 40 minutes).
- Capture-mode timing and per-domain capture clocks (doc/design_review.rst).
- The partition is 2.3 times the planned cell count and the die 3.7:1 instead
  of 3:1; that change has not had an independent design review.
- CI takes longer than its 20-minute aim, mostly the mutant draw.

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
diodes, detailed route, an ECO stage for the last slew and hold misses, and
fill. KLayout streams the GDS. The partition's views for the top (abstract LEF,
Liberty at SS, TT and FF, netlist and SPEF) are written one corner a session.

| Target | What it builds |
|---|---|
| `make ci` | The test command (below) |
| `make signoff` | Both levels from a clean checkout to GDS and views, the sign-off command on each level, then our own checks; hours |
| `make handoff` | GDS, LEF, Liberty, netlist and SPEF of the partition, GDS and netlist of the top |
| `make route-port`, `make route-top` | A level through fill |
| `make check-layout` | Our own layout checks on the routed levels |
| `make pictures` | The layout pictures above |

## Test command

    make ci

It runs the model's self-check and a regeneration check of the case pools, the
sign-off bench, coverage and mutant checks, the latency and four-state checks,
the partition through global placement with its constraint, floorplan and scan
chain checks, and `signoff run --early` on the placed partition and on the
top's netlist. `.ci/run` checks the tools and calls it.

## Tools

The project needs OpenROAD-flow-scripts (found through `FLOW_HOME`), OpenROAD
and OpenSTA, Yosys, Verilator, Icarus Verilog, SymbiYosys with Z3, Python 3 and
KLayout's Python module (`PYTHON_EXE`) for streaming and pictures. Sign-off is
the installed `signoff` command, which judges the function, logic, timing,
layout and decks of each level; the project does not copy or wrap it. Our own
scripts cover what it does not measure: the scan shift simulation, the
four-state reset run, flat timing over the hierarchy, clock insertion and skew
by domain, utilization, SLVT share and hold-buffer area by cause.
