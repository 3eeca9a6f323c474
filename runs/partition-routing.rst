Partition routing
=================

First routed run (port-route-1)
-------------------------------

The first partition to reach detailed routing was the one of port-cts-1, at
54% utilization, with no overflow at global route (M2 52%, M3 56%, M4 20%,
M5 18% of capacity). Detailed routing started with 18,634 violations and then
stalled on the upper layers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2012.
   Viol/Layer          V3     M4     V4     M5
   CutSpcTbl            2      0     47      0
   EOL                  0      1      0    181
   Metal Spacing        0    286      0     22
   Rect Only            0    208      0      0
   Short                0     84    110     93
   eolKeepOut           0    218      0    759

The run was stopped after ten iterations (about 80 minutes on eight threads)
with the count still near 2,000. At its start the router had warned 417 times
that a macro pin has no access on the routing grid:

.. code-block:: text

   [WARNING DRT-0418] Term u_cw_buffer.u_ram_low.u_macro/wen_in has no pins on routing grid

Cause
-----

The SRAM pins are on M4, whose tracks run at y = 12 + 48k nm. The FIFO macros
sit on the core's lower edge (y = 2,160 nm) and their pins fall on the tracks.
The codeword buffer macros were centred on the row grid at y = 73,710 nm, which
put every pin centre 30 nm above a track (for example ``rdata_out[0]`` at
73,770 nm). The router then reaches each of those 420 pins with off-grid
patches, which breaks M4's rectangle and end-of-line rules and crowds the V4
and M5 above.

Fix
---

``floorplan.tcl`` moves each macro down by the offset of its first signal pin
from the M4 track grid, so all its pins lie on tracks. At the top, the
partitions step by a multiple of 0.432 um, which is on both the site grid and
the 48 nm track grid, and the elastic store macros are moved onto the M4
tracks the same way. The routed figures of the next run are in "Runs".

The partition was rerun from the floorplan with that fix and the outline sized
from the measured growth (port-route-2).
