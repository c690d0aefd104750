Spare cells and the first metal fix
===================================

The final revision now carries spare cells at both levels, and ``final_m1`` makes the overlap rule of
"Katydid-PCU interface", section Decision computation, on the final revision's routed slice in the
metal layers alone. The figures below come from the development runs of this work (the layouts of
commit 064dc50, sign-off runs with the configurations of 3dafd7a). The release run that repeats them
from a clean checkout is ``runs/release_1_1.rst``.

Spares
------

``flow/spares.tcl`` placed 15 clusters in the final slice (210 spares and 15 tie cells) and 29 in the
final top (290 and 29). The floorplan check reads them back:

.. code-block:: text

   final pcu_slice:   PASS  spares  15 clusters, 210 spare cells, farthest logic cell 29.0 um from a
                      spare of its nearest cluster (reach 29 um), 0 of 0 channel cells beyond reach
   final katydid_pcu: PASS  spares  29 clusters, 290 spare cells, farthest logic cell 22.6 um from a
                      spare of its nearest cluster (reach 29 um), 252 of 2774 channel cells beyond
                      reach (farthest 110.6 um)
   cluster 3 removed: FAIL  spares  14 clusters, 196 spare cells, farthest logic cell 47.0 um ...:
                      14 clusters for 15; 559 cells beyond 29.0 um, such as port_buffer1348

The first layout with spares left the flops' clock pins open, because the script tied signal pins
only and a flop's clock pin is a clock pin. Sign-off's constrained check failed on 25 register clock
pins with no clock at the top. With the clock pins tied low the check passed. The same run failed
sign-off's parasitics check on every tie net, whose name equalled its tie cell's, and the nets were
renamed (``spare_N_low``). The review of the plan then moved the grid from 22 to 20 um and measured
the reach to a cluster's farthest spare, and the layouts were made again.

.. list-table:: Final revision, 1.0 against 1.1 (sign-off)
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice with spares
     - Top 1.0
     - Top with spares
   * - setup slack at SS
     - +38.1 ps
     - +28.1 ps
     - +116.0 ps
     - +99.7 ps
   * - hold slack at FF
     - +5.1 ps
     - +6.4 ps
     - +6.5 ps
     - +6.5 ps
   * - slice utilization, routed
     - 57.4%
     - 58.5%
     -
     -
   * - static IR drop
     - 0.37%
     - 0.35%
     - 0.94%
     - 0.95%

The slice was placed and routed again around the fixed clusters, so its slack moved by more than the
spares' own share. The top's frozen comparison with the base's routed top passes with ``spare_*``
excepted, and its ECO found nothing to repair.

The change
----------

``eco/find_patch.py`` simulated the routed final netlist and the ``final_m1`` synthesis from the
same 4,096 random states. Four of 3,685 compare points differ, the data pins of ``word_q[0]`` (the
buy bit of the decision word) in the four write-queue entries. The buy compare's net (``_06674_``)
fed them. The old netlist never builds "score at or below the sell threshold" as one net, so a copy
of the new synthesis's gates would have needed 17 gates on 16 cut nets. Rebuilt from nets that the
old netlist keeps, the patch is three gates. Simulating the spliced netlist gave 0 of 3,685 points
different at 4,096 and 8,192 fresh states, and sign-off's equivalence check then proved the routed
``final_m1`` netlist equal to the new synthesis.

.. list-table:: Patch and spares used
   :header-rows: 1

   * - Gate
     - Inputs
     - Spare
     - Distance to the pins it joins
   * - NAND2x1
     - ``_06674_``, ``_06684_``
     - ``spare_6_nand2x1_0``
     - 7.1 um
   * - INVx2
     - ``_06676_``
     - ``spare_6_invx2_0``
     - 6.8 um
   * - NOR2x1
     - the two above
     - ``spare_6_nor2x1_0``
     - 2.1 um

No spare flop was used. Seven nets were routed: the three cut nets, the three patch nets and the
cluster's tie net. Every other net was held as fixed wiring while the router ran, and sign-off's
frozen check reports 0 cells added, removed, resized or moved and 7 nets rerouted.

.. list-table:: Masks
   :header-rows: 1

   * - Layers
     - Change
   * - base layers, ``V0`` and below
     - none (sign-off's ``base_layers`` and the GDS comparison)
   * - ``M1``
     - none in the GDS (``make mask-diff-final-m1``). Sign-off's DEF comparison counts the new
       ``V1`` vias' pads as ``M1`` shapes, so its table does not hold ``M1``.
   * - ``V1``, ``M2``, ``V2``, ``M3``, ``V3``, ``M4``
     - changed, 20, 17, 27, 16, 14 and 7 pieces
   * - ``V4`` to ``V9``, ``M5`` to ``M9``
     - none

.. list-table:: Before and after the fix
   :header-rows: 1

   * - Figure
     - final
     - final_m1
   * - setup slack into the changed registers, SS (``make eco-paths-final-m1``)
     - +74.6 ps
     - +28.2 ps
   * - hold slack into them, FF
     - +40.3 ps
     - +46.5 ps
   * - slice setup and hold slack (sign-off)
     - +28.1 ps, +6.4 ps
     - +28.1 ps, +6.3 ps
   * - slice and top IR drop (sign-off)
     - 0.35%, 0.95%
     - 0.35%, 0.95%
   * - top setup and hold slack (sign-off)
     - +99.7 ps, +6.5 ps
     - +100.4 ps, +6.5 ps

The patched path now runs through the sell compare and two more gate stages and lost 46 ps, which
left it 28 ps. The top's layout is the final top's, cell for cell and wire for wire, and its frozen
comparison against the final top passes on every metal and via layer.

Not done
--------

- The reach rule leaves the top's channel cells out, and 252 of them lie beyond it, the decision
  registers along the notch among them.
- No slack is reserved for a fix. This one fitted, because its path had 74.6 ps.
- The patch's cut was found by random simulation; sign-off's equivalence check is the proof.
