Capture clocks: a capture clock gate for each group of domains
===============================================================

Before this change one scan_clk pulse in capture (``scan_mode`` 1,
``scan_en`` 0) clocked every domain, and the rx and core trees raced: on the
layouts of run clean-6 flat capture hold missed by 96.7 ps at SS and
109.4 ps at FF (56 endpoints, the first stages of the rx FIFO synchronizers
and the recovery of the reset synchronizers), and the partition alone by
1.9 ps at SS and 6.9 ps at FF (Design review, case S2). This record covers
the RTL change that gates the capture pulse per group, two trial layouts of
the top on the release partition, and run capture-1, the first layout of
both levels with the change.

RTL
---

The figures of this section come from the sign-off runs of run capture-1
(below).

``clock_ctrl`` puts a clock gate (the ``clock_gate`` wrapper, an ICG with
its test enable on ``scan_en``) on each scan leg:

- the core gate, enabled by ``scan_in[0]``, feeds the scan legs of the core
  and cfg root muxes;
- the rx gate, enabled by ``scan_in[1]``, feeds the partitions'
  ``scan_clk`` pins.

In shift both gates pass every pulse. In capture the tester raises one
select, so that a pattern clocks either the core and cfg domains or the rx
domains. The functional clock paths are unchanged, and the functional
constraints hold both selects at 0.

New assertions in ``clock_ctrl`` check, once a reset has acted, that each
group's clock rises in every shift cycle, and in a capture cycle exactly when
its select is high. The bench item ``test=scan_capture`` drives shift and
capture cycles with each select and checks what each group's registers
hold. On the three-group trial's RTL, the bench caught a gate's enable
stuck at 0 or 1 in each group and the cfg gate's test enable stuck at 0,
but passed with the core or the rx gate's test enable stuck at 0. With the
assertions, the rx gate's test enable stuck at 0 fails the bench on the
kept RTL (the rx group's assertion in clock_ctrl); the same
fault on the core gate was not run again.

.. list-table:: Function checks of the changed RTL (sign-off command)
   :header-rows: 1

   * - Check
     - fec_top
     - fec_port
   * - bench
     - 24 of 24 items (12 runs)
     - 16 of 16 items (11 runs, through the top's bench)
   * - coverage
     - lines 100%, branches 413 of 414 (99.76%)
     - lines and branches 100%
   * - mutants
     - 29 of 30, control 19 of 20 (survivors 16 and 102, as in release 1.0)
     - 29 of 30, control 18 of 20 (survivors 4, 101 and 104, as in release 1.0)
   * - gatesim
     - 24 of 24
     - 22 of 22
   * - rtl and equiv
     - pass
     - pass

Three groups, then two
----------------------

The first trial (top to global route on the release partition) had three
gates, core, cfg and rx, on ``scan_in[0..2]``. The cfg gate took the cfg
root's scan clock off the core register tree, where the ECO round taps it
for shift (the plan, section Clocks), so it reached the cfg flops through a
chain of buffers of its own. Capture on each group alone at global route:

.. list-table:: Three-group trial at global route (estimated wires), hold slack
   :header-rows: 1

   * - Group
     - flat SS
     - flat FF
   * - core
     - +5.5 ps
     - -46.5 ps (55 endpoints, top core domain)
   * - cfg
     - +28.1 ps
     - +6.9 ps
   * - rx
     - +32.8 ps
     - +7.1 ps

The partition alone met capture hold in each group (core +13.4 ps at SS and
+4.5 ps at FF, rx +28.8 ps and +8.8 ps). But shift hold between the cfg and
core flops read -117.3 ps at FF at global route (125 endpoints): the
buffer chain behind the cfg gate does not follow the core trunk across
corners. Core and cfg do not race in capture, since the cfg scan clock is
taken from the core register tree and balanced to it, so the two share one
gate in the variant that was kept, and the tap of the cfg scan clock from
the core register tree stays as in release 1.0.

The second trial, two gates, reached the top's SS ECO round on the release
partition:

.. list-table:: Two-group trial after the SS ECO round (estimated wires), hold slack
   :header-rows: 1

   * - Scope and group
     - SS
     - FF
   * - flat, core
     - +9.7 ps
     - -38.0 ps (38 endpoints)
   * - flat, rx
     - +32.8 ps
     - +7.1 ps
   * - top on the partition models, core
     - +11.5 ps
     - -39.1 ps (34 endpoints)

The 38 core misses at FF are paths inside the top's core domain (the
divider into the reset synchronizer, the column counters, the elastic
stores) that miss in the functional mode at that stage too, and the FF ECO
round repairs them. That trial's FF round was stopped for memory.

Run capture-1
-------------

Run capture-1 is the first layout of both levels with the change. It was not
started from an empty build folder:

- The partition's inputs are those of release 1.0 but for ``eco.tcl``, whose
  only change is in the block that the top's first ECO round alone runs
  (``ECO_SHIFT_CLOCK``): its search for the scan leg of the cfg clock mux now
  also follows a clock gate back to ``scan_clk``. A build folder holding the
  partition of run clean-6 therefore reran the partition's first ECO round,
  and its database came out byte for byte as clean-6's (the SPEF differs in
  its date line only). The partition's later rounds, views and GDS were then
  marked up to date with ``make -t``, since they run no changed line either.
  So the partition of capture-1 is clean-6's.
- ``make signoff`` then ran in that folder on a fresh clone of the change:
  the partition's sign-off run, and the top from synthesis to GDS, the top's
  sign-off run and our own checks. Every top stage ran at the Makefile's
  thread counts. The top's databases up to the SS ECO round are byte for
  byte those of the two-group trial above.
- The partition's sign-off run failed on ``bench``: behind the rx capture
  gate the partitions' ``scan_clk`` pins saw a pulse every other scan cycle
  in the scan reset, so no run applied the partition's 10 ns scan period.
  The scan reset now pulses the rx group in two consecutive cycles, and the
  partition's sign-off run was repeated on that commit. The change touches
  the bench alone, so the top's layout and its sign-off run (which started
  after it) are unaffected.

The partition's first ECO round took 59 minutes, and ``make signoff``
about 3 h 41 min (the top to GDS in 2 h 10 min beside the partition's
sign-off runs, then the top's sign-off run in 51 min and our own checks in
40 min, three at a time). It exits 1 on one listed miss, the core_clk insertion of the
partition flops. Every other own check passes: hold buffers, SLVT,
utilization, flat timing in both modes, capture in both groups, feed
points, own drop analysis, latency, four-state run, the input FIFO's proof
and its planted fault, and the scan shift and capture simulations.

Sign-off runs:

.. code-block:: text

   SIGNOFF OPEN fec_port (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fec_top (not signed off): 26 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

The partition's figures equal clean-6's (setup +37.0 ps, hold +4.5 ps). The
top's:

.. list-table:: fec_top in capture-1 against release 1.0 (clean-6)
   :header-rows: 1

   * - Figure
     - clean-6
     - capture-1
   * - Sign-off setup at SS, both modes
     - +77.5 ps
     - +87.5 ps
   * - Sign-off hold, FF (SS)
     - +4.4 ps (+28.4 ps)
     - +7.5 ps (+28.8 ps)
   * - Port register spread at SS, TT, FF
     - 31.6, 25.4, 21.3 ps
     - 30.2, 26.8, 23.9 ps
   * - Hold buffers (``make check-hold``)
     - 6.14%
     - 6.70% (macro pin 4.17, scan shift 1.70, domain crossing 0.34, other 0.49)
   * - SLVT share
     - 6.84%
     - 6.80%
   * - Standard-cell area
     - 3,270 um2
     - 3,291 um2
   * - core_clk insertion, partition flops (mean from the pin)
     - 714.0 to 735.0 ps
     - 703.9 to 728.0 ps
   * - core_clk skew over the hierarchy
     - 90.0 ps
     - 85.9 ps
   * - Flat hold, functional and shift, SS and FF
     - +13.4 and +3.6 ps
     - +13.4 and +4.2 ps

Capture, from ``make check-capture`` (hold slack; setup is met by over
3.4 ns everywhere):

.. list-table:: Capture hold in capture-1, each group alone
   :header-rows: 1

   * - Scope and group
     - SS
     - FF
   * - fec_port alone, core
     - +13.4 ps
     - +4.5 ps
   * - fec_port alone, rx
     - +28.8 ps
     - +8.8 ps
   * - fec_top on the partition models, core
     - +28.8 ps
     - +7.5 ps
   * - flat, core
     - +13.4 ps
     - +4.2 ps
   * - flat, rx
     - +32.8 ps
     - +7.1 ps

In each scope and corner every register clock pin is pulsed in one group.
The top on the models in an rx capture has no register of the top to pulse,
so only its input to output paths are timed there (over 4.1 ns of slack).

``make check-capture-fault`` ran on capture-1's partition and was caught
twice: a pattern that pulses both of the partition's pins, with the rx
pulse 500 ps late, misses capture hold, and a register left without a
pulse in both groups fails the group check. Not run on capture-1:
``signoff run --release`` and the rest of ``make check-faults``. The tree builder's three BUFx12f on ``scan_clk`` ahead
of the two gates stay (see the README).
