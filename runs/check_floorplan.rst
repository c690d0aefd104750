Floorplan check
===============

``scripts/check_floorplan.tcl`` reads a placed DEF with the flow settings and checks utilization
against the band, keep-outs around macros and hard blockages, macro orientation and pin side, port
sides, the scan chains traced from every ``scan_in`` to its ``scan_out`` with ``scan_en`` reaching
every scan flop, and routing layers against the specification's limits. On slice-3 and top-3 every
check passes.

.. code-block:: text

   PASS  utilization    50.6% of the free core (band 49 to 53%), 0 unplaced
   PASS  scan           4 of 4 chains, 2847 flops, scan_en tree fanout 48
   PASS  scan           20 of 20 chains, 1573 flops, scan_en tree fanout 27

Bad inputs
----------

Each bad input was made from slice-3's placed DEF in the build folder and is not kept.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``ans_valid`` moved to (0, 50) on the west edge
     - ``FAIL pin-sides 262 ports, 1 misplaced: ans_valid at (0.00, 50.00)``
   * - one decision SRAM turned from MY to R0
     - ``FAIL macros ... pins face away from the lookup logic``
   * - the floorplan DEF, before placement and stitching
     - ``FAIL utilization 47.8% ..., 10760 unplaced`` and ``FAIL scan 0 of 4 chains``
   * - a DEF that does not exist
     - ``FAIL could not run: cannot read ...``

Each of these exits with 1, and ``make check-floorplan`` fails. A level without a placed DEF fails
in the same way, so CI must place a level before it checks it (``make check-floorplan-slice`` for the
slice alone).
