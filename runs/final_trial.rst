Final revision in the frozen floorplan
======================================

The final revision (``eco/rtl.patch``, ``TERMS = MAC_LANES = 18``) was synthesized and laid out in
the base's frozen floorplan before the base's closure runs, to learn early whether it fits and
times. The slice starts from the base's routed database: ``flow/freeze.tcl`` writes the outline,
the SRAM places, the pin shapes and a digest of the supply wires, and the slice floorplan replays
them on the new netlist. The rebuilt grid gave the base's digest (27,551 shapes), and the final
slice's LEF equals the base's (``make check-final-abstract``). The top's ECO starts from the base's
routed top with the final slice's views.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - cells at synthesis
     - 10,765
     - 11,242 (+4.4%)
   * - standard-cell area at synthesis
     - 1,693.1 um2
     - 1,770.6 um2 (+4.6%)
   * - registers, clock gates
     - 2,847, 84
     - 2,965, 84
   * - synthesis's own slack estimate
     - +14 ps
     - +3 ps
   * - cells placed, with scan and taps
     - 11,862
     - 12,288
   * - utilization at placement
     - 50.6%
     - 52.5%
   * - worst slack at placement, SS
     - +43.6 ps
     - +36.4 ps
   * - after routing and extraction, setup and hold
     - +37.3 ps, +6.6 ps
     - +31.1 ps, +5.1 ps
   * - scan chains
     - 710, 710, 710, 717
     - 740, 740, 740, 745

Slack at placement and after routing is the flow's own, at SS for setup and FF for hold, with scan,
the clock gates, 5% OCV and the constraints' uncertainty in. The final's latest path at synthesis
moved from the enumerator to the sweep's version capture, so the two lanes did not make the product
stage the slice's limit. The final slice fills 52.5% of its free core at placement, below the 55%
that the plan expected, because the cells grew 4.4% rather than 8%.

The bench of the final revision (``make bench-slice-final bench-top-final``) gave a lookup latency
of 9 cycles and 643 candidates per 1,000 cycles, the same as the base, since one lane per term keeps
a candidate every cycle.

Sign-off of the final slice
---------------------------

A whole sign-off run of the final slice (``signoff run signoff/pcu_slice_final.toml``) passed every
check but the record, which had no row for the new configuration yet:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 96 s
   PASS  ir           2 of 2 items passed, 1114 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=40.86 ... setup_slack_ns=0.038115 hold_slack_ns=0.005053 ... slice_utilization_pct=57.367
   SIGNOFF FAIL pcu_slice_final (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice (sign-off, same session)
     - Final slice
   * - setup, hold
     - +46.5 ps, +6.5 ps
     - +38.1 ps, +5.1 ps
   * - power on the sustained workload
     - 40.5 mW
     - 40.9 mW
   * - static IR drop
     - 0.47% in the base's last clean run
     - 0.37% (2.57 mV)
   * - utilization, routed
     - 55.3%
     - 57.4%

The final's drop is lower than the base's at about the same power, so within the slice the two
lanes cost nothing that the grid notices. The SRAMs draw most of a slice's current, and their power
is the specification's figure in both revisions, so both drops are estimates.

Top
---

The top's ECO on the final views found nothing to repair:

.. code-block:: text

   5_3_extracted: cells 7140, area 1131.0 um2, utilization 8.6%, SLVT 0.0%, worst slack 117.0 ps, TNS 0.0 ps, hold 9.2 ps
   eco: setup 117.0 ps, hold 9.2 ps, nothing to repair

So the final top is the base top with new slice views, and its ``[frozen]`` table keeps the base's
logic and placement. On the final slices' activity the top drew 183.8 mW against the base's 182.4 mW,
and its drop was 0.94% against 0.93% on the grid of `Top static drop <top_ir.rst>`_, 1.31% in all
with the final slice's 0.37% (`Release 1.0 <release.rst>`_). The final revision fits and times in
the base's outline with no change to the base's floorplan, grid or placement settings.
