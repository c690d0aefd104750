Release 1.1
===========

Release 1.1 is commit 3dafd7a (tag ``v1.1``). A fresh clone of it, with an empty home folder, a
plain ``build/`` and no project files outside the checkout, ran::

    make signoff SIGNOFF_FLAGS=--release

in 83 minutes. It rebuilt the base, final and ``final_m1`` revisions at both levels to GDS, judged
the six configurations with the release bars and ran every own check on each revision. The last line
was ``signoff: every configuration and check passed``. The lock check had no locked copy to compare
beside the clone and reports N/A, as at release 1.0.

.. code-block:: text

   SIGNOFF PASS pcu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final_m1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS katydid_pcu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS katydid_pcu_final: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS katydid_pcu_final_m1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The base revision rebuilt exactly as at 1.0 (setup +46.5 ps, hold +6.5 ps at the slice, +134.3 ps
and +6.5 ps at the top). The final revision's cells and places matched the digest committed with its
sign-off at both levels before the metal fix ran:

.. code-block:: text

   layout_digest: PASS pcu_slice: 30174 cells and places as committed
   layout_digest: PASS katydid_pcu: 52015 cells and places as committed
   metal_eco: eco_gate_0 on spare_6_nand2x1_0, 7.1 um from the pins it joins
   metal_eco: eco_gate_1 on spare_6_invx2_0, 6.8 um from the pins it joins
   metal_eco: eco_gate_2 on spare_6_nor2x1_0, 2.1 um from the pins it joins
   metal_eco: 3 gates on spares, 4 loads moved, 7 nets to route

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - IR drop
     - Power
     - Cell area
   * - ``pcu_slice``
     - +46.5 ps
     - +6.5 ps
     - 0.36%
     - 40.5 mW
     - 2,195.4 um2
   * - ``pcu_slice_final``
     - +28.1 ps
     - +6.4 ps
     - 0.35%
     - 41.1 mW
     - 2,334.6 um2 (58.5% routed)
   * - ``pcu_slice_final_m1``
     - +28.1 ps
     - +6.3 ps
     - 0.35%
     - 41.1 mW
     - 2,334.6 um2 (58.5% routed)
   * - ``katydid_pcu``
     - +134.3 ps
     - +6.5 ps
     - 0.93%
     - 182.4 mW
     - 1,017.1 um2
   * - ``katydid_pcu_final``
     - +99.7 ps
     - +6.5 ps
     - 0.95%
     - 184.9 mW
     - 1,059.4 um2
   * - ``katydid_pcu_final_m1``
     - +100.4 ps
     - +6.5 ps
     - 0.95%
     - 184.9 mW
     - 1,059.4 um2

The figures equal those in ``runs/signoff.csv``, which the record check compared within its
tolerances.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - base
     - final
     - final_m1
   * - scan shift, slice and top
     - 4 and 20 chains, 813 cycles
     - 4 and 20 chains, 841 cycles, 30 and 149 spare flops off the chains
     - as final
   * - unknowns after reset, RTL and routed netlists
     - 11 outputs known
     - 11 outputs known
     - 11 outputs known
   * - flat timing, func setup SS / hold FF
     - +42.9 / +3.4 ps
     - +27.6 / +6.4 ps
     - +27.6 / +6.4 ps
   * - flat timing, shift setup SS / hold FF
     - +718.4 / +3.4 ps
     - +718.4 / +6.4 ps
     - +718.4 / +6.4 ps
   * - drop, slice, top and in all (2%)
     - 0.36%, 0.93%, 1.29%
     - 0.35%, 0.95%, 1.29%
     - 0.35%, 0.95%, 1.29%
   * - slice utilization at placement (floorplan check)
     - 50.6%
     - 53.6%
     - the final's placement

The floorplan checks passed on every placed level and on the routed final top, the spare check
failed as it must on the final slice with cluster 3 taken out (``14 clusters for 15``), both
abstract comparisons passed, the digest check refused a copy with one cell moved by one site, and
the patch check refused the patch with one gate swapped (``4 compare points differ``).

After the run, ``scripts/gds_layer_diff.py`` compared the final and ``final_m1`` slices' GDS of the
release checkout: ``V1``, ``M2``, ``V2``, ``M3``, ``V3`` and ``M4`` differ, and every other layer,
``M1`` included, is unchanged. The final and ``final_m1`` slice DEFs of the release checkout are
byte-identical to those of the development build, in which ``make handoff`` wrote the three
revisions' views and found every pin table equal to the base's.

CI (``.ci/run``) passed on a clean clone of 3dafd7a in 38 minutes, pinned to 7 cores beside the
release run, and alone on a clean clone of 4324fa9, whose code is the release commit's, in 21 minutes
21 seconds (17 steps passed).

Not run
-------

- ``make handoff`` in the release checkout: started after the run, it began to rebuild the base
  views and top because a stage follows file dates, and was stopped.
