Multiply lanes
==============

The enumerator's number of INT8 multiply lanes was to be set after the first synthesis, to the value
that brings the slice nearest the planned 24,000 cells. We synthesized the full slice twice at the
slow corner with LVT cells only, once as written and once from a copy of the package with the lane
count changed (``make synth-slice``; excerpts in the tool layer's log folder).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Standard-cell area (um2)
     - Estimated slack (ps)
     - Candidates per cycle
   * - 16
     - 10,765
     - 2,847
     - 1,693.1
     - +14
     - 1
   * - 8
     - 9,417
     - 2,719
     - 1,520.3
     - +2
     - 0.5

Both counts are far below the plan's 24,000 cells. Many features are small constants or signs
(plus or minus one, the tick count), so a lane costs about 170 cells rather than the few hundred
of a general 8 by 8 multiplier, and the version table, the macros' steering and the enumerator's
registers are most of the slice. Sixteen lanes are the nearer of the two, and they also keep one
candidate a cycle. With eight lanes a refresh took 40 to 46 cycles against the interface's bound of
40, and the sweep gave about 420 candidates per 1,000 cycles against the specification's 500. The
package therefore sets ``MAC_LANES`` equal to ``TERMS``, which also keeps one candidate a cycle when
the final revision raises ``TERMS`` to 18 (10,074 cells at 18 lanes).

No logic was added to approach the planned size. The slice outline is sized from the measured area
instead (see `Slice outline <slice_outline.rst>`_), and the top is 4,248 cells against 13,000.
