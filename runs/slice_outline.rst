Slice outline and port group
============================

The slice outline is set from the measured cell area at 51% utilization, where utilization is the
standard-cell area with taps over the core less the macros. The base netlist has 1,693.1 um2 of
cells. Swapping its 2,847 flops for scan flops adds 0.0729 um2 each, which gives 1,900.7 um2, and the
taps add 43.0 um2 (1,474 cells). Placement repair then grows the area by a factor that we measured
at 1.057 in every run below, and the floorplan takes 1.05. The five SRAMs take 4,365.1 um2.

Sizes
-----

The four decision SRAMs stand in two facing pairs, 2 x 42 um high, in the northeast of the slice, and
all 262 ports sit in one group on the east edge below them. The height is therefore the SRAM stack
plus the port group, and the width follows from the area. For the port group we place pins on
every M4 and M6 track (0.048 and 0.064 um) and keep them off the rows of the M6 supply straps, which
take about a fifth of the edge. That gives 29.2 pins per um, so 262 ports need 9.0 um, plus 2 um of
corner clearance and 1 um under the SRAMs.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core height, 2 x 42 + 12.0
     - 96.0 um
   * - free core at 51%, (1,900.7 + 43.0) x 1.05 / 0.51
     - 4,002 um2
   * - core width, (4,002 + 4,365) / 96.0
     - 87.2 um
   * - least width, 33.25 + 6 + 2 x 16.72 + 12
     - 84.7 um
   * - die after snapping to 0.432 x 0.54 um, core margin 1.08 um
     - 89.856 x 98.280 um

Two other outlines were worked through and rejected. A square core at 51% is 91.5 um on a side,
which leaves 7.5 um below the SRAM stack for a group that needs 12. With pins on every second track
the group needs 20.9 um, and the core becomes 84.7 x 104.9 um at the least width, which puts
utilization at 45.5%, outside the band.

Runs
----

Slice-1 used a growth factor of 1.07, which we had assumed, and came out below the target. Slice-2
used the measured 1.05.

.. code-block:: text

   slice-1  3_4_repair_timing: cells 11934, area 2053.9 um2, utilization 49.5%, worst slack 40.6 ps
   slice-2  3_4_repair_timing: cells 12162, area 2083.1 um2, utilization 51.3%, worst slack 47.0 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Growth factor
     - Die (um)
     - Cells
     - Cell area (um2)
     - Utilization
   * - slice-1
     - 1.07
     - 90.720 x 98.280
     - 11,934
     - 2,053.9
     - 49.5%
   * - slice-2
     - 1.05
     - 89.856 x 98.280
     - 12,162
     - 2,083.1
     - 51.3%

The utilization band of the check is 49% to 53%. One snap step of the width moves utilization by
about half a point, and the growth factor has varied by less than a point between runs. The upper
bound also keeps room for the final revision, whose 8% more cells must fit at about 55%.

Open points
-----------

The slice at 10,760 cells is less than half the planned 24,000, so the SRAMs take half of the
core, and the outline is 90 x 98 um and not the 112 um square of the first estimate. Pins on every
track are dense for the top's wires to reach. The global route of the top overflowed by two tracks
below S1's group with 9.216 um channels and is clean with 9.792 um (`Top cuts <top_cuts.rst>`_). The taps were measured
in the placed slice at no more than 25 um from any cell along its row, and sign-off's early tap
check has not been run on this outline yet.
