Release 1.7
===========

Release 1.7 adds ``base_m1``, the base revision with the time-of-day fix, for the bring-up boards
(`Bring-up revision (base_m1) <base_m1.rst>`_), and hands off constraints that any timer reads
(`Resolved hand-off constraints <handoff_sdc.rst>`_). No RTL, constraint or flow file of the other
six revisions changed, so their netlists and layouts are those of release 1.4 and were not judged
again. Their figures stay those of `Release 1.6 <release_1_6.rst>`_.

The run
-------

A fresh clone of commit 87cb897, beside the locked files, ran ``make layouts`` in 20 minutes 43
seconds (1,243 s) and then ``make signoff-base-m1 SIGNOFF_FLAGS=--release SIGNOFF_CPUS=0-6
SIGNOFF_JOBS=7`` in 66 minutes 46 seconds (4,006 s), which rebuilt no stage. Its last line was
``signoff-base-m1: every configuration and check passed``.

.. code-block:: text

   SIGNOFF PASS pcu_slice_base_m1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 1047 s
   PASS  gatesim      24 of 24 items passed, 1214 s
   PASS  mutants      2 of 2 items passed, 1685 s
         note: survivor 29 (all): .../base_m1/src/rtl/pcu_refresh_sweep.sv:137: u_slice2.reset_n_q stuck at 1 ...
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS katydid_pcu_base_m1: 31 passed; not applicable: antenna, rebuilt, faults
   check-base-m1-abstract: PASS, outline and 337 pins equal the base top's
   layout_hashes: PASS, 44 files equal to runs/release_1_4_layouts.sha256
   late-sync: PASS, all 534 runs as expected
   flat_timing: func SS setup WNS +42.9 ps, TNS 0.0 ps, 0 failing endpoints, 0 loaded nets without parasitics
   flat_timing: func FF hold WNS +6.5 ps, TNS 0.0 ps, 0 failing endpoints, 0 loaded nets without parasitics
   own checks: all passed
   signoff-base-m1: every configuration and check passed

In the same checkout ``make eq-routed-base_m1-katydid_pcu eq-routed-base_m1-pcu_slice`` proved both
routed netlists equal to the ``base_m1`` RTL (19 s):

.. code-block:: text

   build/eq/base_m1/katydid_pcu: EQUIVALENT, 1182 of 1182 points (129 outputs, 111 register inputs, 942 box pins), 0 open, 2.4 s, 40506 pinless cells dropped
   build/eq/base_m1/pcu_slice: EQUIVALENT, 893 of 893 points (76 outputs, 252 register inputs, 565 box pins), 0 open, 9.6 s, 14693 pinless cells dropped

Both sign-off reports carry ``"release": true``. The base_m1 top's netlists, DEF, GDS, LEF and Liberty came
out byte for byte as in the development build of commit 790df86.

Hand-off
--------

The same checkout, pulled to commit fa48bc0, which adds the resolved hand-off constraints and no
layout or sign-off input, then ran ``make -j 6 handoff`` in 566 s, rebuilding no layout stage, and
``make handoff-sdc-check`` in 1,005 s. Every pin table of the seven revisions equals the base's, and
every resolved file passed: 84 files read in OpenSTA without the sign-off file with the port slacks of
the sourcing constraints, and 18 comparisons path by path with the ``pcu_slice_base_m1`` and
``katydid_pcu_base_m1`` runs above. ``make handoff-sdc-changed`` refused both bad copies.

.. code-block:: text

   handoff-pins: PASS, base_m1 katydid_pcu has the base's pin table
   handoff-sdc-check: PASS base_m1 katydid_pcu func tt: 560 port paths as in sign-off run katydid_pcu_base_m1 (build/signoff/katydid_pcu_base_m1/timing/func/TT), worst setup 233.3650 ps, hold 15.6970 ps
   handoff-sdc-check: PASS, 102 passed, 0 failed
   handoff-sdc-changed: PASS, the check refused the changed budget and the sourcing line

Late synchronizers
------------------

``make late-sync`` now counts ``base_m1`` among the mended revisions: 534 runs, 73 of them on
``base_m1``. Every ``base_m1`` run passes, ``reset_phase`` and ``reset_core`` among them with all four
synchronizers late on half of their changes (late seeds 1 to 4), but for the three margin checks one
``clk_tod`` period short of the specification's minimum, which fail as on ``final_m2``.

.. list-table::
   :header-rows: 1

   * - Revisions
     - Runs
     - Pass
     - Expected time-of-day fault
   * - base, final, ``final_m1``, ``final_m2``, ``fast``, ``final_lp``
     - 461
     - 401
     - 60 (as in release 1.6)
   * - ``base_m1``
     - 73
     - 70
     - 3 (margin checks)

What was not run
----------------

The other six revisions were not signed off again in this release. Their layouts were rebuilt and
found equal to release 1.4's. The record rows of the final slice and top were renewed by sign-off
runs with ``--record`` of the same layouts in the development build, outside this checkout. The release 1.6 checks that ``make signoff`` runs on
them alone (the floorplan checks of the final revisions, the metal-fix comparisons, hold cells, power
parts, their routed equivalence, the first-pick proof and the own checks of the six revisions) were not run.
