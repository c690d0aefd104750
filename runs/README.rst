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
   * - base_m1-1
     - ``katydid_pcu``, base_m1
     - GDS, sign-off
     - +139.8
     - 0
     - +6.5
     - 0
     - 0
     - 1,117.8 (8.5%)
     - `Bring-up revision (base_m1) <base_m1.rst>`_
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

Revisions at release 1.4
------------------------

Six revisions share the base's outline and pins. The base revision (16 model terms) goes to the
bring-up boards. The final revision has 18 terms and spare cells, made as an ECO. ``final_m1`` is the
final revision with its first change (no action where the buy and sell thresholds overlap) made in
the metal layers alone, and is superseded. ``final_m2`` mends the time-of-day stamp after a core
reset in the top's metal layers too, and stays the part for wafers on the final revision's base
layers. ``fast`` is the ``final_m2`` function laid out again as a 1.2 GHz speed grade, and
``final_lp`` the same function in a new set of base layers laid out for power, the production part
for the next mask set at 1.06 GHz. The final revision and ``final_m1`` are kept signed off for
reference.

The figures below come from ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of the
release 1.4 commit b9f7dea (tag ``v1.4``), which rebuilt the six revisions to GDS and judged every
level (`Release 1.4 <release_1_4.rst>`_). ``final_lp``, ``final_m2`` and ``fast`` passed every check
with the release bars. The base, final and ``final_m1`` tops carry the time-of-day fault and end in
SIGNOFF OPEN with it as their only open item, so they ran without the release bars, which allow none.
Their slices passed with the bars. The figures equal those that ``signoff.csv`` records. SRAM timing
and power rest on the macros' typical-only views and the specification's SRAM power figures, so
those numbers are estimates.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Slice, base / final / final_m1 / final_m2 / fast / final_lp
     - Top, base / final / final_m1 / final_m2 / fast / final_lp
   * - ``clk_core`` period
     - 943 ps, ``fast`` 833 ps
     - 943 / 943 / 943 / 943 / 833 / 943 ps
     - 943 / 943 / 943 / 943 / 833 / 943 ps
   * - Setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty
     - slack >= 0
     - +46.5 / +28.1 / +28.1 / +28.1 / +29.2 / +45.9 ps
     - +134.3 / +99.7 / +100.4 / +99.7 / +44.5 / +127.3 ps
   * - Hold at FF, 10 ps uncertainty
     - slack >= 0
     - +6.5 / +6.4 / +6.3 / +6.3 / +6.6 / +5.5 ps
     - +6.5 / +6.5 / +6.5 / +6.4 / +7.6 / +8.9 ps
   * - Time-of-day stamp after ``rst_core_n`` alone (``reset_phase`` run)
     - sampled after the release
     -
     - fails / fails / fails / passes / passes / passes
   * - Lookup latency, change pins to decision pins
     - at most 11 cycles
     - 9 cycles in every revision (workload run)
     -
   * - Refresh throughput, uncontended
     - at least 500 candidates per 1,000 cycles
     - 643 in every revision
     -
   * - Static IR drop
     - 0.5% slice, 1.5% top, 2% in all
     - 0.36% / 0.35% / 0.35% / 0.35% / 0.46% / 0.35%
     - 0.93% / 0.95% / 0.95% / 0.95% / 0.99% / 0.93% (in all 1.27% to 1.45%)
   * - Power, sustained workload at the revision's clock
     -
     - 40.5 / 41.1 / 41.1 / 41.1 / 43.1 / 40.3 mW
     - 182.4 / 184.9 / 184.9 / 184.9 / 194.1 / 181.1 mW
   * - Logic power (power less the SRAMs' and, at the top, the slices')
     - ``final_lp``: slice 3.65 mW, top 4.30 mW
     - 3.57 / 4.20 / 4.20 / 4.20 / 4.29 / 3.31 mW
     - 4.31 / 4.30 / 4.30 / 4.31 / 4.82 / 4.03 mW
   * - Clock power of the logic
     - ``final_lp``: slice 1.02 mW
     - 0.97 / 1.50 / 1.50 / 1.50 / 1.21 / 0.91 mW
     - 1.03 / 1.03 / 1.03 / 1.03 / 1.17 / 0.83 mW
   * - Hold delay cells
     - ``final_lp``: 905 a slice, 527 at the top
     - final_m1 and final_m2 1,810, fast 1,969, final_lp 616
     - final_m1 and final_m2 1,054, fast 1,246, final_lp 193
   * - SLVT share of cells
     - at most 28% at each level and in all
     - 0% / 0% / 0% / 0% / 0.4% / 0%
     - 0% in every revision (fast chip 0.4%)
   * - Slice utilization
     - 49 to 53% placed (base), 53 to 62% routed (final and later)
     - 50.6% placed / 58.5% / 58.5% / 58.5% / 60.2% / 56.8% routed
     -
   * - Spare cells
     - a cluster within 29 um of every logic cell (final: outside the channels)
     - none / 15 clusters, 210 spares / as final, 3 used / as final_m1 / 15 clusters / 15 clusters
     - none / 29 clusters, 290 spares / as final / as final, 7 used / 48 clusters, 480 spares / as fast
   * - Outline and pins
     - the frozen die and the base's pins in every revision
     - 89.856 x 98.280 um
     - L of 294.912 x 212.136 um less 92.736 x 105.576 um
   * - Masks changed by a metal fix
     - metal and vias only
     - final_m1 against final: ``V1``, ``M2``, ``V2``, ``M3``, ``V3``, ``M4``
     - final_m2 against final_m1: ``V1``, ``M2``, ``V2``, ``M3``, ``V3``, ``M4``
   * - Channels between partitions
     - at most 10 um
     -
     - 9.816 um
   * - Cells at synthesis (plan: 24,000 a slice, 13,000 top)
     -
     - 10,760 / 11,237 / 11,212 / 11,212 / 11,479 / 11,195
     - 4,243 / 4,243 / 4,243 / 4,297 / 4,288 / 4,297
   * - Flat timing across both levels (own check), setup SS / hold FF
     - slack >= 0
     - base +42.9 / +3.4 ps, final, final_m1 and final_m2 +27.6 / +6.4 ps, fast +29.0 / +6.6 ps at 833 ps,
       final_lp +45.7 / +3.2 ps
     -
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS with the release bars in every revision
     - OPEN / OPEN / OPEN (the time-of-day fault) / PASS / PASS / PASS with the release bars

Releases
--------

Each tag holds its release's sources and flow. A fresh build of release 1.4's sources and flow
(commit cb0b51c, ``v1.4`` with its record) wrote ``release_1_4_layouts.sha256``, and release 1.5's run
matched it file for file, as did release 1.6's. In the release 1.6 session a fresh checkout of
``v1.5`` rebuilt every layout of the six revisions in 523 s, all 44 files equal to the list, and passed
sign-off's lock check for the base slice and the ``final_lp`` top. A checkout of ``v1.3`` passed
sign-off's lock check against release 1.4's locked files. The older checkouts were not rebuilt in the
release 1.4 to 1.6 sessions.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit (tag)
     - Record
     - What it added
   * - 1.0
     - 6eaa1fe (``v1.0``)
     - `Release 1.0 <release.rst>`_
     - the base and final revisions, both signed off with the release bars
   * - 1.1
     - 3dafd7a (``v1.1``)
     - `Release 1.1 <release_1_1.rst>`_
     - spare cells in the final revision, and ``final_m1``, the first metal fix
       (`Spare cells and the first metal fix <final_m1.rst>`_)
   * - 1.2
     - 9fa6c33 (``v1.2``)
     - `Release 1.2 <release_1_2.rst>`_
     - the ``fast`` speed grade at 833 ps, whose patch is ``eco/fast.patch`` in that tag
       (`Fast speed grade at 833 ps <fast.rst>`_)
   * - 1.3
     - 130e209 (``v1.3``)
     - `Release 1.3 <release_1_3.rst>`_
     - ``final_m2``, ``final_m1`` with the time-of-day fix made as a metal-only change of its routed
       top, on ``final_m1``'s slices (`The time-of-day fix as a metal change <final_m2.rst>`_), which
       supersedes ``final_m1``
   * - 1.4
     - b9f7dea (``v1.4``)
     - `Release 1.4 <release_1_4.rst>`_
     - ``final_lp``, the power respin (`Power respin (final_lp) <final_lp.rst>`_)
   * - 1.5
     - 4b5e40b (``v1.5``)
     - `Release 1.5 <release_1_5.rst>`_
     - testbench cases that catch two mutant survivors, the first-pick proof
       (`First pick of the refresh sweep after a reset <first_pick_proof.rst>`_), runs with
       late-resolving synchronizers and the errata and ``rst_tod_n`` minimum they changed
       (`Late-resolving synchronizers in the top testbench <late_sync.rst>`_), and a short README;
       netlists and layouts as in 1.4
   * - 1.6
     - 0300a33 (``v1.6``)
     - `Release 1.6 <release_1_6.rst>`_
     - reset edges at the pins stated with the synchronizers' one-edge uncertainty and followed by the
       testbench, the counted resets held at the specification's minimums and the errata's sequence,
       every synchronizer late in ``make late-sync``; netlists and layouts as in 1.4
   * - 1.7
     - the commit tagged ``v1.7`` (run of 87cb897, hand-off of fa48bc0)
     - `Release 1.7 <release_1_7.rst>`_
     - ``base_m1``, the base with the time-of-day fix, for the bring-up boards, signed off with the
       release bars at both levels; resolved hand-off constraints that any timer reads; the other
       revisions' netlists and layouts as in 1.4

``final_lp`` is the production function of ``final_m2`` respun in new base layers for power: a clock
tree built to a skew limit that the tree builder can meet, scan chains stitched again down the tree,
SRAM clocks fed from higher up the tree, hold repair without the repair's own padding, and one clock
gate for the per-row flags of each group of eight rows. Its slice draws 3.31 mW of logic power against
``final_m2``'s 4.20 mW (clock 0.91 mW against 1.50 mW), its top 4.03 mW against 4.30 mW, with 616 and
193 hold delay cells against 1,810 and 1,054.

The release 1.4 run rebuilt all six revisions from a clean checkout in 176 minutes. It gave SIGNOFF
PASS with the release bars at both levels of ``final_lp``, ``final_m2`` and ``fast`` and at every
slice, and SIGNOFF OPEN at the base, final and ``final_m1`` tops with the time-of-day fault as their
only open item. ``make handoff`` in the same checkout then wrote the views of all six revisions
without rebuilding a stage, and every pin table equals the base's. The layouts of the five older
revisions came out byte for byte as in a build of the release 1.3 sources made in the same session.

The testbench's ``reset_phase`` run releases the resets across every phase of a time-of-day
transfer. It fails on the base, final and ``final_m1`` RTL and passes on ``final_m2``'s, whose fix
the fast revision carried first (``eco/m2.patch``). ``fast`` builds from ``final_m2``'s three patches,
and its sources and layouts came out byte for byte as in release 1.2. Boards built on the affected
revisions avoid the fault with a reset sequence ("Katydid-PCU interface", section Errata), which the
``reset_both`` run shows on every revision.

The RTL and the outline are frozen at commit 34136b0. The slice die is 89.856 x 98.280 um (core
87.696 x 96.120 um) and the top die is the L of a 294.912 x 212.136 um box less the northeast notch
of 92.736 x 105.576 um (52,771 um2). Both outlines are fixed in ``flow/settings.tcl``, and the
floorplan check holds the placed design to them (``make check-floorplan-changed-outline`` shows it
failing on a die one site wider). The plan's cell counts (24,000 a slice, 13,000 at the top) were
estimates made before synthesis. With ``MAC_LANES`` at its largest value, one lane per model term,
the slice synthesizes to 10,760 cells and the top to 4,243, and the specification gives these
measured counts. No logic was added to reach the estimate.

Status at release 1.4
---------------------

Closed:

- Specification, interface with its errata, integration notes and the review table (R1 to R61).
- Protocol models that follow the RTL's port-register bypass (``make model``, 248 s, every
  protective rule shown failing when switched off).
- RTL of both levels and its patches: the final revision's (``eco/rtl.patch``, ``TERMS = 18``),
  ``final_m1``'s (``eco/m1.patch``), ``final_m2``'s time-of-day fix (``eco/m2.patch``) and
  ``final_lp``'s clock gates on the slice state's flags (``eco/lp.patch``).
- The testbench of 12 runs at the top and a slice-level bench, at 943 ps and, for ``fast``, at
  833 ps. ``reset_phase`` fails on the affected RTL as it must (``make tod-reset-final-m1-fails``,
  shown passing wrongly on ``final_m2``'s design and so failing the step).
- The metal-only ECOs of ``final_m1`` (slice) and ``final_m2`` (top), each with its masks compared
  with its start and shown failing on a copy with one cell moved.
- Equivalence of the routed netlists of every revision at both levels with their RTL (``make
  eq-routed``, 12 proofs, the enumerator's sum stage included, shown failing on a netlist with one
  gate swapped).
- Spare cells in the final and later revisions, held by the floorplan check to their count, kinds,
  ties and reach (shown failing on a layout missing a cluster), with used spares counted as used.
- The fast speed grade: constraints at 833 ps, its own synthesis and layout with the SLVT choice,
  and own checks of its SLVT and RVT shares and of its abstracts against the base's. Its drop with
  the SRAM power scaled to 1.2 GHz is measured by whole runs at both levels (``make ir-scaled-fast``).
- Hold delay cells of ``final_m1``, ``fast`` and ``final_lp`` counted by the class of path they
  repair (``make hold-cells``), which fails above ``final_lp``'s targets (shown failing on
  ``final_m1``'s slice).
- The power respin ``final_lp``: the causes of the final slice's clock power and hold cells found and
  fixed in the flow (``flow/final_lp.tcl``), sign-off goals on the slice's logic and clock power and
  on the top's logic power, all met, and logic power by its parts in every sign-off run (``make
  power-parts``, shown failing on a report without its clock figure).
- The documents say how sign-off counts SRAM power: each macro view's own power plus the
  specification's figure, about 164 mW of the chip's 185 mW.
- Stages follow their inputs' content, not their dates, so ``make handoff`` after ``make signoff``
  rebuilds nothing.

Open:

- The base, final and ``final_m1`` revisions keep the time-of-day fault (``signoff/pending``). Their
  tops' coverage and mutants cannot be judged, because the bench does not pass on them.
- Mutant survivors: at the slice, ``u_port.access_lookup`` stuck at 1 (``rtl/pcu_decision_port.sv``,
  line 154) changes only the stale bit of answers to a ``READ`` or a ``BOOK`` without a move, which
  the top never reads, so no top-level case can catch it. The slice's own bench catches it, but does
  not count at the release bars. At the top, ``last_pick`` of a slice's sweep losing its reset
  changes no output, because after a reset no row is eligible and one change a cycle makes at most
  one row eligible. The ``final_lp`` slice also leaves ``book_valid[row] <= 1'b1`` with its value
  stuck at 1 alive. The testbench is locked.
- The worst path of the final slice (and ``final_m1``'s and ``final_m2``'s) runs through RVT cells
  that timing repair chose and nothing in the flow chose on purpose. ``final_lp`` sizes among LVT
  cells only.
- The fast grade's SLVT swap hands ``-slack_max`` its margin in seconds where the command reads ps,
  so it swapped cells only on failing paths, not on paths under its margin. The fast revision is
  released and was left as it is.
- ``final_lp`` repairs hold without the repair's own padding for coupling and variation, and leans on
  the SDC's 10 ps hold uncertainty for them, with a floor of 5 ps (10 ps at the top) at the routed
  ECO. The parameter SRAM's write data keep their delay chains (364 cells in a slice), because its
  address leaves no setup for an earlier SRAM clock.
- The final and later 1.06 GHz tops' spares leave 252 of their 2,774 channel cells beyond 29 um
  (``final_lp``'s reach them). No slack is reserved for a metal fix in any revision.
- The synchronizers' mean time between failures at 833 ps is not stated, because the kit gives no
  resolution time constant. The time-of-day fault's window was found in zero-delay simulation, and a
  synchronizer that resolves a cycle late moves it.
- The hold delay cells of the fast slice (1,969, 13% of its cells) and of ``final_m2`` (1,810 in a
  slice) are counted, not cut. ``final_lp`` cuts them for the next mask set.
- The bench's wrap case expects ``NO_DECISION`` cold after the wrap, not stale, because the
  interface's lookup rules put cold ahead of stale and the wrap sets cold.
- The IR drop rests on the bump map that the specification states as a requirement on the chip
  (16 um pads on a 50 um pitch per rail), and the DRC deck reads a sample of the die's windows, as
  sign-off draws them. SRAM timing and power rest on the macros' typical-only views and the
  specification's power figures, so those numbers are estimates.

Limits that misstate the requirements:

- The top's goal of at least 500 candidates per 1,000 cycles leaves no room for the half-rate
  enumerator (8 lanes) that the requirements accept, which gives about 420. It does not bind, since
  one lane per term gives 643.
- The locked cell counts (48,000 for the slice, 26,000 for the top) are twice the requirements'
  estimates. They bound size from above only.

Make targets
------------

``make ci``, the test command that CI runs, runs the testbench, coverage and mutants through the
sign-off command on both levels of ``final_m2`` and on the base slice, the fast top's bench and
coverage at 833 ps, the ``final_lp`` top's bench and coverage, the ``reset_phase`` run on
``final_m1``'s RTL as a negative step that passes only when the run fails on the time-of-day fault,
the base slice's layout flow through placement, the equivalence proof of that netlist against the
RTL, early sign-off of both levels, the floorplan check and the negative tests of the outline,
pin-table and bump-source checks. On a clean clone of the release 1.4 commit b9f7dea, with an empty
home folder, at the lowest priority beside the release run, it passed all 17 steps in 19 minutes
22 seconds. The make targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - netlists of both levels under ``build/``
   * - ``make place-slice place-top``
     - placed databases, one per stage
   * - ``make revision-final``
     - the final revision's slice and top to GDS in ``build/final/``
   * - ``make revision-final-m1``
     - the metal fix on the final slice and the final_m1 top, to GDS in ``build/final_m1/``
   * - ``make revision-final-m2``
     - the metal fix on the final_m1 top, to GDS and views in ``build/final_m2/``
   * - ``make revision-fast``
     - the fast speed grade at both levels, to GDS and views in ``build/fast/``
   * - ``make revision-final-lp``
     - the power respin at both levels, to GDS and views in ``build/final_lp/``
   * - ``make revision-base-m1``
     - the base top with the time-of-day fix, to GDS and views in ``build/base_m1/``
   * - ``make layouts``
     - every layout of the seven revisions; a stage reruns only when its inputs' content changed
   * - ``make signoff``
     - the seven revisions rebuilt to GDS and judged at every level, then the project's own checks on
       each revision (``SIGNOFF_FLAGS=--release`` applies the release bars, except at the three tops
       that carry the time-of-day fault)
   * - ``make signoff-base-m1``
     - every layout rebuilt, then ``base_m1`` alone judged at both levels, with its abstract check,
       the layout hashes, ``make late-sync`` and its own checks
   * - ``make handoff``
     - database, DEF, GDS, LEF, Liberty and SPEF per corner, netlist, resolved SDC per mode and
       corner, and pin table of each level and revision, in ``build/handoff/``
   * - ``make handoff-sdc-check``, ``make handoff-sdc-changed``
     - the resolved SDCs read in OpenSTA without the sign-off file, against the sourcing constraints
       and finished sign-off runs; the negative must see a changed budget and a source line refused
   * - ``make model``
     - the protocol models (needs the ``rumur`` package; not part of CI)
   * - ``make own-checks``
     - scan shift, unknowns after reset, flat timing and the targets that sign-off does not measure
   * - ``make eq-routed``
     - equivalence of every routed netlist with its RTL, both levels of the seven revisions
   * - ``make hold-cells``
     - hold delay cells of ``final_m1``, ``fast`` and ``final_lp`` by the class of path they repair,
       failing above ``final_lp``'s targets (905 in a slice, 527 at the top)
   * - ``make power-parts``
     - logic power of every sign-off configuration by its clock, sequential and combinational parts
   * - ``make clock-trees``
     - the structure of the base, ``final_m2`` and ``final_lp`` clock trees
   * - ``make ir-scaled-fast``
     - the fast grade's drop with the SRAM power scaled to 1.2 GHz, whole scratch runs of both levels
