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

`fec_top` (run top-route-6) and `fec_port` (run port-eco-2) after detailed
routing and fill: the eight partitions in one row along the south edge, the
elastic store macros and the top's logic on the north strip; in the partition
the FIFO macros in the south corners and the codeword buffer macros on the west
and east edges. Drawn by `flow/scripts/picture.py`, as `make pictures` does.

**Status: not signed off.** Both levels are routed, streamed to GDS and run
through the sign-off command in both modes (run records "Third full pass and
RTL freeze" and "Fourth pass"). The RTL is frozen. The partition's verdict is
OPEN, with the drop on VSS and the RTL comparison open. The top was laid out
again on a partition timing model that now carries the partition's wires (run
top-route-6). Its timing is met at every corner in both modes, every pin is
within its slew and load limits, the gate-level runs pass and its verdict is
OPEN, with the drop at the elastic store memories (2.0% on VDD and 2.2% on VSS
against 1.8%) open. `make signoff` has not completed from a clean checkout.
Its first run stopped in the partition's first ECO round on a router error,
which is fixed. Carried on in the same build folder, it took the frozen RTL's
partition through sign-off (setup +24.1 ps, hold +4.1 ps, FAIL on a crossing
entry that has since been corrected), but not the top. Every miss is listed
in `signoff/pending` and under "What is open".

## Targets and results

Timing is at SS for setup and at SS and FF for hold, with extracted
parasitics, 5% OCV and the SRAMs' typical-only views, so SRAM paths are
estimates. Sign-off figures are those of the recorded runs of port-eco-2 and
top-route-6 on the frozen RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Payload throughput, 8 ports at 50G | at least 400 Gb/s | 400.0 Gb/s, every codeword intact | bench `test=workload` |
| Bypass latency, FIFO read to corrected-data register | at most 6 cycles | 5 | `make -C tests/latency` |
| Correcting latency, last row to first corrected row | at most 76 cycles | 70 at 50G, 38 at 25G | `make -C tests/latency` |
| Solver iteration | 2 cycles | 2 | `make -C tests/latency` |
| No control output unknown after reset | none | none | `make -C tests/xcheck` |
| Line and branch coverage | 90% | 100% lines at both levels, 99.5% branches at the top, 99.4% in the partition | sign-off `coverage`, both levels |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (top's draw); 27 of 30, 17 of 20 (partition's) | sign-off `mutants` |
| Partition setup at SS, both modes | met | +9.7 ps | port-eco-2 sign-off |
| Partition hold at SS and FF, both modes | met | +5.3 ps at FF | port-eco-2 sign-off |
| Top setup at SS, both modes | met | +67.1 ps | top-route-6 sign-off |
| Top hold at SS and FF, both modes | met | +12.1 ps at SS, +2.6 ps at FF | top-route-6 sign-off |
| Gate-level simulation of the top | passes | 18 of 18 runs pass, from three random starts and from all ones | top-route-6 sign-off |
| Flat timing over the hierarchy | met | setup met in both modes (+9.7 ps); hold missed by 2.1 ps on three paths out of one partition at SS, and by up to 7.8 ps on output ports in shift at FF | `make check-flat`, top-route-6 |
| Partition utilization (cells and taps over the core less macros) | 56% within one point | 56.08% | `make check-utilization` |
| Partition size | about 26,000 cells | 61,654 placed cells (59,926 at synthesis) | port-eco-2 |
| Top's own size | about 12,000 cells | 28,352 placed cells after routing (18,305 at synthesis) | top-route-6 |
| core_clk insertion to the partition flops, mean from the pin | 545 to 595 ps | 827.5 to 868.9 ps | `make check-clocks-flat`, top-route-6 |
| rx_clk insertion | at most 350 ps | 168.2 ps | `make check-clocks-flat`, top-route-6 |
| cfg_clk insertion from the divider's buffer | at most 420 ps | 119.4 ps | `make check-clocks-flat`, top-route-6 |
| Skew per domain | 80 ps | core_clk 47.0 ps in each partition, rx_clk 27.4 ps, cfg_clk 76.9 ps | `make check-clocks-flat`, top-route-6 |
| core_clk skew over the hierarchy | 100 ps | 354.7 ps (top registers 598.2 to 952.9 ps, partition flops 807.7 to 896.1 ps) | `make check-clocks-flat`, top-route-6 |
| Hold-buffer area | at most 8% per level | 2.64% partition (port-eco-2), 17.98% top (top-route-6) | `make check-hold` |
| SLVT share | at most 32% per level | 7.23% partition (port-eco-2), 5.86% top (top-route-6) | `make check-slvt` |
| Static IR drop | 1.2% partition, 1.8% top | 1.75% partition (VSS); top 2.00% VDD and 2.21% VSS at the elastic store memories | sign-off `ir` |
| DRC and LVS | clean | partition clean; top: router clean, deck clean on 387 of its 1,932 windows, LVS passes | sign-off `drc`, `lvs`, top-route-6 |
| Scan shift through every chain | passes | partition: 4 chains pass; top: 16 chains pass on the final netlist of top-route-6 | `make -C tests/scan` |

The hold-buffer table by cause for each level is written by `make check-hold`
to `build/checks/<level>/hold_buffers.md` and quoted in the run record
"Third full pass and RTL freeze".

## RTL freeze

The RTL is frozen at commit 7983908 ("Start the RTL assertions at the first
reset"). The last two changes before it were:

- one core reset synchronizer per port column (`column_reset`), because one
  synchronized reset missed the far columns by 197 ps at top placement;
- the assertions wait for their module's first reset, and the bench lowers
  `rst_n` before the first clock edge, because the gate-level runs from
  random starts failed at the first core_clk edge on registers that no reset
  had yet reached.

The second change touches assertions only. The partition's layout is the
synthesis of the RTL before it, since synthesis of the frozen RTL maps the
partition differently (60,783 cells against 59,930); the top's netlist is
the same. The outlines are a partition core of 92.88 x 177.12 um (die
97.20 x 181.44 um) at 56.08% utilization and a top die of 839.81 x
228.42 um. The figures of this pass are in the table above and in the run
record "Third full pass and RTL freeze".

## What is open

Each miss stands in `signoff/pending` with its figure. In short:

- The top's drop: 2.00% on VDD and 2.21% on VSS against 1.8%, at the
  elastic store memories on the north strip. The partition's own drop on VSS
  is 1.75% against 1.2%, at the east FIFO macro, which the core's VSS straps
  cross only once; moving the straps moves the partition's pins, so the
  top's grid must be built again with it. Both figures rest on memory powers
  that the specification does not assume. It takes 1.5 mW for a 128x64 and
  0.6 mW for a 32x46 memory, while the locked limits add those figures to
  the Liberty's internal power, so the analysis gives the memories 7.4 mW
  and 5.4 mW. The items are listed as open for that reason too.
- core_clk insertion (827.5 to 868.9 ps against 545 to 595 ps) and skew over
  the hierarchy (354.7 ps): the window was set for a 664 um die and a core_clk pin
  in the middle of it; with the pin at the west end of an 840 um die the
  partition branch alone reaches the pins at about 600 ps.
- Hold buffers at the top are 17.98% of its cell area, 11.6 points of them
  on the partitions' pins. Each partition's rx inputs need about 50 ps at FF,
  because the partition's rx flops see rx_clk some 90 ps after its pin; the
  partition's own port budgets count from its tree and hide this.
- The top's view of the partition in shift mode is its functional timing
  model, written with scan_mode held at 0, so the partition's paths from its
  scan_clk pin are not in it. The top's scan inputs are bounded by the scan
  period.
- The partition's `rtl` check cannot match 81 registers that synthesis
  merged, and leaves their cones unproved.
- Flat timing finds three paths from u_port5's packer to column 5's elastic
  store 2.1 ps short of hold at SS, which sign-off on the partitions' timing
  models passes with 12.1 ps, because the models carry no derate on the
  partition's own clock tree. The top's hold repair gives extra uncertainty
  to the partitions' clock pins for paths into them, and not yet to the
  registers that capture from them.
- Flat timing judges the top's port budgets against the mean arrival over
  all flops, partitions included, which lies later than the top's registers
  alone, so its port figures differ from sign-off's (up to 7.8 ps of hold on
  output ports in shift at FF).
- The formal property on the input FIFO is undecided (abc pdr, 40 minutes).
- Capture-mode timing and per-domain capture clocks (Design review, case S2).
- The partition is 2.3 times the planned cell count and the die 3.7:1 instead
  of 3:1; that change has not had an independent design review.
- `make signoff` has not completed from a clean checkout in one go. The run
  of this pass stopped in the partition's first ECO round (DRT-1231), which
  the flow now avoids by routing every net again. The runs carried on in the
  same build folder are not clean runs, and they did not reach the top (run
  record "Fourth pass"). The partition that the frozen RTL gives is one row
  taller than port-eco-2, so the top has yet to be laid out on it; the top's
  figures above are on port-eco-2.
- The top's port register clock spread is 45.6 ps against 47.1 ps, and the
  top's shift-mode output hold 2.6 ps, both with little to spare.
- CI took 19 min 8 s in this pass's rehearsal on an idle machine and 21 to
  25 minutes in earlier ones, against its 20-minute aim; most of it is the
  mutant runs.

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
session), and fill. KLayout streams the GDS. The partition's views for the top (abstract LEF,
Liberty at SS, TT and FF, netlist and SPEF) are written one corner a session.

| Target | What it builds |
|---|---|
| `make ci` | The test command (below) |
| `make signoff` | Both levels from a clean checkout to GDS and views, the sign-off command on each level, then our own checks; hours |
| `make handoff` | GDS, LEF, Liberty, netlist and SPEF of the partition, GDS and netlist of the top |
| `make route-port`, `make route-top` | A level through fill |
| `make check-layout` | Our own layout checks on the routed levels |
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
