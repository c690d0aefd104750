Top sign-off
============

The top (top-9, `Top route <top_route.rst>`_) was run with every check but DRC, which takes most
of a top's run and was left out until the others passed:

.. code-block:: text

   signoff run signoff/katydid_pcu.toml -j 8 --record --only lock,design,bench,...,record

It ended in SIGNOFF PARTIAL, with 28 checks passed and DRC not run, after 8.3 minutes. The layout
part of the configuration is ``signoff/katydid_pcu.layout.toml``: files, both modes, the slice's
LEF, GDS and Liberty by corner, budgets for the scan ports and for every port while shifting, the
bump feed points, the unread upper half of the time-of-day count, and the crossings of the two
resets and of the time of day.

.. code-block:: text

   PASS  slack        36 of 36 items passed
           note: timed by the project's Liberty views as given, not flat: pcu_slice
   PASS  crossings    5 of 5 items passed
   PASS  lvs          7 of 7 items passed
           note: traced to their pins, and not checked inside: pcu_slice
   PASS  ir           2 of 2 items passed, 405 s
           note: static, with ideal supplies: VDD at the 266 points of power.sources; VSS at the 252 points of power.sources
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL katydid_pcu (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +63.6 / +200.6 / +252.4 ps
   * - hold slack, func, SS / TT / FF
     - +27.2 / +16.5 / +8.5 ps
   * - clock latency, skew, largest clock-pin slew at TT
     - 387 ps, 13.8 ps, 30.4 ps
   * - port registers from the mean arrival
     - 9.1 ps
   * - cells placed in the top, cells at all levels
     - 7,127, 47,238
   * - die
     - 62,561 um2
   * - power, of which the four slices
     - 183.1 mW, 162.7 mW
   * - static IR drop, VDD / VSS
     - 1.36% / 1.45%, limit 1.5%
   * - lines, branches, mutants caught
     - 99.3%, 99.2%, 29 of 30 (96.7%) and 19 of 20 in control logic

The slices are timed by their Liberty views, so paths inside a slice and the flat timing across
the boundary are not in these figures. The SRAM paths and the SRAM power rest on typical views and
the specification's figures. The drop adds to the slice's own 0.47%, which keeps the two levels
within the 2% of the specification. The bumps are our assumption of a 16 um pad on a 50 um pitch
for each rail.

DRC
---

Once the rest had passed, DRC ran alone on the same GDS (``--only drc``) and passed in 12 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 722 s
           note: the deck ran on 132 of the die's 660 windows; --seed draws others
           note: 74478 markers lie in 14 rules that stock blocks break too, and are not judged

The deck read a fifth of the die, so the M6 to M7 and M8 to M9 via arrays of the new mesh were seen
in the windows that it drew, not everywhere.

Whole run
---------

A whole run on the same layout then failed two items, both because the slice's last run was
older than the bench:

.. code-block:: text

   fail pcu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 20.353, recorded as 183.09 (within 3.66)

The level check matches the slice's run by all of its inputs, the bench among them, and without
that run the top counts no power for the slices. After a new whole run of the slice on the current
bench (SIGNOFF PASS, 28 checks, record within 2%), the whole run of the top passed in 21.6 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1290 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS katydid_pcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A change to the bench or the RTL therefore needs the slice's whole run before the top's.
