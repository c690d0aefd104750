Release 1.6
===========

Release 1.6 is commit 0300a33 (tag ``v1.6``). It changes the testbench, the documents and the
late-synchronizer runs, and no RTL, constraint or flow file, so every revision's netlists and layouts
are those of release 1.4. A fresh clone of it beside the locked files ran ``make signoff
SIGNOFF_FLAGS=--release`` in 170 minutes (10,195 s) and then ``make handoff`` in the same
checkout in 18 seconds, rebuilding no stage. Its last line was ``signoff: every configuration
and check passed``, and every pin table of the hand-off equalled the base's.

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
   late-sync: PASS, all 461 runs as expected
   signoff: every configuration and check passed
   handoff-pins: PASS, final_lp katydid_pcu has the base's pin table

``layout-hashes-check`` found all 44 netlists, DEF and GDS files of the six revisions equal to
``runs/release_1_4_layouts.sha256``. A fresh checkout of ``v1.5`` still builds release 1.5: its ``make
layouts`` gave the same 44 files (523 s), and sign-off's lock check passed on it. The outcomes are those of release 1.5: SIGNOFF PASS with the
release bars at every slice and at the ``final_m2``, ``fast`` and ``final_lp`` tops, and SIGNOFF OPEN
at the base, final and ``final_m1`` tops on the listed time-of-day fault alone, whose ``reset_phase``
run fails as before and every other run passes: in each of those three reports the only failing items
are the bench's ``run/test=reset_phase`` (15 of 16 runs pass) and the gate-level
``synth/test=reset_phase`` and ``final/test=reset_phase`` (22 of 24 pass).

Reset edges at the pins
-----------------------

Up to release 1.5 the interface promised that the change sampled at ``r1 + 2`` is the first one taken
and that no beat comes from ``e1 + 3`` on. Both pins pass a two-flop synchronizer, so a pin edge
within the first stage's setup and hold window is taken at that edge or one edge later at random,
and with the core reset synchronizer late the testbench's ``reset_core`` run missed the change at
``r1 + 2`` on all six revisions. "Katydid-PCU interface", section Resets, now gives for each edge of
both pins what is taken, what is ignored and what may go either way, each whole, with the edges at
which beats stop and start and time valid falls and rises. The rules and the runs that show each:

.. list-table::
   :header-rows: 1

   * - Rule
     - Shown by
   * - ``rst_core_n`` falls: changes up to ``e1 + 1`` enter the pipeline, the change at ``e1 + 2`` goes
       either way, changes from ``e1 + 3`` are ignored; beats up to ``e1 + 2`` are sent, the beat at
       ``e1 + 3`` either way, none from ``e1 + 4``
     - every reset of every counted run with the pin clear of the edges (exact); ``reset_core`` rounds
       4 and 5 with the pin 20 ps before an edge; ``make late-sync`` with ``+reset_pins_async``, where
       32,336 of 62,710 open beats came
   * - ``rst_core_n`` rises: changes at ``r1`` and ``r1 + 1`` are ignored, the change at ``r1 + 2`` is
       taken whole or not at all, changes from ``r1 + 3`` are taken
     - as above; in ``make late-sync`` the design took 30,432 of 62,815 open changes whole and
       ignored the rest, each told apart by its beat, and ``reset_core`` reads back the version and
       book word of the open change's instrument; ``make late-sync-negative`` fails when the bench
       takes the late edge as exact
   * - ``rst_tod_n`` falls: samples at ``t1`` and ``t1 + 1`` are taken, the sample at ``t1 + 2`` either
       way, none from ``t1 + 3``; time valid falls in beats from the sixth or seventh ``clk_core`` edge
       after the time-of-day side clears its valid bit, within 40 ns of the pin
     - ``reset_tod``, ``reset_both``, ``reset_phase`` (the stamp and time-valid rules of section Time of
       day, which hold for both outcomes); ``make late-sync`` with the time-of-day reset synchronizer
       late on every change and at random
   * - ``rst_tod_n`` rises: the sample at ``s1 + 2`` either way, every sample from ``s1 + 3``; time valid
       rises with the first sample after both releases, within 40 ns
     - as above
   * - minimums: 8 ``clk_core`` cycles, 5 ``clk_tod`` periods, each with one edge of the pin's
       uncertainty in its sum
     - every counted run that holds a reset at its minimum; ``make late-sync`` margin checks one period
       short fail
   * - errata sequence: ``rst_core_n`` 4 ``clk_tod`` periods, ``rst_tod_n`` 5
     - ``reset_both`` and ``reset_workaround`` on all six revisions, with and without late
       synchronizers

The specification's section Resets derives the one-edge term and checks the errata's sequence and the
``rst_tod_n`` minimum against it; the integration notes say how a board times a pin to know the edge
and what a feed decoder does when it cannot. Review rows R68 and R69.

How the testbench follows the rule. For a core reset whose pins move inside the window (rounds 4 and 5
of ``reset_core``, or every reset under ``+reset_pins_async``), the beat at ``e1 + 3`` may come or not,
and it must match its change if it comes. At ``r1 + 2`` the testbench copies its reference model before
the change, so that one model has taken the change and the other never saw it, and sends every later
change to both. The first beat that one model allows and the other does not decides which model goes
on; a beat that neither allows fails the run. In ``reset_core`` the open change is a lookup of a
configured instrument, followed by ``READ`` of its version word and both book quarters, so a change
taken in part, such as a beat without its version bump, fails against both models. Every other reset
is checked exactly as before. The time-of-day samples need no second model: the stamp rules accept a
sample at ``t1 + 2`` or ``s1 + 2`` either way, and a stamp must equal a count sampled after the release.

The counted resets
------------------

The counted testbench held ``rst_tod_n`` for four ``clk_tod`` periods and ran the three-period errata
sequence after the minimum became five periods and the sequence four. Now every counted run that
holds a reset at its minimum holds the specification's figure (``TOD_MINIMUM_NS`` of five periods,
``start_up`` at its minimum, ``reset_tod``, ``reset_both``, ``random``, the reset-phase sweeps), and
``reset_both`` and ``reset_workaround`` run the errata's sequence: ``rst_core_n`` for four ``clk_tod``
periods, rounded up to whole core cycles (27 at 943 ps, 30 at 833 ps), and ``rst_tod_n`` for five,
released after it, and both held five periods and released together. The shorter holds remain as a
margin check under ``+shorter_tod_periods=1``, which no design description names, and ``make
late-sync`` shows them failing with the time-of-day reset synchronizer late. Outcomes of the counted
runs did not move: ``reset_phase`` fails on the base, final and ``final_m1`` tops alone.

Mutants
-------

Mutant results at the release bars, at which a slice's own testbench does not count. "Before" is
release 1.5's run (its record); "after" is this release run. The base, final and ``final_m1`` tops
judge no mutant, because their ``reset_phase`` run fails on the listed time-of-day fault.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before, all / control caught
     - Before, survivors
     - After, all / control caught
     - After, survivors
   * - ``pcu_slice``
     - 29 of 30 / 20 of 20
     - 21
     - 29 of 30 / 20 of 20
     - 21
   * - ``pcu_slice_final``
     - 29 of 30 / 20 of 20
     - 21
     - 29 of 30 / 20 of 20
     - 21
   * - ``pcu_slice_final_m1``
     - 29 of 30 / 20 of 20
     - 21
     - 29 of 30 / 20 of 20
     - 21
   * - ``pcu_slice_final_m2``
     - 29 of 30 / 20 of 20
     - 21
     - 29 of 30 / 20 of 20
     - 21
   * - ``pcu_slice_fast``
     - 29 of 30 / 20 of 20
     - 21
     - 29 of 30 / 20 of 20
     - 21
   * - ``pcu_slice_final_lp``
     - 29 of 30 / 20 of 20
     - 21
     - 29 of 30 / 20 of 20
     - 21
   * - ``katydid_pcu_final_m2``
     - 29 of 30 / 20 of 20
     - 29
     - 29 of 30 / 20 of 20
     - 29
   * - ``katydid_pcu_fast``
     - 29 of 30 / 20 of 20
     - 29
     - 29 of 30 / 20 of 20
     - 29
   * - ``katydid_pcu_final_lp``
     - 29 of 30 / 20 of 20
     - 29
     - 29 of 30 / 20 of 20
     - 29
   * - ``katydid_pcu``
     - not judged
     - none
     - not judged
     - none
   * - ``katydid_pcu_final``
     - not judged
     - none
     - not judged
     - none
   * - ``katydid_pcu_final_m1``
     - not judged
     - none
     - not judged
     - none

Survivor 21 (every slice) is ``u_port.access_lookup`` stuck at 1, which sets the stale bit of a
``READ`` answer that the top never forwards; the slice's own testbench catches it outside a release.
Survivor 29 (the ``final_m2``, ``fast`` and ``final_lp`` tops) is the lost reset of
``u_sweep.last_pick``, which no port can show; ``make first-pick-proof`` proves its premise. Both stay
listed. Testing the slices where they stand, so that their power and mutants follow the top's workload,
with no assertions in the RTL that the locked patches apply to, is the project's decision, which the
release bars allow: ``signoff/pending`` row ``project:release-bench-inside`` and "Katydid-PCU design
review", R63 and R70, now say so, where release 1.5's row blamed sign-off.

Late-resolving synchronizers
----------------------------

``make late-sync`` ran in this release run:

.. code-block:: text

   Top testbench runs with late-resolving synchronizers (build/checks/late_sync)

   revision  run                                                        seed  late             late events  outcome    expected
   --------  ---------------------------------------------------------  ----  ---------------  -----------  ---------  ---------------------------------------------------
   base      reset_core                                                 -     none             -            pass       pass
   base      reset_core async pins                                      1     all four         177          tod fault  tod fault, the errata's fault with rst_core_n alone
   base      reset_core async pins                                      2     all four         336          pass       pass
   base      reset_core async pins                                      3     all four         307          pass       pass
   base      reset_core async pins                                      4     all four         325          pass       pass
   final     reset_core                                                 -     none             -            pass       pass
   final     reset_core async pins                                      1     all four         177          tod fault  tod fault, the errata's fault with rst_core_n alone
   final     reset_core async pins                                      2     all four         336          pass       pass
   final     reset_core async pins                                      3     all four         307          pass       pass
   final     reset_core async pins                                      4     all four         325          pass       pass
   final_m1  reset_core                                                 -     none             -            pass       pass
   final_m1  reset_core async pins                                      1     all four         177          tod fault  tod fault, the errata's fault with rst_core_n alone
   final_m1  reset_core async pins                                      2     all four         336          pass       pass
   final_m1  reset_core async pins                                      3     all four         307          pass       pass
   final_m1  reset_core async pins                                      4     all four         325          pass       pass
   final_m2  reset_core                                                 -     none             -            pass       pass
   final_m2  reset_core async pins                                      1     all four         292          pass       pass
   final_m2  reset_core async pins                                      2     all four         336          pass       pass
   final_m2  reset_core async pins                                      3     all four         307          pass       pass
   final_m2  reset_core async pins                                      4     all four         325          pass       pass
   fast      reset_core +period_ns=0.833                                -     none             -            pass       pass
   fast      reset_core +period_ns=0.833 async pins                     1     all four         258          pass       pass
   fast      reset_core +period_ns=0.833 async pins                     2     all four         302          pass       pass
   fast      reset_core +period_ns=0.833 async pins                     3     all four         274          pass       pass
   fast      reset_core +period_ns=0.833 async pins                     4     all four         288          pass       pass
   final_lp  reset_core                                                 -     none             -            pass       pass
   final_lp  reset_core async pins                                      1     all four         292          pass       pass
   final_lp  reset_core async pins                                      2     all four         336          pass       pass
   final_lp  reset_core async pins                                      3     all four         307          pass       pass
   final_lp  reset_core async pins                                      4     all four         325          pass       pass
   base      reset_core async pins                                      -     core reset 100%  21           pass       pass
   final     reset_core async pins                                      -     core reset 100%  21           pass       pass
   final_m1  reset_core async pins                                      -     core reset 100%  21           pass       pass
   final_m2  reset_core async pins                                      -     core reset 100%  21           pass       pass
   fast      reset_core +period_ns=0.833 async pins                     -     core reset 100%  21           pass       pass
   final_lp  reset_core async pins                                      -     core reset 100%  21           pass       pass
   ...

   Errata window: time from the clk_tod edge on which the toggle rises to r1, survey sweep (20 ps steps), final_m1 RTL

   clk_core late                  seed  cases  faults  last fault  first clear  holes  P-6T    P-5T    faults by sweep
   943 ps   none                  -     627    14      0.533 ns   0.565 ns     0      0.548   1.491   both_asserted 1, core_release 10, survey_core_release 14
   943 ps   core reset 100%       -     627    0       -           -            -
   943 ps   all four              1     627    18      1.409 ns   1.441 ns     37     0.548   1.491   both_asserted 2, core_release 20, survey_core_release 18
   943 ps   all four              2     627    24      1.277 ns   1.281 ns     25     0.548   1.491   both_asserted 2, core_release 32, survey_core_release 24
   943 ps   all four              3     627    29      1.411 ns   1.439 ns     32     0.548   1.491   both_asserted 2, core_release 33, survey_core_release 29
   943 ps   all four              4     627    30      1.475 ns   1.503 ns     37     0.548   1.491   both_asserted 1, core_release 20, survey_core_release 30
   833 ps   none                  -     626    47      1.176 ns   1.220 ns     0      1.208   2.041   both_asserted 8, core_release 59, survey_core_release 47
   833 ps   core reset 100%       -     626    5       0.336 ns   0.380 ns     0      1.208   2.041   core_release 6, survey_core_release 5
   833 ps   all four              1     626    56      2.014 ns   2.016 ns     38     1.208   2.041   both_asserted 8, core_release 55, survey_core_release 56
   833 ps   all four              2     626    40      1.970 ns   2.014 ns     47     1.208   2.041   both_asserted 11, core_release 90, survey_core_release 40
   833 ps   all four              3     626    45      1.782 ns   1.784 ns     32     1.208   2.041   both_asserted 8, core_release 83, survey_core_release 45
   833 ps   all four              4     626    46      1.920 ns   1.922 ns     37     1.208   2.041   both_asserted 12, core_release 83, survey_core_release 46

   461 runs: 401 pass and 60 end on the time-of-day fault, each as expected: reset_phase on the
   base, final and final_m1 revisions (18) and the errata survey on final_m1 (25), the errata's fault;
   the margin checks one clk_tod period short (14); reset_core with rst_core_n alone on the same three
   revisions, late seed 1 (3)
   late-sync: PASS, all 461 runs as expected

Every run of every revision ran with all four synchronizers late on half of their changes (late seeds
1 to 4) and the reset pins taken as asynchronous. Every such run of ``final_m2``, ``fast`` and
``final_lp`` passes. On the base, final and ``final_m1`` RTL ``reset_phase`` meets the errata's fault
with every seed, as without the model, and ``reset_core`` meets it with seed 1: one release of
``rst_core_n`` alone lands in the window that a late toggle widens to 1.491 ns, and the stamp is
sampled 1.4 ns before the release. That is the fault that the errata and ``signoff/pending`` give for
those revisions; seeds 2 to 4 pass, and the errata now names the case. ``reset_core`` with the core
reset synchronizer late on every change passes on all six. The errata window was surveyed with the
core reset synchronizer late too: counted from the pin's ``r1`` it shrinks by one core period, to
nothing at 943 ps and to 0.375 ns at 833 ps (last fault 0.336 ns, next release clear at 0.380 ns),
and with all four late at random its last fault lies between 1.277 and 1.475 ns at 943 ps and between
1.782 and 2.014 ns at 833 ps, inside the errata's 1.491 and 2.041 ns. Run record "Late-resolving
synchronizers in the top testbench" gives the runs and the survey.

Testbench changes against release 1.5
-------------------------------------

``git diff v1.5 -- tb/`` lists these. No check of a cycle that the specification fixes was loosened:
resets with their pins clear of the clock edges are checked exactly as before, in zero-delay runs as
in late ones.

.. list-table::
   :header-rows: 1

   * - File and place
     - Change
     - Reason
   * - ``katydid_tb.sv``, top
     - ``TOD_MINIMUM_NS`` of five ``clk_tod`` periods and ``WORKAROUND_CORE_NS`` of four, moved up from
       the reset-phase section
     - the specification's minimum and the errata's sequence
   * - ``katydid_tb.sv``, engine state
     - open-edge state: ``reset_pins_async``, ``next_reset_open``, ``reset_open``, the optional beat,
       the second model with its expectations, and counts of open cycles
     - the rule of the interface's section Resets
   * - ``katydid_tb.sv``, ``check_beat``
     - split into ``beat_verdict`` (one model's verdict on a beat, unchanged for a beat that is not
       optional), ``choose_model`` and ``drop_alternative``; an optional beat may be absent
     - as above; the messages are those of release 1.5
   * - ``katydid_tb.sv``, engine
     - at ``e1`` of an open reset the beat at ``e1 + 3`` becomes optional and the change at ``e1 + 2``
       is treated like those before it; at ``r1 + 2`` the model is copied before the change; later
       changes go to both models; ``last_taken`` waits for ``r1 + 3``
     - as above; with ``reset_open`` at 0, every line does what it did
   * - ``katydid_tb.sv``, reset pins
     - ``shorter_tod_periods`` and ``tod_minimum``; ``pulse_core_reset_open``, which moves the pin 20 ps
       before a ``clk_core`` edge
     - the margin check, and the open rounds of ``reset_core``
   * - ``katydid_tb.sv``, ``start_up``
     - ``rst_tod_n`` held for ``tod_minimum()`` (five periods) at the minimum, six otherwise (was four
       and six)
     - the specification's minimum
   * - ``katydid_tb.sv``, ``test_reset_core``
     - rounds 4 and 5 (and every round under ``+reset_pins_async``) move the pin inside the window, send
       a lookup of ``configured[0]`` at ``r1 + 2`` and read back its version and book word
     - the counted runs show the open rule; rounds 0 to 3 stay exact
   * - ``katydid_tb.sv``, ``test_reset_tod``, ``test_reset_both``, ``test_random``
     - ``pulse_tod_reset(tod_minimum())`` in place of four periods
     - the specification's minimum
   * - ``katydid_tb.sv``, reset-phase section
     - ``extra_tod_periods`` removed, ``tod_hold()`` is ``tod_minimum()``; ``workaround_cycles`` from
       ``WORKAROUND_CORE_NS``
     - the errata's sequence in ``reset_both`` and ``reset_workaround``
   * - ``katydid_tb.sv``, stimulus
     - reads ``+reset_pins_async``, names a margin run, prints the open-cycle counts
     - as above
   * - ``reset_x_tb.sv``
     - both resets held from time 0 for eight core and five ``clk_tod`` periods (was 7.3 ns and four
       ``clk_tod`` edges)
     - the specification's minimums in the unknowns-after-reset check

Own checks and CI
-----------------

Every revision's own checks passed, with the flat timing of release 1.4 (setup WNS +42.9, +27.6, +29.0
and +45.7 ps for base, ``final``/``final_m1``/``final_m2``, ``fast`` and ``final_lp``). Excerpts of the
checks that this release changes or leans on; the unknowns-after-reset line, whose testbench now holds
both resets at the specification's minimums, came out the same on the RTL and the routed netlist of all
six revisions (12 runs):

.. code-block:: text

   layout_hashes: PASS, 44 files equal to runs/release_1_4_layouts.sha256
   layout_hashes: FAIL, 1 of 44 files
   layout-hashes-changed: the changed GDS failed the check, as it must
   first_pick: PASS, proved on base final_lp
   first_pick: PASS, counterexamples found for false_base false_lp paired_rows
   late-sync: PASS, all 461 runs as expected
   late-sync-negative: the check refused a run without late events and a late reset edge taken as exact, as it must
   reset_x: PASS 11 outputs known over 640 cycles after reset, 147 beats

``make ci`` through ``.ci/run``, on a fresh clone of the release commit with an empty home folder,
alone on the machine after the release run, passed 20 of 20 steps in 1,328 s. CI now runs
``late-sync-negative`` too, and the changed cases through the benches of the base slice and the
``final_m2``, ``fast`` and ``final_lp`` tops.

What was not done
-----------------

- Survivors 21 and 29 stay listed, as a project decision that the release bars allow.
- The late-resolution model runs on the RTL only, in the project's simulator and outside sign-off. A
  pin taken one edge early, when it moves within the hold time after an edge, is not modelled; the
  interface counts such a move as coming before that edge. The slice testbench does not run with the
  model, since the slice's reset is synchronous at its port.
- The time-of-day fault of the base, final and ``final_m1`` tops stays open.
- On the base, final and ``final_m1`` RTL, ``reset_core`` with every synchronizer late fails with late
  seed 1 on the errata's time-of-day fault; it stays in ``make late-sync`` as a listed miss, named in
  the errata.
- Of the older tags only ``v1.5``'s layouts were rebuilt in this session, and ``v1.4``'s by this run's
  hash list. DRC reads a sample of windows, and SRAM timing and power are estimates, as in earlier
  releases.
