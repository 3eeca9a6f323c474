Second full pass
================

The partition kept its routed layout of port-route-2 and got a second ECO
round on extracted parasitics (run port-eco-2). The top was rebuilt from
synthesis on the current RTL with one reset synchronizer per column (run
top-route-2). Both levels went through the sign-off command in both modes.

Partition, port-eco-2
---------------------

The first ECO round repaired on wires estimated from the global route, and
sign-off then found 17 slew misses at FF and one hold miss of 0.85 ps. A
session of its own now extracts the first round's database
(``flow/scripts/extract.tcl``, with the platform's cut resistances), and the
second round reads that SPEF at SS, TT and FF. It saw the same 17 pins, which
all hang on one net, and the hold miss.

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   eco: 0 port buffers, 86 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Sign-off (``signoff run signoff/fec_port.toml --record``, runs/signoff.csv):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   SIGNOFF OPEN fec_port (not signed off): 25 passed; open: rtl, ir

.. list-table:: Partition figures
   :header-rows: 1

   * - Figure
     - port-route-2 with one ECO round
     - port-eco-2
   * - Setup slack at SS
     - +9.3 ps
     - +9.7 ps
   * - Hold slack at FF
     - -0.85 ps (1 endpoint)
     - +5.3 ps
   * - Pins over the slew limit at FF
     - 17
     - 0
   * - Router and deck violations
     - 0, 0
     - 0, 0
   * - IR drop on VSS
     - 1.75%
     - 1.75%
   * - Hold buffers (own check)
     - 2.41%
     - 2.64%
   * - Utilization (own check)
     - 55.95%
     - 56.08%

The first sign-off run of this layout failed on ``slack`` and ``electrical``
only because their pending rows had nothing left to cover. With the rows
removed the verdict is OPEN. The drop on VSS at the east FIFO macro and the
``rtl`` check's unproved points are still open.

The own clock check had counted the four scan lockup latches with the rx
flops. One of them arrives at 82 ps, 75 ps before any rx flop, and made the
101.8 ps of rx_clk skew. The specification defines skew over a domain's
flops, so the latches are now reported apart. Over the 111 rx flops the skew
is 27.4 ps (156.6 to 184.1 ps).

.. list-table:: Own clock check of the partition at SS, from its pins
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean
     - Min
     - Max
     - Skew
   * - core_clk
     - 5,458 flops
     - 332.3 ps
     - 312.5 ps
     - 359.5 ps
     - 47.0 ps
   * - rx_clk
     - 111 flops
     - 162.8 ps
     - 156.6 ps
     - 184.1 ps
     - 27.4 ps
   * - rx_clk
     - 4 lockup latches (not judged)
     - 142.4 ps
     - 82.3 ps
     - 163.6 ps
     - 81.2 ps

The scan shift simulation of the four chains passes on the sign-off netlist.
