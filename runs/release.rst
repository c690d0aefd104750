Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 6eaa1fe, tagged ``v1.0``,
with an empty home folder, a plain ``build/`` folder and no copy of the locked limits beside it (so
the lock check was not applicable). It rebuilt the base slice and top to GDS, the final revision's
slice in the base's frozen floorplan and the top's ECO on the base's routed top, then ran every
sign-off check with the release bars on all four configurations, the floorplan checks, the
comparison of the two slices' abstracts and the project's own checks on each revision. It took 66
minutes on 15 cores, with the two slices judged side by side and a CI run of the same commit beside
it. ``make handoff`` then wrote the views of both revisions, and the pin tables of the base and final
revisions are identical at both levels (``cmp`` of the two ``LEVEL.pins.csv`` files).

The hand-off rebuilt the slice's views and, from them, the top once more, because the stamp of the
views' inputs had listed the slice's SPEF only where it existed when make read the file. The rebuilt
top gave the same figures, and the stamp now lists its files when the rule runs.

.. code-block:: text

   SIGNOFF PASS pcu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS katydid_pcu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS katydid_pcu_final: 30 passed; not applicable: lock, antenna, rebuilt, faults
   check_floorplan: all checks passed          (base slice, top, final slice)
   check-final-abstract: PASS, the final slice's abstract equals the base's
   own checks: all passed                      (base revision)
   own checks: all passed                      (final revision)
   signoff: every configuration and check passed

Every record check passed, so the clean rebuild gave the figures that ``runs/signoff.csv`` holds
from the work tree's runs of the same layouts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice
     - Final slice
     - Base top
     - Final top
   * - setup at SS
     - +46.5 ps
     - +38.1 ps
     - +134.3 ps
     - +116.0 ps
   * - hold at FF
     - +6.5 ps
     - +5.1 ps
     - +6.5 ps
     - +6.5 ps
   * - static IR drop (limit 0.5% slice, 1.5% top)
     - 0.36%
     - 0.37%
     - 0.93%
     - 0.94%
   * - power, sustained workload
     - 40.5 mW
     - 40.9 mW
     - 182.4 mW
     - 183.8 mW
   * - cells at synthesis
     - 10,760
     - 11,237
     - 4,243
     - 4,243
   * - lookup latency, candidates per 1,000 cycles
     - 9, 643
     - 9, 643
     - 9, 643
     - 9, 643

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - Base revision
     - Final revision
   * - scan shift, slice and top
     - 4 chains of 2,847 flops, 20 chains of 12,961 flops
     - 4 chains of 2,965 flops, 20 chains of 13,433 flops
   * - four-state, RTL and routed netlists
     - 11 outputs known over 640 cycles after reset, both
     - the same
   * - flat timing, func setup SS and hold FF
     - +42.9 ps, +3.4 ps
     - +37.7 ps, +6.7 ps
   * - flat timing, shift setup SS and hold FF
     - +718.4 ps, +3.4 ps
     - +718.4 ps, +6.7 ps
   * - utilization at placement (band)
     - 50.6% (49 to 53%)
     - 52.5% (50 to 57%)
   * - SLVT, whole chip
     - 0 of 63,034 cells
     - 0 of 64,986 cells
   * - widest channel
     - 9.816 um
     - 9.816 um
   * - drop, slice plus top (limit 2%)
     - 1.29%
     - 1.31%

The shift mode's flat setup slack of +718.4 ps is set by the time-of-day crossing, not by a shift
path. The constraints bound the data paths from ``clk_tod`` registers to ``clk_core`` registers
(``u_tod_cross.held_valid`` to ``u_tod_cross.tod_valid``, the stamp gate's enable and the valid
synchronizer's first stage) by a maximum delay of one ``clk_core`` period, 943 ps, in both modes.
The worst of them arrives at 198.9 ps, which leaves 718.4 ps after the flop's setup. Every real shift
path has the 10 ns shift period and more slack than that.

Hold in the flat run is 3 ps worse than the slice's own sign-off (+3.4 against +6.5 ps), as the
wire and clock models differ between a block alone and the hierarchy, and it still passes.

DRC ran on 132 of the top's 660 windows and on a share of the slice's, as sign-off draws them. The
mutant analysis at the top left survivor 29 (``last_pick`` losing its reset), which changes no
output and which the release bar allows.

Layouts
-------

.. image:: pcu_slice_routed.png
   :width: 320

.. image:: pcu_slice_final_routed.png
   :width: 320

The base and final slices, routed. The final slice keeps the base's outline, pins, SRAM places and
grid, and places its 11,237 cells around them.

.. image:: katydid_pcu_routed.png
   :width: 420

.. image:: katydid_pcu_final_routed.png
   :width: 420

The base and final tops. The final top's ECO found nothing to repair, so its placement and routing
are the base's. Only the slices inside it differ.
