Release 1.5
===========

Release 1.5 is commit 4b5e40b (tag ``v1.5``). It changes the testbench, the documents and the
project's own checks, and no RTL, constraint or flow file, so every revision's netlists and layouts
are those of release 1.4. A fresh clone of it beside the locked files ran ``make signoff
SIGNOFF_FLAGS=--release`` in 182 minutes (10,893 s) and then ``make handoff`` in the same
checkout in 42 seconds, rebuilding no stage. Its last line was ``signoff: every configuration and check
passed``, and every pin table of the hand-off equalled the base's. A CI run went beside it for its
first 20 minutes.

.. code-block:: text

   SIGNOFF PASS pcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final_m2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN katydid_pcu (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; no...
   SIGNOFF PASS pcu_slice_final_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN katydid_pcu_final (not signed off): 27 passed; open: bench, coverage, mutants, gates...
   SIGNOFF OPEN katydid_pcu_final_m1 (not signed off): 26 passed; open: bench, coverage, mutants, ga...
   SIGNOFF PASS katydid_pcu_final_m2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS katydid_pcu_fast: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS katydid_pcu_final_lp: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: katydid_pcu is open on the listed time-of-day fault alone
   signoff: katydid_pcu_final is open on the listed time-of-day fault alone
   signoff: katydid_pcu_final_m1 is open on the listed time-of-day fault alone
   layout_hashes: PASS, 44 files equal to runs/release_1_4_layouts.sha256
   first_pick: PASS, proved on base final_lp
   late-sync: PASS, all 271 runs as expected
   signoff: every configuration and check passed
   handoff-pins: PASS, final_lp katydid_pcu has the base's pin table

``layout-hashes-check`` found all 44 netlists, DEF and GDS files of the six revisions equal to the
list that a fresh build of release 1.4 (commit cb0b51c, whose flow and sources are ``v1.4``'s) wrote
into ``runs/release_1_4_layouts.sha256``. The development build gave the same 44 hashes before
the list was written. A checkout of that commit passes sign-off's lock check against the locked files
of this release.

Mutants
-------

Mutant results at the release bars, at which a slice's own testbench does not count. "Before" is
the release 1.4 testbench, run again on the same draw with ``--only design,bench,mutants`` and the
slice's extra bench left out, as a release leaves it out. "After" is this release run. The base, final
and ``final_m1`` tops judge no mutant, because their ``reset_phase`` run fails on the listed
time-of-day fault.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before, all / control caught
     - Before, survivors
     - After, all / control caught
     - After, survivors
   * - ``pcu_slice``, final, ``final_m1``, ``final_m2``, ``fast``
     - 29 of 30 / 20 of 20
     - 21
     - 29 of 30 / 20 of 20
     - 21
   * - ``pcu_slice_final_lp``
     - 28 of 30 / 20 of 20
     - 19, 21
     - 29 of 30 / 20 of 20
     - 21
   * - ``katydid_pcu_final_m2``, ``fast``
     - 29 of 30 / 20 of 20
     - 29
     - 29 of 30 / 20 of 20
     - 29
   * - ``katydid_pcu_final_lp``
     - 29 of 30 / 19 of 20
     - 29, 91
     - 29 of 30 / 20 of 20
     - 29

The survivors, by number of the draw:

.. list-table::
   :header-rows: 1

   * - Number
     - Mutant
     - Answer
   * - 19 (``final_lp`` slice)
     - ``book_valid`` of row 57 loads 1 on any clock of its group of eight
     - caught by ``params_before_book_by_group`` in the ``params`` run
   * - 91 (``final_lp`` top, control draw)
     - ``u_slice2.u_sweep.marked`` stuck at 0
     - caught by ``bumps_in_flight_keep_cold`` in the ``params`` run
   * - 21 (every slice)
     - ``u_port.access_lookup`` stuck at 1, which sets the stale bit of a ``READ`` answer
     - listed, caught by the slice's own testbench outside a release
   * - 29 (``final_m2``, ``fast`` and ``final_lp`` tops)
     - ``u_slice2.reset_n_q`` stuck at 1 in the reset of ``u_sweep.last_pick``
     - listed, its premise proved by ``make first-pick-proof``

Survivor 19 sits in one bit. Its ``$dff`` is row 57's ``book_valid`` (the read multiplexer of
``change_state`` selects it as bit 57), so a row must wait with parameters and no book while its
group's clock ticks. Release 1.4's record had guessed that only other rows' changes show it. The
commit of row 57 itself is enough, because the commit opens the group's gate and the mutant loads 1
on that edge. The new case commits parameters to every second row of every slice, configures and
books the other rows of each group twice, and then reads the waiting rows' version words and looks
them up expecting cold. A core reset swaps the halves for a second round, so each of the 256 rows
waits once.

Survivor 91 is new to the list. Release 1.4's record names only survivor 29 at the ``final_lp`` top,
but the same draw with release 1.4's testbench, run for this record, leaves 91 too. A refresh whose
row was bumped in flight must not clear cold. The reference model allows stale or cold once a row
has been left alone for two cycles, so no earlier case failed. The new case books a never-refreshed
instrument every eight cycles, sixteen times, in each slice. A refresh takes at least its 16 decision
writes, so each one is bumped in flight, and the case checks every beat for ``NO_DECISION`` cold
itself. On the RTL with the mutant applied by hand to every slice, lookup 3 of the first instrument
failed.

Survivor 21 needs the slice's answer port, which the top does not forward. We bound the slice's
answer checker into every slice of the top-level testbench, and sign-off's design check refused it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 21 s
         fail bench/inside: 2 places where the bench reaches inside the design:
         .../tb/pcu_bench_checks.sv:41 bind pcu_slice, .../tb/pcu_bench_checks.sv:50 bind pcu_refresh_sweep

So no bench that the release bars count can see the stale bit of a ``READ`` answer. The slice's own
testbench (``pcu_slice_tb``, with the same checker) stays an extra bench of every slice
configuration and catches it: ``signoff run signoff/pcu_slice_final_lp.toml --only
design,bench,mutants`` with that bench counted leaves no survivor (``all: 96.7% by the design's own
bench alone``). This is a limit of the tool's release rule, and the survivor stays listed, with a
project row in ``signoff/pending`` whose reason starts with ``tool:``. That row was added after the
release run and names no check, so no verdict depends on it. A release run of ``pcu_slice_final_lp``
with the row in place ended in SIGNOFF PASS.

Survivor 29 cannot show at a port. After a reset no row is eligible, a row becomes eligible only
through a bump of the one changed row, and the idle sweep picks in the first cycle that any row is
eligible, so the first pick after a reset has a single eligible row and never reads ``last_pick``.
A testbench assertion of that premise would need the same ``bind`` that sign-off refused, so
a formal proof on the whole slice stands in for it and runs in CI and in every sign-off run (run
record "First pick of the refresh sweep after a reset").

Testbench changes against release 1.4
-------------------------------------

``git diff v1.4 -- tb/`` lists these, and no existing check was loosened.

.. list-table::
   :header-rows: 1

   * - File and place
     - Change
     - Reason
   * - ``katydid_tb.sv``, ``test_params``
     - calls ``params_before_book_by_group`` and ``bumps_in_flight_keep_cold`` before its last idle
     - new cases for survivors 19 and 91
   * - ``katydid_tb.sv``, after ``test_params``
     - the two new tasks
     - as above
   * - ``katydid_tb.sv``, before ``check_beat``
     - ``survey_fault``, which under ``+tod_fault_survey`` prints a time-of-day fault and goes on
     - the errata window survey of ``make late-sync``
   * - ``katydid_tb.sv``, ``check_beat``
     - a time-of-day fault fails the run unless ``survey_fault`` took it
     - as above; without the plusarg every fault fails as before
   * - ``katydid_tb.sv``, reset-phase section
     - ``extra_tod_periods`` and ``tod_hold``, ``survey_release_sweep`` and ``survey_close``; the
       sweeps hold ``rst_tod_n`` for ``tod_hold()`` in place of ``TOD_MINIMUM_NS``, and
       ``workaround_cycles`` adds the extra periods
     - the longer holds of the new errata sequence, shown by ``+extra_tod_periods=1``; without the
       plusarg every hold is as before
   * - ``pcu_sync_late.sv``
     - new, bound into ``pcu_sync`` and ``pcu_reset_sync`` by ``make late-sync`` alone
     - the late-resolution model; no design description lists it

Late-resolving synchronizers
----------------------------

``make late-sync`` ran in this release run and passed all 271 of its runs as expected (run record
"Late-resolving synchronizers in the top testbench" gives the model, the runs and the survey). With
the toggle and valid-level synchronizers late on half their moves (late seeds 1 to 4), every run of
``final_m2``, ``fast`` and ``final_lp`` passes, ``reset_both`` still avoids the fault on the base,
final and ``final_m1`` revisions, and ``reset_phase`` still fails there. The runs that do not hold
stay in the target as listed misses:

.. list-table::
   :header-rows: 1

   * - Synchronizer late on every change
     - Runs that fail
     - Finding
   * - time-of-day reset
     - ``reset_both`` and ``reset_workaround`` on base, final and ``final_m1``
     - the errata sequence needs ``rst_core_n`` for four ``clk_tod`` periods and ``rst_tod_n`` for five
   * - time-of-day reset
     - ``reset_tod``, ``reset_both``, ``reset_phase`` on ``final_m2`` and ``final_lp``, ``reset_tod`` and
       ``reset_phase`` on ``fast``
     - an ``rst_tod_n`` of four periods is too short on every revision, so the minimum is now five
   * - core reset
     - ``reset_core`` on all six
     - the testbench places ``r1`` from the pin and cannot follow the late edge

The errata window, from the survey on ``final_m1``'s RTL:

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - No synchronizer late
     - Toggle late on every move
     - Toggle and valid level late on half
   * - 943 ps
     - 0.548 ns (last fault 0.537 ns)
     - 1.491 ns (last fault 1.481 ns)
     - last fault 1.445 to 1.481 ns
   * - 833 ps
     - 1.208 ns (last fault 1.190 ns)
     - 2.041 ns (last fault 2.030 ns)
     - last fault 1.982 to 2.030 ns

"Katydid-PCU interface", section Errata, the integration notes and the specification's section Resets
carry these, with review rows R65 to R67. The signoff testbench still holds ``rst_tod_n`` for four
periods in zero-delay simulation, where it passes. The new minimum of five is run with late resolution
by ``make late-sync`` alone.

Own checks and CI
-----------------

Every revision's own checks passed, with the flat timing of release 1.4 (setup WNS +42.9, +27.6, +29.0
and +45.7 ps for base, ``final_m1``/``final_m2``, ``fast`` and ``final_lp``). The new own checks:

.. code-block:: text

   layout_hashes: PASS, 44 files equal to runs/release_1_4_layouts.sha256
   layout-hashes-changed: the changed GDS failed the check, as it must
   first_pick: PASS, proved on base final_lp
   first_pick: PASS, counterexamples found for false_base false_lp paired_rows
   late-sync: PASS, all 271 runs as expected
   late-sync-negative: the check refused a run without late events, as it must

Coverage of the ``final_lp`` top stays at 99.3% of lines and 99.2% of branches.

``make ci`` through ``.ci/run``, on a fresh clone of the release commit with an empty home folder,
alone on the machine, passed 19 of 19 steps in 1,157 s. An earlier run beside the release run,
at the lowest scheduling priority, passed 19 of 19 in 1,225 s. CI now runs the first-pick proof and its
negative, and the new cases through the benches of the base slice and the ``final_m2``, ``fast`` and
``final_lp`` tops.

What was not done
-----------------

- Survivors 21 and 29 stay listed. No bench that the release bars count may reach into the design,
  so survivor 29's premise is proved formally rather than asserted in every run.
- The late-resolution model runs on the RTL only, in the project's simulator, and outside sign-off.
  The time-of-day reset synchronizer ran late on every change but not at random, and the core reset
  synchronizer only in ``reset_core``. The slice testbench did not run with it.
- Release 1.4's own mutant lists were not kept, so "before" is a new run of its testbench on the same
  draw. Coverage and gate-level runs of the new cases come from this release run alone.
- The older tags were not rebuilt beyond ``v1.4``'s (as commit cb0b51c, which differs from it in
  records alone). DRC reads a sample of windows, and SRAM timing and power are estimates, as in
  release 1.4.
