Top clock tree
==============

The top's trees were built on partition views written from the routed
partition's global route (estimated parasitics), then on the final views. Each
attempt below changed one cause that the reports showed.

Partition pins on the tree builder's tree
-----------------------------------------

With the partitions' ``core_clk`` pins left on the net, the tree builder read
the partitions' clock tree path from their Liberty and balanced against it:

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 522

It put delay chains in front of the partition pins as well, so the pins arrived
at 711 to 896 ps and the top's registers up to 1.5 ns. A root buffer placed on
a net before the tree is built makes the builder skip that net
(``CTS-0105 ... already has clock buffer``), so the branches cannot be split
ahead of it either.

Partition branch by hand
------------------------

The partition pins now come off the net while the tree is built, and hang on a
tree of BUFx12f in three levels (pairs, quads, the row) afterwards. The first
such branch arrived at 712 to 756 ps at the pins. Its path showed 230 ps before
the clock mux:

.. code-block:: text

     1   13.6   50.1   32.0   32.0 ^ core_clk (in)
     1   12.3   17.1   24.4   56.5 ^ wire2615/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1   11.4   15.9   38.5  262.9 ^ wire2619/Y (BUFx12f_ASAP7_75t_SL)
     2    7.1  122.3   70.4  333.3 ^ _16349_/Y (AO21x1_ASAP7_75t_L)

Placement had put the clock mux of ``clock_ctrl`` far from the ``core_clk``
pin. It is now fixed beside the pin before global placement, which brought the
mux to 52 ps. The branch itself then takes about 640 ps to the pins: the pins
span 835 um and the trunk from the west edge to the row's middle is 420 um.
Repeaters every 100 um gave 50 to 68 ps a stage; every 150 um is a little
faster a micron.

With a partition's own insertion of about 350 ps, the partitions' flops come out
near 1,040 ps from the ``core_clk`` pin, against the window of 545 to 595 ps.
The window was set for a die of 664 um and a partition of 26,000 cells; at
862 um and 60,000 cells it cannot be met by the tree alone. This stays open.

cfg_clk
-------

When the divider hung on the trimmed register tree, the cfg flops came out at
1,442 to 1,591 ps, 400 ps after the core flops, and hold repair on the 2:1
paths ran out of buffers (``RSZ-0060 Max buffer count reached`` after 6,665).
The divider now hangs on the core root. A chain between the divider and its
buffer first brought the cfg flops to the core flops' time, but left the
divider's own D input 166 ps short of setup, since the divider then ran 900 ps
ahead of the core flops that feed it. The chain now sits in front of the
divider's clock pin instead. With the final views the cfg leaves came out at
879 to 1,091 ps (mean 934) against core leaves at 878 to 971 ps (mean 901);
the insertion from the divider's buffer has not been measured on the routed
top.

The forwarded clock ``cfg_clk_out`` still left from the cfg root, 500 ps
before the cfg flops' edge, and every AXI input missed hold:

.. code-block:: text

   568.4  568.4   clock network delay (propagated)
   ...
  1082.2 1082.2   clock network delay (propagated)
         -463.7   slack (VIOLATED)

Its buffer now takes the cfg leaf nearest the pin, and the SDC defines
``cfg_clk_out`` with that buffer's output as its source: a generated clock's
latency counts only up to its source pin, so with the divider's buffer as
source the forwarded clock still read 531 to 642 ps. With both changes the AXI
input hold read +135 ps on the clock tree stage's database.

Asynchronous resets
-------------------

``rst_n`` to the far partitions read -623 ps against its one-period bound: its
input delay had been set against the registers' mean arrival (1,064 ps), which
an asynchronous input has no reason to carry. The resets' input delays now
count from the clock edge at the pin, at both levels.

Results are in "Runs".
