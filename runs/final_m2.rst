The time-of-day fix as a metal change (final_m2)
================================================

``final_m2`` mends the time-of-day stamp after a core reset ("Katydid-PCU specification", section
Errata) in the metal layers of ``final_m1``'s routed top. The slices are ``final_m1``'s. The figures
below come from the development runs of commits b09b1f7 and 130e209 (sign-off with ``--record``). The
release run that repeats them from a clean checkout is ``runs/release_1_3.rst``.

The test first
--------------

The new ``reset_phase`` run of the top-level testbench sweeps the release of ``rst_core_n`` alone over
every eighth of a core period from a ``clk_tod`` edge, across two ``clk_tod`` periods, at eight gaps
to the next ``clk_core`` edge (856 rounds at 943 ps, 968 at 833 ps), and then both resets asserted
together and released together at their minimum lengths (107 rounds each). It starts from a seeded
random configuration, a time-of-day reset of random length and random traffic, and sends a change in
every cycle, so every beat's stamp is checked.

.. list-table:: reset_phase on each revision's RTL (the simulator, seed 1)
   :header-rows: 1

   * - RTL
     - 943 ps
     - 833 ps
   * - base, final, ``final_m1``
     - FAIL
     - FAIL
   * - ``final_m2`` (and ``fast``, the same RTL)
     - PASS, 115,597 cycles, 98,346 beats
     - PASS

The first failing line on ``final_m1`` at 943 ps (``make tod-reset-final-m1-fails``, which passes
only when the run fails with this message):

.. code-block:: text

   38826.720 ns, edge 41130, case core_release_6.274_ns_after_tod_edge_0.013_ns_before_core_edge:
   stamp a4a22428 is not a count sampled in the last 12 ns (it was sampled 10.464 ns before the beat,
   releases at 38816.795 ns), in beat a4a224280000000000000000000012a6 of the change sampled at edge 41121

The stamp was sampled 0.068 ns before the release. Run with the ``final_m2`` design instead, the same
target fails with "the run passed on final_m1's RTL", as it must. Sign-off's bench, coverage, mutant
and netlist runs of the ``final_m2`` top pass with ``reset_phase`` in (bench 16 of 16 items). On
``final_m1`` sign-off lists it as open (``signoff/pending``), and the fault shows on the synthesized and
the routed netlist too:

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 311 s
         fail run/test=reset_phase: BENCH FAIL stamp a4a22428 is not a count sampled in the last 12 ns ...
   OPEN  coverage     1 of 2 items passed, 317 s
   OPEN  mutants      0 of 1 items passed, 329 s
   OPEN  gatesim      22 of 24 items passed, 342 s
         fail synth/test=reset_phase: fails from seed1, seed2, seed3, ones: BENCH FAIL stamp a4a22428 ...

Coverage and mutants cannot be judged on those revisions, since the bench does not pass without a
mutant, and the pending list says so.

The ``reset_both`` run now ends with the errata's reset sequence, swept over the same phases (856
rounds of both resets asserted together with ``rst_core_n`` held 20 cycles, and 107 of both held 27
cycles and released together). It passes on every revision at 943 and 833 ps. Holding ``rst_core_n``
only 8 cycles with ``rst_tod_n`` fails on the base RTL, and in a finer sweep at 943 ps holds of 11 to 13
cycles failed and 14 to 16 passed (one seed), so the sequence asks for three ``clk_tod`` periods.

The patch
---------

``eco/m2_patch.py`` found the crossing's parts in ``final_m1``'s routed netlist: the capture term
``_02554_`` from the ``XOR2x2`` ``_05167_`` of the two synchronizer outputs, with loads ``_05169_/A2``
(the stamp clock gate's enable) and ``_06774_/A`` (the time-valid register), the core reset
``net2182``, the clock leaf ``clknet_leaf_19_clk_core`` and the scan link from ``toggle_seen`` to the
toggle synchronizer's second stage. ``flow/metal_eco.tcl`` put each gate on the nearest free spare of
its kind to ``toggle_seen`` (175.4, 90.5 um):

.. list-table:: Spares used
   :header-rows: 1

   * - Gate
     - Spare
     - Cluster
     - Distance to ``toggle_seen``
   * - ``m2_settle_count0`` (counter bit 0)
     - ``SDFHx1``
     - 24
     - 6.5 um
   * - ``m2_settle_count1`` (counter bit 1)
     - ``SDFHx1``
     - 25
     - 16.7 um
   * - ``m2_settle_count0_true``
     - ``INVx2``
     - 24
     - 4.8 um
   * - ``m2_settle_next0``
     - ``AOI21x1``
     - 24
     - 5.6 um
   * - ``m2_settle_next1``
     - ``AOI21x1``
     - 25
     - 17.6 um
   * - ``m2_settled``
     - ``NOR2x1``
     - 24
     - 4.8 um
   * - ``m2_capture_settled``
     - ``AO22x1``
     - 24
     - 5.9 um

Each top cluster has one flop, so the counter takes clusters 24 and 25, the nearest two. The two
flops joined scan chain 17 between ``toggle_seen`` and the synchronizer, which grew from 512 to 514
flops and stays in phase. Their ``SE`` takes ``net144``, a branch of the ``scan_en`` tree within 4 um
whose wires stay on ``M4`` and below. The nearest branch, ``net146``, had an ``M5`` wire, and a first
run that took it changed ``M5`` and ``V4`` too.

The 14 touched nets were routed on ``M2`` to ``M4`` with every other wire held: the seven new nets,
``_02554_``, ``_01564_`` (``toggle_seen``'s output), ``clknet_leaf_19_clk_core``, ``net144``, ``net2182``,
``spare_24_low`` and ``spare_25_low``. The router's detailed route ended with no violation of its own.
It reports the same 258 markers between the top's ports and the die's notch as every route of the
top, which sign-off's DRC does not count.

.. image:: katydid_pcu_final_m2_patch.png
   :width: 480

The picture shows the window around the crossing with only the touched nets' wires, fill hidden:
cluster 24 beside the crossing, and the long ``M4`` run east to cluster 25. The same nets in
``final_m1`` are in ``katydid_pcu_final_m1_patch.png``.

Masks
-----

``make mask-diff-final-m2`` compared every GDS layer of the ``final_m2`` top with ``final_m1``'s:

.. code-block:: text

    20/0   M2 drawing             CHANGED, 12.1392 um2 in 353 pieces
    21/0   V1 drawing             CHANGED, 0.4406 um2 in 85 pieces
    25/0   V2 drawing             CHANGED, 0.8346 um2 in 161 pieces
    30/0   M3 drawing             CHANGED, 15.0215 um2 in 335 pieces
    35/0   V3 drawing             CHANGED, 0.3249 um2 in 47 pieces
    40/0   M4 drawing             CHANGED, 33.8135 um2 in 111 pieces
   gds_layer_diff: 6 layers differ: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing
   gds_layer_diff: PASS, only metal and via layers changed

``M1`` and every layer below it are unchanged, as are ``M5`` to ``M9`` and their vias. On a copy with
one spare tie cell moved by a site (``make mask-diff-final-m2-moved``) the comparison failed on the
well, fin, gate, active, implant, local interconnect and boundary layers, as it must. The comparison
now reads both layouts hierarchically, which took it from six minutes to 85 s.

Sign-off's frozen check against ``final_m1``'s routed top passed 15 of 15 items (base layers, pins,
pin order, outline and ``M5`` to ``M9`` with ``V4`` to ``V9``), with 0 cells added, removed, resized
or moved and 14 nets rerouted.

Timing
------

.. list-table:: Paths at the crossing (the flow's extraction, ``make crossing-paths-final-m2``)
   :header-rows: 1

   * - Endpoints
     - setup at SS, final_m1
     - setup at SS, final_m2
     - hold at FF, final_m1
     - hold at FF, final_m2
   * - stamp clock gate enable and time-valid register (the capture's loads)
     - +716.8 ps
     - +715.4 ps
     - +31.1 ps
     - +34.2 ps
   * - ``toggle_seen``
     - +466.9 ps
     - +460.7 ps
     - +30.3 ps
     - +30.0 ps
   * - the counter's flops
     -
     - +470.3 ps
     -
     - +37.0 ps

The worst counter path starts at the core reset synchronizer and runs through the reset's buffers to
cluster 25. The rerouted reset net costs ``toggle_seen`` 6.2 ps of setup.

.. list-table:: Sign-off of the top, final_m1 against final_m2 (943 ps)
   :header-rows: 1

   * - Figure
     - final_m1
     - final_m2
   * - setup slack at SS
     - +100.4 ps
     - +99.7 ps
   * - hold slack at FF
     - +6.5 ps
     - +6.4 ps
   * - static IR drop
     - 0.95%
     - 0.95%
   * - power, sustained workload
     - 184.9 mW
     - 184.9 mW
   * - verdict
     - OPEN (the fault)
     - PASS, 30 checks

Sign-off's equivalence check proved the routed top against the synthesized ``final_m2`` RTL and its RTL
check against the RTL itself. The project's own proof (``make eq-routed``) proved the routed top
against the ``final_m2`` RTL too, with 1,182 compare points and the slice as a black box.

Own checks
----------

``make own-checks-final-m2`` passed every check:

.. code-block:: text

   scan_shift: PASS 4 chains, 841 shift cycles
   chains: 20, 13435 of 13435 flops, 147 spare flops off the chains
   scan_shift: PASS 20 chains, 841 shift cycles
   reset_x: PASS 11 outputs known over 640 cycles after reset, 147 beats   (RTL and netlists)
   flat_timing: func SS setup WNS +27.6 ps; func FF hold WNS +6.4 ps
   flat_timing: shift SS setup WNS +717.6 ps; shift FF hold WNS +6.4 ps
   PASS  channels     u_slice0-u_slice1 9.792, u_slice2-u_slice0 9.816, u_slice1-notch 9.792 um
   PASS  drop         slice 0.35% and top 0.95%, 1.29% in all (at most 2%)

The floorplan check of the routed top counts the used spares as used and passes:

.. code-block:: text

   PASS  spares  29 clusters, 290 spare cells, 7 used (AO22x1 1 AOI21x1 2 INVx2 1 NOR2x1 1 SDFHx1 2),
                 283 free, farthest logic cell 22.6 um from a spare of its nearest cluster (reach 29 um),
                 252 of 2774 channel cells beyond reach (farthest 110.6 um)
   PASS  scan    20 of 20 chains, 1575 flops, scan_en tree fanout 107

Without the allowance for used spares the same check fails on them (``make
check-floorplan-final-m2-used``). The abstract of the ``final_m2`` top equals the base top's, outline and
337 pins (``make check-final-m2-abstract``), and its hand-off pin table equals the base's.

What was not done
-----------------

The fix was judged at 943 ps. The window that the fault needs moves with a synchronizer that resolves a
cycle late, which zero-delay simulation does not show. The sweep's grid of an eighth of a core period
could step over a window narrower than about 118 ps. The picture of the whole top is
``katydid_pcu_final_m2_routed.png``.
