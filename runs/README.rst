Layout runs
===========

Each level is laid out by ``make place-slice``, ``make slice-views``, ``make place-top`` and
``make groute-top`` (``flow/pnr.mk``), and ``make check-floorplan`` holds the placed databases to
the floorplan and scan targets. The runs below are on the synthesized base netlists (slice 10,760
cells with 16 MAC lanes, top 4,242 cells). Timing is at the slow corner with the derates of the
constraints and ideal clocks, so the SRAM delays rest on their typical view and every slack here
is an estimate. Hold is not timed before the clock tree, and nothing is routed in detail yet, so
the hold and DRC columns are empty.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - Worst slack (ps)
     - TNS (ps)
     - Hold
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
     - Record
   * - slice-1
     - ``pcu_slice``
     - placement
     - +40.6
     - 0
     - not timed
     - not routed
     - not routed
     - 2,053.9 (49.5%)
     - `Slice outline <slice_outline.rst>`_
   * - slice-2
     - ``pcu_slice``
     - placement
     - +47.0
     - 0
     - not timed
     - not routed
     - not routed
     - 2,083.1 (51.3%)
     - `Slice outline <slice_outline.rst>`_
   * - slice-3
     - ``pcu_slice``
     - placement
     - +50.1
     - 0
     - not timed
     - not routed
     - not routed
     - 2,055.2 (50.6%)
     - `Fanout limit <slice_fanout.rst>`_
   * - top-1
     - ``katydid_pcu``
     - global route
     - +51.3
     - 0
     - not timed
     - 1
     - not routed
     - 1,118.2 (8.7%)
     - `Top cuts <top_cuts.rst>`_
   * - top-2
     - ``katydid_pcu``
     - global route
     - +59.4
     - 0
     - not timed
     - 2
     - not routed
     - 1,112.5 (8.6%)
     - `Top cuts <top_cuts.rst>`_
   * - top-3
     - ``katydid_pcu``
     - global route
     - +77.8
     - 0
     - not timed
     - 0
     - not routed
     - 1,108.2 (8.4%)
     - `Top cuts <top_cuts.rst>`_

Cell area counts standard cells and taps, and the percentage is the utilization over the core less
the macros. The slice die is 89.856 x 98.280 um in every run but slice-1 (90.720 x 98.280 um). The
top die of top-3 is the L of 294.912 x 212.136 um less a notch of 92.736 x 105.576 um, 52,771 um2
in all. Slice-3 and top-3 are the current flow. The check of the placed design is recorded in
`Floorplan check <check_floorplan.rst>`_.

Pictures
--------

``pcu_slice_placed.png`` and ``katydid_pcu_placed.png`` show the placed levels (``make pictures``).
At the top's scale the standard cells are smaller than a pixel, so its picture shows the outline,
the slices, the SRAMs and the pin groups.
