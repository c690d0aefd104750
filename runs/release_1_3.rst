Release 1.3
===========

Release 1.3 is commit 130e209 (tag ``v1.3``). A fresh clone of it beside the locked files, with a
plain ``build/``, ran ``make signoff SIGNOFF_FLAGS=--release`` in 99 minutes (5,958 s) and then
``make handoff`` in the same checkout in 17 seconds. The sign-off run rebuilt the five revisions at
both levels to GDS, judged the ten configurations and ran every own check on each revision. Its last
line was ``signoff: every configuration and check passed``. The hand-off rebuilt no stage: it copied
the views of all five revisions, ``final_m2`` among them, and every pin table equalled the base's.

``final_m2`` and ``fast`` ran with the release bars at both levels, as did every slice. The base, final
and ``final_m1`` tops carry the time-of-day fault, which ``signoff/pending`` lists, and a release run
allows no open item, so those three ran without the bars. Each ended in SIGNOFF OPEN with the fault as
its only open item, which ``make signoff`` requires of them.

.. code-block:: text

   SIGNOFF PASS pcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final_m2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN katydid_pcu (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF OPEN katydid_pcu_final (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF OPEN katydid_pcu_final_m1 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF PASS katydid_pcu_final_m2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS katydid_pcu_fast: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: katydid_pcu is open on the listed time-of-day fault alone
   signoff: katydid_pcu_final is open on the listed time-of-day fault alone
   signoff: katydid_pcu_final_m1 is open on the listed time-of-day fault alone
   handoff-pins: PASS, final_m2 pcu_slice has the base's pin table
   handoff-pins: PASS, final_m2 katydid_pcu has the base's pin table

.. image:: katydid_pcu_final_m2_routed.png
   :width: 420

The ``final_m2`` top as routed, with the four ``final_m1`` slices. The fix lies in the middle slot,
below the notch's corner, and ``final_m2.rst`` shows it close up.

Figures of the run
------------------

.. list-table:: From each configuration's report of the release run
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Static IR drop
     - Power
   * - ``pcu_slice``
     - +46.5 ps
     - +6.5 ps
     - 0.36%
     - 40.5 mW
   * - ``pcu_slice_final``
     - +28.1 ps
     - +6.4 ps
     - 0.35%
     - 41.1 mW
   * - ``pcu_slice_final_m1``
     - +28.1 ps
     - +6.3 ps
     - 0.35%
     - 41.1 mW
   * - ``pcu_slice_final_m2``
     - +28.1 ps
     - +6.3 ps
     - 0.35%
     - 41.1 mW
   * - ``pcu_slice_fast`` (833 ps)
     - +29.2 ps
     - +6.6 ps
     - 0.46%
     - 43.1 mW
   * - ``katydid_pcu``
     - +134.3 ps
     - +6.5 ps
     - 0.93%
     - 182.4 mW
   * - ``katydid_pcu_final``
     - +99.7 ps
     - +6.5 ps
     - 0.95%
     - 184.9 mW
   * - ``katydid_pcu_final_m1``
     - +100.4 ps
     - +6.5 ps
     - 0.95%
     - 184.9 mW
   * - ``katydid_pcu_final_m2``
     - +99.7 ps
     - +6.4 ps
     - 0.95%
     - 184.9 mW
   * - ``katydid_pcu_fast`` (833 ps)
     - +44.5 ps
     - +7.6 ps
     - 0.99%
     - 194.1 mW

Mutants, as this run reports them with the release bars, at which the slice's own bench does not
count:

.. code-block:: text

   pcu_slice (and final, final_m1, final_m2, fast):
     all      96.667 % (at least 85), 29 of 30 caught
     control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     note: survivor 21 (all): rtl/pcu_decision_port.sv:154: u_port.access_lookup stuck at 1
   katydid_pcu_final_m2 (and fast):
     all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
     note: survivor 29 (all): pcu_refresh_sweep.sv:137: u_slice2.reset_n_q stuck at 1 ..., in the logic
           of u_slice2.u_sweep.last_pick

The README's earlier "slice 30 of 30" counted the slice's own bench, which the release bars leave out.
Survivor 21 makes the stale bit (65) of a slice's answer 1 for a ``READ`` or a ``BOOK`` without a move.
The top's formatter reads that bit only for a ``BOOK`` with a move, whose own access sets the register
to 1 anyway, so no top output changes. On a mutated copy all 13 top-level runs passed, and the
traces of ``dec_valid``, ``dec_data`` and ``scan_out`` equalled the original's over about 317,000 cycles,
while in ``random`` seed 1 the bit differed in 312 of 616 answers. The bench may not reach inside the
design, so no top-level case can catch it. The slice's own bench catches it
(``BENCH FAIL slice answer: stale set for a BOOK without a move``). It stays a survivor.

Top coverage of ``final_m2``: lines 99.3% (573 of 577), branches 99.2% (255 of 257). On the three
affected tops coverage and mutants were not judged, since the bench does not pass there.

Own checks and proofs
---------------------

Every revision's own checks passed. Flat timing across both levels:

.. code-block:: text

   base      func SS setup +42.9 ps, func FF hold +3.4 ps, shift SS +718.4 ps, shift FF +3.4 ps
   final     func SS setup +27.6 ps, func FF hold +6.4 ps, shift SS +718.4 ps, shift FF +6.4 ps
   final_m1  func SS setup +27.6 ps, func FF hold +6.4 ps, shift SS +718.4 ps, shift FF +6.4 ps
   final_m2  func SS setup +27.6 ps, func FF hold +6.4 ps, shift SS +717.6 ps, shift FF +6.4 ps
   fast      func SS setup +29.0 ps, func FF hold +6.6 ps, shift SS +613.6 ps, shift FF +6.6 ps

``make eq-routed`` proved all ten routed netlists against their RTL (``eq-routed: every routed netlist
proved``), and ``eq-routed-broken`` saw the proof refuse a slice with one gate swapped.
``tod-reset-final-m1-fails`` saw ``reset_phase`` fail on ``final_m1``'s RTL with the fault's message.
The negative steps of the floorplan, abstract, digest, mask, SLVT and RVT checks each refused their
bad input. ``make mask-diff-final-m2`` found only ``V1``, ``M2``, ``V2``, ``M3``, ``V3`` and ``M4``
changed.

Every routed DEF of the release run is byte-identical to the development build's. The fast
revision's synthesized and routed netlists and its DEFs also equal, by SHA-256, those of a build of
commit 0b6585f, which differs from release 1.2 only in documents and a scratch measurement target. So
building fast from ``final_m2``'s patches changed nothing in it.

Findings of release 1.2
-----------------------

Hold delay cells (``HB1xp67`` to ``HB4xp67``) by the class of the worst hold path through each
(``make hold-cells``, on the development build, whose layouts this run reproduced):

.. list-table::
   :header-rows: 1

   * - Class
     - final_m1 slice
     - final_m1 top
     - fast slice
     - fast top
   * - scan shift
     - 958
     - 337
     - 886
     - 305
   * - SRAM inputs
     - 448
     - 373
     - 814
     - 366
   * - slice boundary
     - 292
     - 51
     - 214
     - 100
   * - change bus input
     - 0
     - 72
     - 0
     - 125
   * - decision output
     - 0
     - 6
     - 0
     - 96
   * - enumerator, other
     - 49
     - 0
     - 28
     - 0
   * - sum stage
     - 4
     - 0
     - 4
     - 0
   * - merge to decision
     - 0
     - 5
     - 0
     - 0
   * - other
     - 59
     - 210
     - 23
     - 254
   * - total, equal to the netlist's count
     - 1,810
     - 1,054
     - 1,969
     - 1,246

Scan shift is the largest class in both slices. The scan flop's ``SI`` hold check is live in the
functional mode, where the flow repairs hold, so repair delayed the scan links too. The fast slice's
extra cells sit on SRAM inputs (the lookup's grant to the decision SRAMs 291 against 94, the
parameter SRAM 523 against 354). The top's "other" is mostly the beat pipe's register-to-register
paths and ``tod_count`` into the held word. A cell whose paths fall in several classes (7, 3, 19 and
14 cells) takes the class of its worst path.

The fast grade's drop with the SRAM power scaled to 1.2 GHz, from whole scratch runs of both levels
(``make ir-scaled-fast``): the slice drops 0.46% at 46.0 mW and the top 1.06% at 207.0 mW, 1.52% in
all, within the 0.5%, 1.5% and 2% shares. The top's figure, estimated at about 1.06% in release 1.2,
is now measured. Both scratch runs fail their record check by design, as their power differs from
the recorded runs'.

CI
--

``make ci`` through ``.ci/run``, on a fresh clone of commit fdbb78a (the release commit with the
``final_m2`` record and integration notes) with an empty home folder, after this run and with nothing
else running, passed 16 of 16 steps in 556 s. CI now runs the benches, coverage and mutants of both
``final_m2`` levels and the base slice, the fast top's bench at 833 ps, and ``reset_phase`` on
``final_m1``'s RTL as a negative step that passes only on the fault's message. The final and
``final_m1`` benches left CI, since ``final_m2`` supersedes them.

What was not done
-----------------

The DRC deck read a sample of each die's windows, as sign-off draws them. SRAM timing and power rest
on the macros' typical-only views. The hold-cell counts and the scaled drop come from the development
build, not from this run's checkout.
