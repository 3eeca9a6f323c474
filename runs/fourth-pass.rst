Fourth pass: clean-checkout run, partition views and the top's last repairs
===========================================================================

This pass ran ``make signoff`` from a clean checkout for the first time. The
run stopped in the partition's first ECO round, and while it ran we found
that the partition's SS timing model had been written without its
parasitics. The top was laid out again from placement on corrected views
(top-route-5) and its last ECO round was redone with a repair that can buffer
(top-route-6). The partition's layout is still port-eco-2.

The partition's SS model
------------------------

The SS view session extracted the partition and wrote its SPEF, and then
wrote the timing model before reading that SPEF back. Extraction alone does
not annotate the timing engine, so the slow model held gate loads and cell
delays only. The TT and FF sessions read the SPEF and were right. The SS
session now reads it too.

.. list-table:: SS model of the port-eco-2 layout
   :header-rows: 1

   * - Arc
     - Before
     - After
     - TT model
   * - core_clk clock tree path, largest
     - 195.4 ps
     - 293.8 ps
     - 221.3 ps
   * - scan_out[3] from core_clk
     - 599.4 ps
     - 767.0 ps
     - 544.3 ps
   * - out_data[3] from core_clk
     - 564.0 ps
     - 678.5 ps
     - 478.6 ps
   * - core_clk pin load
     - 2.26 fF
     - 12.55 fF
     - 12.55 fF
   * - scan_in[1] pin load
     - 2.26 fF
     - 14.07 fF
     - 14.25 fF

Every top sign-off before this pass closed setup at SS against a partition
some 100 ps faster than the routed one. Flat timing, which reads every SPEF,
had found the register paths met, so no real path was known to fail. With the
corrected model the top's registers follow the partitions' later clock, and
the spread of core_clk over the hierarchy fell from 430 ps to 355 ps.

The top's load and slew repair
------------------------------

top-route-4 left one port buffer 0.3 fF over its load limit. Its net runs
724 um from the scan_in[13] pin at the west edge to u_port6. The second
ECO round repaired on the extracted parasitics, and repair_design cannot
buffer a net that has no estimate, so it found the net at 99.9% of the limit
and left it. The slow model's 2.3 fF pin load hid it at SS as well.

top-route-5 repaired on placement estimates with a 25% load margin, which
buffered that net behind a BUFx24. The estimates, however, read a 113-pin
select net of column 3's elastic store under its slew limit, and sign-off
found 38 to 46 pins over 320 ps at each corner (worst 347 ps at FF, and a
scan lockup latch's output at 386 ps at SS). top-route-6 repeats the round
from top-route-5's first ECO round, with the drivers sized on the extracted
parasitics first and the estimate-based repair after it.

.. list-table:: Top sign-off
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
     - top-route-6
   * - Partition SS model
     - no parasitics
     - with SPEF
     - with SPEF
   * - Setup slack, SS
     - +91.4 ps
     - met
     - +67.1 ps
   * - Hold slack, worst over corners and modes
     - +0.5 ps
     - met
     - +2.6 ps (shift, FF)
   * - Pins over the slew limit (SS, TT, FF)
     - 0, 0, 0
     - 38, 37, 46
     - 0, 0, 0
   * - Pins over their load limit
     - 1
     - 0
     - 0
   * - Port register clock spread, SS
     - 42.3 ps
     - 47.5 ps (fail)
     - 45.6 ps
   * - Drop, VDD and VSS
     - 2.00%, 2.21%
     - 2.00%, 2.21%
     - 2.00%, 2.21%
   * - Standard-cell area
     - 3,576.3 um2
     - not recorded
     - 3,630.7 um2

The top-route-5 sign-off was stopped after its ``mutants`` check, so it has
no report; its slack check had passed with 39 of 39 items. top-route-6's
first sign-off failed on ``electrical`` only through the pending row of the
load, which had nothing left to cover and was removed, and on ``record``,
because its setup slack fell by more than the recording's tolerance from the
figure of top-route-4, which rested on the faster model. Its second run,
with ``--record``, is the top's recorded sign-off.

The port register clock spread rose with the later clock. top-route-6 passes
it with 1.4 ps to spare, because its clock tree is the same as top-route-5's.

Clean-checkout run
------------------

``make signoff`` now judges the partition while the top is built on its
views, and goes on past a failed level so that every miss is reported. It
was started on a fresh clone with an empty HOME at commit 9c3b0b6.

The partition was synthesized from the frozen RTL (60,779 cells), placed
and routed with no global route overflow and no router violation (41 min at
8 threads). Its first ECO round inserted 312 hold buffers and 6 port
buffers, and detailed routing then stopped:

.. code-block:: text

   eco: 6 port buffers, 1394 nets to route again
   [ERROR DRT-1231] Pin u_transcoder.g_queue\[4\].entry\[47\]$_DFF_P_/D does not have access point
   make[1]: *** [flow/flow.mk:68: .../build/fec_port/7_eco.odb] Error 1

The top's step then ran the same round a second time to the same error, and
the own checks failed on the missing layouts. The run ended after 2 h 15 min
with exit 1. The top had met this error before and routes every net again
from the guides in its last round; both partition rounds now do the same.
``make signoff`` also judges the top only once it has a GDS.

The same build folder was then carried on twice. Neither run is a run from
a clean checkout in one go.

* At commit 09f6bbc ``make signoff`` reran the partition from its first ECO
  round, since among the stages' sources only the ECO script had changed.
  Both rounds routed every net again with no violation left. The second
  round's first attempt was killed by the kernel for memory at a 24 GB peak,
  while the top-route-6 sign-off and the top's scan simulation ran beside it.
  The top's step ran the round again to its end and wrote the partition's
  layout and SS model, then built the top as far as its clock tree stage,
  which stopped because the top's rules waited for the SS model only. The
  top's synthesis now waits for all three models.
* At commit b1361c4 ``make signoff-port`` streamed the GDS, wrote the TT and
  FF models and ran the partition's sign-off.

The partition of these runs is the synthesis of the frozen RTL, which the
port-eco-2 layout is not. Its sign-off:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
           fail synchroniser/u_rx_fifo.write_gray*: u_rx_fifo.write_binary[5], u_rx_fifo.read_binary[5]: matches no crossing ...
   OPEN  rtl          4 of 6 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 1.7459 % (at most 1.2), 12.2 mV at u_rx_fifo.u_fifo_ram.u_macro_low (91.978, 9.936)
   SIGNOFF FAIL fec_port (not signed off): 23 passed; failed: crossings; open: rtl, ir

The crossing entry named the binary pointers' top bits, which the synthesis
before the assertion guard had merged with the Gray pointers' top bits. The
frozen RTL's synthesis keeps them apart, so the names matched nothing. With
the entry following this netlist, ``--only crossings`` passes (6 of 6 items);
the full sign-off was not run again. The same entry no longer fits the
port-eco-2 netlist, whose recorded sign-off stands as it was run.

.. list-table:: Partition from the frozen RTL against port-eco-2
   :header-rows: 1

   * - Figure
     - port-eco-2
     - clean-3
   * - Synthesized cells
     - 59,926
     - 60,779
   * - Placed cells
     - 61,654
     - 62,749
   * - Core outline
     - 92.88 x 177.12 um
     - 92.88 x 178.20 um
   * - Setup slack, SS
     - +9.7 ps
     - +24.1 ps
   * - Hold slack
     - +5.3 ps
     - +4.1 ps
   * - Drop on VSS
     - 1.75%
     - 1.75%
   * - Router and deck violations
     - 0, 0
     - 0, 0

The partition's outline is one row taller, so the top must be floorplanned
again on it; that and the rest of ``make signoff`` (the top, its sign-off and
the own checks on both layouts) were not run from this build folder.

Make stamps
-----------

Each stage now depends on an MD5 stamp of each source it reads. A stamp is
rewritten only when the content differs, so a new checkout over a kept build
folder reruns only the stages whose sources changed. On an empty build
folder the planned stage commands are the same as before, apart from the
stamp lines; that was compared with ``make -n`` for the partition's GDS and
views, the top's GDS, ``check-port``, ``early``, ``signoff-checks`` and
``handoff``. A rehearsal of ``.ci/run`` on a fresh clone with an empty HOME
passed in 23 min 17 s at commit e21a827, beside a sign-off run and the
partition's detailed routing, and in 19 min 8 s at commit b53b60d on an
otherwise idle machine.

Own checks on top-route-6
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - SLVT share
     - 5.86% (1,662 of 28,352)
     - pass
   * - Hold buffers by cause
     - 17.98% (macro pin 11.59, other 4.39, scan shift 1.94, crossing 0.06)
     - fail
   * - core_clk insertion to the partition flops
     - 827.5 to 868.9 ps (mean of each copy)
     - fail
   * - core_clk skew over the hierarchy
     - 354.7 ps (top registers 598.2 to 952.9 ps, mean 856.0)
     - fail
   * - rx_clk insertion and skew
     - 167.7 to 168.2 ps, 27.4 ps
     - pass
   * - cfg_clk insertion and skew
     - 119.4 ps, 76.9 ps
     - pass
   * - Scan shift simulation, final netlist
     - 16 chains, 3,281 shift cycles, no mismatch
     - pass
   * - Flat timing, setup (func SS, shift SS)
     - +9.7 ps, +3,232.8 ps
     - pass
   * - Flat timing, hold (func SS, func FF, shift SS, shift FF)
     - -2.1 ps (3 paths), +1.5 ps, +6.2 ps, -7.8 ps (22 ports)
     - fail

The port misses of top-route-4 are gone: with the corrected model the mean
arrival over every flop lies close to the top's registers. The three func
paths at SS run from ``u_port5/u_packer.out_data`` to column 5's
``u_es.input_data``; sign-off on the models gives the same path +12.1 ps.
The models hold the partition's own clock tree as a fixed latency with no
derate, while flat timing derates it. The hold repair already gives the
partitions' clock pins 20 ps of extra uncertainty for the paths into them;
the registers that capture from them need the same, and this was not done in
this pass. The shift misses at FF are output ports (``s_axi_rdata``,
``scan_out[0]``), judged against a budget that the flat session counts from
the mean arrival over every flop.

The partition's own checks were not run again, since its layout did not
change.
