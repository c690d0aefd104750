The bring-up revision with the time-of-day fix (base_m1)
========================================================

The base top could mark a stamp sampled before an ``rst_core_n`` release as valid ("Katydid-PCU
specification", section Errata). The bring-up boards get the base revision, so a board workaround
left them with a listed fault of the part they run. ``base_m1`` mends it in the base.

Cause and fix
-------------

``pcu_tod_cross`` resets its toggle synchronizer and the seen copy of the toggle with the core. When
the held toggle stands at 1 at the release, the synchronized toggle rises two core edges later, the
core takes that for a move and loads the held word, which was sampled before the release. The fix
is final_m2's: a settle count holds the load for three cycles after the core reset, until the
synchronizer holds a value sampled after the release. We apply the same patch, ``eco/m2.patch``, to
a copy of the frozen base RTL (``build/base_m1/src``), because the crossing is the same in the base
and ``final_m1``. The frozen base RTL and the four locked patches stay as they are.

The base top has no spare cells, so the fix cannot be made in metal alone. The patched top is
synthesized with the base's script and laid out again with the base's settings (``flow/base_m1.mk``)
on the base top's floorplan, which replays its pins and pin order (``flow/freeze.tcl``), and on the
base slices' views. The slices are the base's, RTL and layout.

Results
-------

The figures come from sign-off runs with ``--record`` of the build at commit 790df86, and the
release run from a clean checkout repeats them (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top
     - ``base_m1`` top
   * - ``reset_phase`` on the RTL (the simulator, seed 1)
     - fails at 39366.688 ns
     - passes, 98,695 beats in 115,952 cycles
   * - sign-off bench, gatesim, coverage, mutants
     - open on ``reset_phase``, coverage and mutants not judged
     - 16 of 16, 24 of 24, passed, 96.7% (survivor 29 alone)
   * - cells at synthesis (sign-off's count)
     - 4,243
     - 4,297
   * - cells and area after the ECO stage (the flow's report)
     - 7,126, 1,130.3 um2
     - 6,977, 1,117.8 um2
   * - setup slack at SS, func
     - +134.3 ps
     - +139.8 ps
   * - hold slack at FF
     - +6.5 ps
     - +6.5 ps
   * - power at the sustained workload, logic power
     - 182.4 mW, 4.31 mW
     - 182.4 mW, 4.28 mW
   * - static IR drop
     - 0.93%
     - 0.93%
   * - verdict
     - SIGNOFF OPEN (time-of-day fault)
     - SIGNOFF PASS

The first failing line of ``reset_phase`` on the base RTL (``make tod-reset-final-m1-fails
TOD_FAULT_DESIGN=designs/katydid_pcu.json TOD_FAULT_SRC=.``):

.. code-block:: text

   39366.688 ns, edge 41702, case core_release_6.274_ns_after_tod_edge_0.059_ns_before_core_edge: stamp
   a4aa613a is not a count sampled in the last 12 ns (it was sampled 10.510 ns before the beat, releases
   at 39356.717 ns), in beat 05f2d9231e1f170fa4aa613a00009023 of the change sampled at edge 41693

The same target on ``designs/katydid_pcu_base_m1.json`` ends with ``BENCH PASS`` after 1,070 release
cases, so it reports "the run passed on final_m1's RTL" and fails, as it must on a mended revision.

Lines of the ``katydid_pcu_base_m1`` run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1381 s
   PASS  gatesim      24 of 24 items passed, 1417 s
   PASS  coverage     3 of 3 items passed, 1240 s
   PASS  mutants      2 of 2 items passed, 1854 s
         note: survivor 29 (all): .../pcu_refresh_sweep.sv:137: u_slice2.reset_n_q stuck at 1 as the
         condition of 'if (reset) begin', in the logic of u_slice2.u_sweep.last_pick
   PASS  frozen       3 of 3 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS katydid_pcu_base_m1: 30 passed; not applicable: antenna, rebuilt, faults, record

Survivor 29 is the one that every top leaves, which ``make first-pick-proof`` shows cannot reach a
port (``runs/first_pick_proof.rst``). ``pcu_slice_base_m1``, the base slice under the ``base_m1``
name that the level check reads, passed with setup +46.5 ps and hold +6.5 ps, as the base slice.

What was not run
----------------

The superseded base top keeps its configuration and its pending rows, like the final and
``final_m1`` tops, and was not judged again. No metal-only form of the fix exists for the base, and
no mask comparison against the base top applies, since every layer of the top is new.
