Top global route and the cuts beside S0 and S1
==============================================

The design review (R3) asks for a global route of the top with the real slice pins, and for the load
on the two vertical cuts that carry S0's and S1's ports. The top was placed with the slice's abstract
and slow-corner timing model from slice-3 and routed globally on M2 to M7 with a capacity
adjustment of 0.25 on every layer.

Floorplan
---------

The slots are one slice apart plus a channel, snapped to 0.576 um in x and 0.192 um in y so that
plain and mirrored slices keep their pins on the top's M4 and M6 tracks. Top-1 and top-2 asked for
9.72 um channels, top-3 for 10 um, the specification's limit.

.. list-table::
   :header-rows: 1

   * - Item
     - Top-1 and top-2
     - Top-3
   * - die, bounding box (um)
     - 293.760 x 211.944
     - 294.912 x 212.136
   * - notch (um)
     - 92.736 x 105.384
     - 92.736 x 105.576
   * - vertical channels and the strip beside S1 (um)
     - 9.216
     - 9.792
   * - horizontal channel (um)
     - 9.624
     - 9.816
   * - S3 below the notch's south edge (um)
     - 5.4
     - 5.4

The 97 change pins sit on the west edge inside the horizontal channel. The decision pins sit on the
notch's inner edges, 65 on the south edge and 64 on the west edge, from 2 to 8.3 um from the corner.

Results
-------

Top-2, with 9.216 um channels:

.. code-block:: text

   groute: cut S0-S1 (x 92.7 to 102.0, 16 gcells wide), worst row 83% (485 of 585 tracks at y 111.4), overflow 0
   groute: cut S1-notch (x 191.8 to 201.0, 16 gcells wide), worst row 85% (500 of 585 tracks at y 110.9), overflow 0

The worst row of both cuts is the bottom one, where the port group of S0 or S1 opens into the
horizontal channel. Higher up the cuts carry only the wires that pass by. The route itself ended
with two tracks of overflow, on M2 and M4 in two gcells at x 191 um and y 106.6 and 108.9 um. That
is the channel below S1's port group, next to the notch corner, where S1's wires, the merge and the
decision pins meet. Top-1 had one track there on M3.

The channels may be 10 um wide, and each 0.576 um step adds about 36 vertical tracks to a cut, so
top-3 widened them as far as the snapping allows under 10 um. The overflow is gone:

.. code-block:: text

   groute: cut S0-S1 (x 92.7 to 102.5, 17 gcells wide), worst row 78% (486 of 622 tracks at y 111.4), overflow 0
   groute: cut S1-notch (x 192.4 to 202.2, 17 gcells wide), worst row 82% (511 of 622 tracks at y 111.4), overflow 0

.. list-table::
   :header-rows: 1

   * - Run
     - Placement slack (ps)
     - Global route slack (ps)
     - Cut S0-S1
     - Cut S1-notch
     - Overflow (tracks)
     - Cells
   * - top-1, fanout limit 24, 9.216 um
     - +28.6
     - +51.3
     - 82%
     - 86%
     - 1, M3
     - 6,791
   * - top-2, no fanout limit, 9.216 um
     - +35.9
     - +59.4
     - 83%
     - 85%
     - 2, M2 and M4
     - 6,722
   * - top-3, no fanout limit, 9.792 um
     - +46.5
     - +77.8
     - 78%
     - 82%
     - 0
     - 6,649

The cuts keep about a fifth of their tracks at the worst row, so the shared dispatch and snapshot
buses of the plan keep R3 closed on this netlist. The channel below S1's port group remains the
tightest spot of the top and is the place to watch when the pins freeze.

Worst paths
-----------

The top's worst path at placement in top-3 is S1's scan chain end to ``scan_out[7]`` on the south
edge (+46.5 ps), about 150 um of wire under the functional output delay of 470 ps that the
constraints give the scan outputs. The worst path between registers is the template SRAM into
``u_formatter.format_data[50]`` (+140.2 ps).

Not run
-------

Detailed routing, the clock tree and hold were not run. The slice's timing model was written from
its placement with ideal clocks, so the slice's clock insertion is not in the top's figures.
