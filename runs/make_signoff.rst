Full rebuild and sign-off from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit 1b5ade9 with an empty home folder, no link for
``build/`` and no copy of the locked limits beside it (so the lock check was not applicable). It
rebuilt both levels from the RTL to GDS, ran a whole sign-off of the slice and then of the top,
then the floorplan check and the project's own checks, in 47 minutes on 6 to 8 cores.

.. code-block:: text

   SIGNOFF PASS pcu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS katydid_pcu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   check_floorplan: all checks passed          (both levels)
   scan_shift: PASS 4 chains, 813 shift cycles  (slice)
   scan_shift: PASS 20 chains, 813 shift cycles (top)
   reset_x: PASS 11 outputs known over 640 cycles after reset, 147 beats   (RTL)
   reset_x: scan_out[18:0] FAIL unknown in 658 cycles, first at 7.6 ns (bits 1100111011101110111)
   flat_timing: func SS setup WNS +38.3 ps, func FF hold WNS +7.3 ps
   flat_timing: shift SS setup WNS +704.1 ps, shift FF hold WNS +7.3 ps
   PASS  slvt      chip (4 slices and the top): 0 of 63671 cells, 0.0% (at most 28%)
   PASS  channels  widest 9.816 um (at most 10 um)
   PASS  drop      slice 0.47% and top 1.45%, 1.92% in all (at most 2%)
   signoff: failed: own-checks

The rebuilt layouts gave the same figures as the recorded runs (the record check passed at both
levels). The one failure is the four-state check of the routed netlists. Fifteen of the twenty scan
outputs stay unknown after reset in functional mode, because those chains end on flip-flops that
have no reset, and the check counts ``scan_out`` among the control outputs. The RTL passes the
same check. The fix belongs to the stitching (end each chain on a flip-flop with a reset, or gate
the scan outputs with ``scan_en``) and needs another layout pass, so the design is not signed off
yet and the miss stands in ``signoff/pending``.
