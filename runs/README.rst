Layout runs
===========

Each level is laid out by ``flow/pnr.mk``: ``make place-slice``, ``cts-slice``, ``route-slice``,
``eco-slice``, ``final-slice`` and ``gds-slice``, then ``make slice-views`` for the top's views of
the routed slice, and the same targets ending in ``-top`` for the top. ``make check-floorplan``
holds the placed databases to the floorplan and scan targets. The runs are on the synthesized
base netlists (slice 10,760 cells with 16 MAC lanes, top 4,242 cells and 4,243 from top-4 on). Up
to global route, timing is at the slow corner with the derates of the constraints. From the clock
tree on, repair and timing run with SS for setup and FF for hold. The SRAM delays rest on their
typical view, so every slack that involves them is an estimate.

Worst slack and hold are sign-off's where a sign-off run was made, and else the flow's own figure
after extraction, or its estimate before routing. Overflow is in tracks over the real capacity of
global route. DRC counts the markers that sign-off judges.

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
   * - slice-4
     - ``pcu_slice``
     - GDS
     - +37.9
     - 0
     - +4.6
     - 0
     - 2 (routing)
     - 2,202.6 (54.2%)
     - `Slice route <slice_route.rst>`_
   * - slice-5
     - ``pcu_slice``
     - GDS
     - +46.3
     - 0
     - +1.8
     - 0
     - 0
     - 2,232.8 (54.9%)
     - `Slice route <slice_route.rst>`_
   * - slice-6
     - ``pcu_slice``
     - GDS, sign-off
     - +39.0
     - 0
     - +7.3
     - 0
     - 0
     - 2,248.1 (55.3%)
     - `Slice sign-off <signoff_pcu_slice.rst>`_
   * - top-4
     - ``katydid_pcu``
     - detailed route
     - +87.7 (flow)
     - 0
     - +6.8 (flow)
     - 0
     - not run
     - 1,385.1 (10.5%)
     - `Top route <top_route.rst>`_
   * - top-6
     - ``katydid_pcu``
     - GDS
     - +81.4
     - 0
     - +1.7
     - 0
     - not run
     - 1,130.0 (8.6%)
     - `Top route <top_route.rst>`_
   * - top-7
     - ``katydid_pcu``
     - GDS
     - +81.0
     - 0
     - -1.8
     - 0
     - not run
     - 1,122.6 (8.5%)
     - `Top route <top_route.rst>`_
   * - top-8
     - ``katydid_pcu``
     - routed ECO, GDS
     - +90.4
     - 0
     - +9.2
     - 0
     - left out
     - 1,128.0 (8.6%)
     - `Top route <top_route.rst>`_
   * - top-9
     - ``katydid_pcu``
     - GDS, sign-off
     - +63.6
     - 0
     - +8.5
     - 0
     - 0
     - 1,129.3 (8.6%)
     - `Top sign-off <signoff_katydid_pcu.rst>`_
   * - slice-7
     - ``pcu_slice``
     - GDS, sign-off
     - +46.5
     - 0
     - +6.5
     - 0
     - 0
     - 2,238.4 (55.1%)
     - `Scan outputs held <scan_hold.rst>`_
   * - top-10
     - ``katydid_pcu``
     - GDS, sign-off
     - +114.8
     - 0
     - +7.8
     - 0
     - 0
     - 1,121.8 (8.5%)
     - `Scan outputs held <scan_hold.rst>`_
   * - top-11
     - ``katydid_pcu``
     - GDS, grid and IR
     - +126.2
     - 0
     - +7.8
     - 0
     - 0
     - 1,130.3 (8.6%)
     - `Top static drop <top_ir.rst>`_
   * - final-1
     - ``pcu_slice``, final
     - GDS, sign-off
     - +38.1
     - 0
     - +5.1
     - 0
     - 0
     - 2,331.6 (57.4%)
     - `Final revision trial <final_trial.rst>`_
   * - final-2
     - ``katydid_pcu``, final
     - routed ECO, GDS
     - +114.5
     - 0
     - +7.8
     - 0
     - not run
     - 1,130.3 (8.6%)
     - `Final revision trial <final_trial.rst>`_
   * - final-3
     - ``pcu_slice``, final with spares
     - GDS, sign-off
     - +28.1
     - 0
     - +6.4
     - 0
     - 0
     - 2,334.6 (58.5%)
     - `Spare cells and the first metal fix <final_m1.rst>`_
   * - final-4
     - ``katydid_pcu``, final with spares
     - routed ECO, GDS, sign-off
     - +99.7
     - 0
     - +6.5
     - 0
     - 0
     - 1,059.4 (8.4%)
     - `Spare cells and the first metal fix <final_m1.rst>`_
   * - m1-1
     - ``pcu_slice``, final_m1
     - metal fix, GDS, sign-off
     - +28.1
     - 0
     - +6.3
     - 0
     - 0
     - 2,334.6 (58.5%)
     - `Spare cells and the first metal fix <final_m1.rst>`_
   * - m1-2
     - ``katydid_pcu``, final_m1
     - the final top on the final_m1 views, sign-off
     - +100.4
     - 0
     - +6.5
     - 0
     - 0
     - 1,059.4 (8.4%)
     - `Spare cells and the first metal fix <final_m1.rst>`_
   * - fast-1
     - ``pcu_slice``, fast at 833 ps
     - GDS, sign-off
     - +29.2
     - 0
     - +6.6
     - 0
     - 0
     - 2,403.8 (60.2%)
     - `Fast speed grade at 833 ps <fast.rst>`_
   * - fast-2
     - ``katydid_pcu``, fast at 833 ps
     - GDS, sign-off
     - +44.5
     - 0
     - +7.6
     - 0
     - 0
     - 1,069.6 (9.0%)
     - `Fast speed grade at 833 ps <fast.rst>`_
   * - m2-1
     - ``katydid_pcu``, final_m2
     - metal ECO on the final_m1 top, sign-off
     - +99.7
     - 0
     - +6.4
     - 0
     - 0
     - 1,059.4 (8.4%)
     - `The time-of-day fix as a metal change <final_m2.rst>`_
   * - lp-1
     - ``pcu_slice``, final_lp
     - GDS, sign-off
     - +45.9
     - 0
     - +5.5
     - 0
     - 0
     - 2,264.2 (56.8%)
     - `Power respin (final_lp) <final_lp.rst>`_
   * - lp-2
     - ``katydid_pcu``, final_lp
     - GDS, sign-off
     - +127.3
     - 0
     - +8.9
     - 0
     - 0
     - 995.9 (8.4%)
     - `Power respin (final_lp) <final_lp.rst>`_
   * - release, base slice
     - ``pcu_slice``
     - GDS, release sign-off
     - +46.5
     - 0
     - +6.5
     - 0
     - 0
     - 2,238.4 (55.1%)
     - `Release 1.0 <release.rst>`_
   * - release, final slice
     - ``pcu_slice``, final
     - GDS, release sign-off
     - +38.1
     - 0
     - +5.1
     - 0
     - 0
     - 2,331.6 (57.4%)
     - `Release 1.0 <release.rst>`_
   * - release, base top
     - ``katydid_pcu``
     - GDS, release sign-off
     - +134.3
     - 0
     - +6.5
     - 0
     - 0
     - 1,130.3 (8.6%)
     - `Release 1.0 <release.rst>`_
   * - release, final top
     - ``katydid_pcu``, final
     - GDS, release sign-off
     - +116.0
     - 0
     - +6.5
     - 0
     - 0
     - 1,130.3 (8.6%)
     - `Release 1.0 <release.rst>`_

Cell area counts standard cells and taps, and the percentage is the utilization over the core less
the macros. The slice die is 89.856 x 98.280 um in every run but slice-1 (90.720 x 98.280 um). The
top die of top-3 and later is the L of 294.912 x 212.136 um less a notch of 92.736 x 105.576 um,
52,771 um2 in all. The figures of final-3, final-4, m1-1 and m1-2 are sign-off's, and the
release run of 1.1 repeated them from a clean checkout (`Release 1.1 <release_1_1.rst>`_). Fast-1 and
fast-2 are timed at 833 ps, their sign-off figures, which the release run of 1.2 repeated
(`Release 1.2 <release_1_2.rst>`_). M2-1's figures are sign-off's, and the release run of 1.3 repeated
them (`Release 1.3 <release_1_3.rst>`_). Lp-1 and lp-2 are sign-off's figures of the development
build (`Release 1.4 <release_1_4.rst>`_ gives the release run's). The release rows are the layouts of slice-7, top-11, final-1 and final-2 rebuilt
from a clean checkout of the release commit. Top-10 failed sign-off's shift-mode ``constrained`` check, which the slice
views fixed (`Scan outputs held <scan_hold.rst>`_), and top-11 was judged only on the grid, routing,
IR and DRC checks while the grid was changed. Figures of slice-7, top-10 and final-1 are sign-off's,
those of top-11 and final-2 the flow's after extraction. Top-4 to top-9 were laid out on views
of slice-5 or slice-6, whose abstract and pins are the same. The check of the placed design is
recorded in `Floorplan check <check_floorplan.rst>`_. The enumerator's lane count was set from the first synthesis
(`Multiply lanes <sizing.rst>`_).

The router leaves 258 markers at the top in every run, on the decision pins of the notch's inner
edges (`Top route <top_route.rst>`_). Sign-off's routing check finds none there. DRC was left out
of the top's sign-off runs until the other checks passed on top-9, then run alone, and then with
every other check in one whole run, which passed.

Pictures
--------

``pcu_slice_placed.png`` and ``katydid_pcu_placed.png`` show the placed levels, and
``pcu_slice_routed.png`` and ``katydid_pcu_routed.png`` the routed ones (``make pictures``). At the
top's scale the standard cells are smaller than a pixel, so its pictures show the outline, the
slices, the SRAMs, the pin groups and the wires in the top's own area.
