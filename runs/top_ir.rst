Top static drop
===============

The top's static drop was 1.45% on VSS and 1.36% on VDD of its 1.5%, in the sign-off pass of commit
1b5ade9. Sign-off feeds each slice at the middle of each of its 18 M6 supply pins, and the worst node
was the VSS supply of ``u_slice2`` (10.18 mV), with ``u_slice3`` at 10.15 mV. The top's own cells
stayed under 4.9 mV.

.. image:: top_ir_vss.png
   :width: 640

Cause
-----

A pin's current climbs from the slice's M6 pin to the top's M7 strap beside it, through V6 (already
21 cuts), up M7 for 0.3 to 2.7 um to the nearest M8 strap of its rail, through a V7 array capped at
36 cuts (0.23 ohm), along M8 and through a V8 array capped at 36 cuts (0.18 ohm), and then along M9
to the bumps. The capped arrays and the M7 climb were common to both rails and carried most of the
drop. Removing the cap alone took 30% off both rails. The M8 pitch of 6 um beat against the slices'
pin pitch of 5.4 um, so the climb on M7 varied from pin to pin.

VSS was worse for two reasons. Its bump rows at 45 and 95 um lie at the middle and the north edge of
the south slices, so the 40 um along the south edge has no VSS bump, and the south-most VSS pin of
``u_slice2`` stood 40.5 um from the nearest pad against at most 23 um for VDD. The current then
crowded onto the pins near row 45 (3.9 to 4.7 mA each, against 2.1 to 2.5 mA below 37 um). Second,
the 6 um M9 pitch fell at a different phase under each bump column, which gave VSS two fed straps
under ``u_slice3`` and VDD three.

Fix
---

The bump map is unchanged (16 um pads, 50 um per rail, the same rows and columns). The grid changed
in ``flow/top_grid.tcl`` and ``flow/settings.tcl``:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
     - Reason
   * - V7 and V8 arrays
     - at most 6 x 6 cuts
     - every crossing filled (21 x 7 and 15 x 18)
     - the arrays stood in series with every slice pin's current
   * - M9 straps
     - 2 um, pitch 6 um, VDD and VSS paired
     - 2 um, pitch 6.228 um
     - an eighth of the bump column step, so every pad lands on two straps of its rail and every
       slice middle has a VSS strap 1.557 um west and a VDD strap 1.557 um east
   * - M8 straps
     - 2 um, pitch 6 um
     - 1.7 um, pitch 5.4 um
     - the slices' pin pitch, so each pin has a strap of its rail next to it, placed 0.068 um from the
       VSS pins of the south slices, where the bumps favour VDD

The feed points in ``signoff/katydid_pcu.layout.toml`` (and the final revision's) were drawn again
by the same rule (straps wholly under a pad, points 2 um apart), because the M9 straps moved.

Results
-------

All runs are ``signoff run signoff/katydid_pcu.toml --only grid,ir`` on the same routed slices.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD
     - VSS
   * - ir_try_0
     - the grid of commit 1b5ade9
     - 9.53 mV, 1.36% (S1)
     - 10.18 mV, 1.45% (S2)
   * - ir_try_1
     - full via arrays
     - 6.85 mV, 0.98%
     - 7.23 mV, 1.03%
   * - ir_try_2
     - and M9 at 6.228 um
     - 6.60 mV, 0.94%
     - 7.00 mV, 1.00%
   * - ir_try_3
     - and bump rows moved 1.43 um to centre them on the die
     - 6.94 mV
     - 7.24 mV, rejected
   * - ir_try_4
     - and M8 at 50/9 um, on the bump rows
     - 6.92 mV
     - 7.63 mV, rejected
   * - ir_try_5
     - and M8 at 5.4 um with equal gaps to both rails
     - 5.93 mV
     - 7.08 mV
   * - ir_try_7
     - M8 phase nearer the VSS pins of the south slices
     - 6.08 mV, 0.87% (S3)
     - 6.56 mV, 0.94% (S2)

The last layout also passed ``grid``, ``routing`` and ``drc``. The full V7 arrays raised the
markers of the stock class V7.M8.AUX.2, which sign-off does not judge, from 12,798 to 58,038 in the
132 windows drawn, and no new class appeared. The grid's resistor network grew from 415,000 to
518,000 resistors, and the IR check from about 240 s to 310 to 440 s. With rail-symmetric local
geometry (ir_try_5 against the same run with the rails swapped), VSS on rows 45 and 95 was still about
0.6 mV worse than VDD would be there, which we could not trace to any layout difference.

``runs/top_ir_vss.png`` and ``runs/top_ir_vdd.png`` show the drop before and after with each pin's
current (``scripts/ir_map.py``). The figures of the release run are in the README.
