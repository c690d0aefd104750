Slice sign-off
==============

``signoff run signoff/pcu_slice.toml -j 8 --record`` on slice-6 (`Slice route <slice_route.rst>`_)
ended in SIGNOFF PASS after 12.6 minutes. The layout part of the configuration is
``signoff/pcu_slice.layout.toml``: files, both modes, the port budgets of 0.47 ns a side in the
functional mode and 4.0 ns while shifting, the unread last-print bits of the snapshot and the
enumerator's product array for the RTL check.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 102 s
           note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  routing      6 of 6 items passed, 500 s
   PASS  ir           2 of 2 items passed, 623 s
           note: static, with ideal supplies: VDD over its 18 pin shapes on M6; VSS over its 18 pin shapes on M6
   PASS  drc          3 of 3 items passed, 640 s
           note: the deck ran on 36 of the die's 90 windows; --seed draws others
           note: 23413 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 698 s
           note: not a full proof: 278 of 9182 compare points rest on 20000 random cycles (u_enumerator.s3_sum[0], ...)
   SIGNOFF PASS pcu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +39.0 / +264.7 / +311.6 ps
   * - hold slack, func, SS / TT / FF
     - +26.3 / +15.1 / +7.3 ps
   * - clock latency, skew, largest clock-pin slew at TT
     - 211 ps, 15.3 ps, 35.8 ps
   * - port registers from the mean arrival
     - 6.1 ps
   * - cells placed, cell area
     - 14,136, 2,205.0 um2
   * - die, core
     - 89.856 x 98.280 um, 8,429.3 um2
   * - signal wire, vias
     - 111,084 um, 153,913
   * - power, of which SRAMs
     - 40.7 mW, 36.9 mW
   * - static IR drop
     - 0.47% (3.3 mV), limit 0.5%
   * - DRC markers judged, stock markers
     - 0, 23,413
   * - lines, branches, mutants caught
     - 98.8%, 98.8%, 29 of 30 (96.7%) and 20 of 20 in control logic

The SRAM paths and the SRAM power rest on the macros' typical view and the specification's 4 and
6 mW, so those figures are estimates. The IR drop of 0.47% is close to the slice's share of
0.5%, and the SRAMs draw nine tenths of the current. DRC ran on 36 of the 90 windows that the deck
draws. ``runs/signoff.csv`` holds this run's figures for the record check. An earlier version of this
record gave 98.2% of branches and 86.7% of mutants (26 of 30), which were the figures of a
mutants-only run made before the bench caught three survivors. The figures above are those of the
whole run's ``report.json``.
