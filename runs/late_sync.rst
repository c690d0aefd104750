Late-resolving synchronizers in the top testbench
=================================================

Katydid-PCU has four synchronizers. ``u_core_reset_sync`` and ``u_tod_reset_sync`` take the reset pins
into ``clk_core`` and ``clk_tod``, and ``u_tod_cross.u_toggle_sync`` and ``u_tod_cross.u_valid_sync``
take the time-of-day sample toggle and the held valid bit into ``clk_core``. In silicon the first
stage of each can go metastable and settle on the old value, which costs one more cycle of the
destination clock. The RTL simulation never does that, so we added a model of it to the testbench
and ran every revision's top testbench with it.

The model
---------

``tb/pcu_sync_late.sv`` binds a small module into ``pcu_sync`` and ``pcu_reset_sync``. On a clock edge
where the synchronizer's input has moved since the previous edge and differs from ``stage1``, the
module draws from its own random stream and, if the draw says late, forces ``stage1`` to its old value
for that edge and releases it at the next. The output then moves one cycle later. A stage leaving its
synchronous reset takes a steady input and is never late. Every instance counts its late events and
prints them in a ``final`` block, and a run with the model on fails with ``LATE SYNC FAIL`` when no
synchronizer was late.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+late_sync=P``
     - turns the model on, with a chance of ``P`` percent on each input move
   * - ``+late_seed=N``
     - seeds the model's streams (default 1). Each instance mixes its path into the seed, and the
       testbench's own stimulus is the same with or without the model
   * - ``+late_sync_only=NAME,NAME``
     - only the synchronizers whose path holds one of the names resolve late

The file is not in any design description, since sign-off refuses a testbench that reaches into the
design, and nothing under ``rtl/`` changed. The testbench has three plusargs of its own for these runs.
``+tod_fault_survey`` prints each case with the errata's time-of-day fault as one ``TOD FAULT`` line,
goes on, and ends in ``BENCH FAIL`` if any case showed it. It also adds a sweep that releases
``rst_core_n`` alone every 20 ps across two ``clk_tod`` periods, about 0.3 core periods before a
``clk_core`` edge. ``+reset_pins_async`` takes every core reset pin as moving inside the first stage's
window, so the testbench leaves open the cycles that "Katydid-PCU interface", section Resets, leaves
open: the beat at ``e1 + 3`` may come or not, and across the change at ``r1 + 2`` the testbench runs a
reference model that took it and one that never saw it, and keeps the one whose beats the design
gives. ``+shorter_tod_periods=N`` holds ``rst_tod_n``, and ``rst_core_n`` in the errata's sequence, ``N``
``clk_tod`` periods shorter than the specification's figures, as a margin check. Without them the
runs are those that sign-off counts.

Release 1.6 (from commit b18bf2f) runs every synchronizer late. ``make late-sync`` builds each
revision's top testbench with the model in the simulator and runs 461 cases, six at a time on cores 0
to 5 by default; with ``LATE_SYNC_CPUS=0-13 LATE_SYNC_JOBS=14`` it took 185 s. It writes
``build/checks/late_sync/summary.txt``, which ends::

  late-sync: PASS, all 461 runs as expected

Every row has an expected outcome, and the target fails when one differs. The expected failures are
named in the summary with their reason. The summary also refuses a run whose late events come from a
synchronizer outside its selection, or whose selected synchronizer was never late in 20 moves or more.
That check caught our first try in release 1.5, where a comma in ``+late_sync_only`` split the make
call's argument and the valid-level synchronizer silently stayed on time.

``make late-sync-negative`` runs two cases that the check must refuse, both ``reset_core`` on
``final_m2``: one with ``+late_sync=0``, which ends in ``LATE SYNC FAIL no synchronizer resolved
late``, and one with the core reset synchronizer late on every change but without
``+reset_pins_async``, which ends in ``BENCH FAIL missing beat for the change 53ae34bcdbb00308f489ca69
sampled at edge 324``. The target passes only when both came out so (8 s).

Runs
----

Seeds are the model's (``+late_seed``). Late events are the range over the runs, all four
synchronizers added up. Every run in the first three rows also ran once without the model, with the
outcome of sign-off's counted runs (``reset_phase`` fails on the base, final and ``final_m1`` RTL, and
every other run passes).

.. list-table:: ``make late-sync``, release 1.6
   :header-rows: 1

   * - Revision
     - Runs
     - Late
     - Seeds
     - Late events
     - Outcome
   * - ``final_m2``, ``final_lp``
     - workload, config, refresh, params, starve, reset_core, reset_tod, reset_both, reset_phase,
       beats, random 1 and 2, reset_workaround, with ``+reset_pins_async``
     - all four, 50%
     - 1 to 4
     - 275 to 10,561
     - all 52 pass on each
   * - ``fast`` (833 ps)
     - the same, with ``+period_ns=0.833``
     - all four, 50%
     - 1 to 4
     - 241 to 13,601
     - all 52 pass
   * - base, final, ``final_m1``
     - the same
     - all four, 50%
     - 1 to 4
     - 33 to 19,310
     - 141 of 164 pass; ``reset_phase`` (all seeds) and ``reset_core`` with seed 1 meet the
       time-of-day fault of the errata
   * - all six
     - reset_core, ``+reset_pins_async``
     - core reset, 100%
     -
     - 21
     - pass
   * - all six
     - reset_tod, reset_both, reset_phase, reset_workaround
     - time-of-day reset, 100%
     -
     - 3 to 2,191
     - pass, but ``reset_phase`` of the base, final and ``final_m1`` RTL (the errata's fault)
   * - ``final_m2``, ``final_lp``, ``fast``
     - reset_tod, reset_both, reset_phase with ``+shorter_tod_periods=1`` (margin check)
     - time-of-day reset, 100%
     -
     - 2 to 2,191
     - time-of-day fault, but ``fast``'s ``reset_both``, which passes
   * - base, final, ``final_m1``
     - reset_both, reset_workaround with ``+shorter_tod_periods=1`` (margin check)
     - time-of-day reset, 100%
     -
     - 2, 52
     - time-of-day fault
   * - ``final_m1``, 943 and 833 ps
     - reset_phase with ``+tod_fault_survey``
     - none, toggle, valid, time-of-day reset, core reset (100%), toggle and valid (50%), all four
       (50%)
     - 1 to 4
     - 431 to 33,583
     - time-of-day fault, mapped below; none with the core reset late at 943 ps

In the 190 runs with the core reset pins taken as asynchronous, the testbench met 62,815 open changes
at ``r1 + 2``: the design took 30,432 whole and ignored 32,383, and every one was told apart by its
beat. Of 62,710 open beats at ``e1 + 3``, 32,336 came and 30,374 did not.

The transfer's two synchronizers
--------------------------------

With the toggle and valid-level synchronizers late on half their moves, every run of ``final_m2``,
``fast`` and ``final_lp`` passes, and the errata sequence still keeps the base, final and ``final_m1``
revisions clear in ``reset_both``. The settle count of ``final_m2`` copes with a late toggle. A toggle
that stood still through the core reset is taken on time, as a flop would take it, and a toggle that
moved after the release carries a sample taken after the release.

The errata window
-----------------

The survey gives, for every release of ``rst_core_n`` alone, the time from the ``clk_tod`` edge on which
the toggle rises to ``r1``. The fault shows when the pin moved after that edge and ``r1`` came less than
the window after it. For example, without late resolution at 943 ps::

  TOD FAULT survey_core_release_6.460_ns_after_tod_edge_0.247_ns_before_core_edge: stamp ab440a94 is not
  a count sampled in the last 12 ns (it was sampled 10.885 ns before the beat, releases at 150090.5...)
  BENCH FAIL 25 cases with the time-of-day fault in the survey

Here the toggle rose 6.206 ns after the aimed edge, so ``r1`` came 0.501 ns after it.

.. list-table:: Window from the survey (``make late-sync``, ``final_m1`` RTL, release 1.6)
   :header-rows: 1

   * - ``clk_core``
     - Late
     - Last fault
     - Next clear
     - 6.206 ns less six periods
     - less five periods
   * - 943 ps
     - none, or valid 100%, or time-of-day reset 100%
     - 0.533 ns (0.531 ns)
     - 0.565 ns (0.563 ns)
     - 0.548 ns
     - 1.491 ns
   * - 943 ps
     - toggle 100%
     - 1.477 ns
     - 1.505 ns
     -
     -
   * - 943 ps
     - toggle and valid 50%, seeds 1 to 4
     - 1.409 to 1.477 ns
     -
     -
     -
   * - 943 ps
     - core reset 100%
     - no fault in 627 cases
     -
     -
     -
   * - 943 ps
     - all four 50%, seeds 1 to 4
     - 1.277 to 1.475 ns
     -
     -
     -
   * - 833 ps
     - none, or valid 100%, or time-of-day reset 100%
     - 1.176 ns
     - 1.220 ns
     - 1.208 ns
     - 2.041 ns
   * - 833 ps
     - toggle 100%
     - 2.016 ns
     - 2.060 ns
     -
     -
   * - 833 ps
     - toggle and valid 50%, seeds 1 to 4
     - 2.014 to 2.016 ns
     -
     -
     -
   * - 833 ps
     - core reset 100%
     - 0.336 ns
     - 0.380 ns
     -
     -
   * - 833 ps
     - all four 50%, seeds 1 to 4
     - 1.782 to 2.014 ns
     -
     -
     -

Without late resolution the window is 6.206 ns less six core periods, as the errata said. A late toggle
delays the sample that replaces the stale one by a cycle, so the window grows by one core period. At
50% some releases inside the window escape, so only the last fault means much there. The valid-level
and time-of-day reset synchronizers do not move the window. A late core reset synchronizer takes the
release one edge after ``r1``, and the window holds against that edge: counted from the pin's ``r1`` it
shrinks by one core period, to nothing at 943 ps (0.548 - 0.943 ns) and to 0.375 ns at 833 ps, where
the last fault came at 0.336 ns and the next release at 0.380 ns was clear. The figures of release 1.5
differ by a few picoseconds, because the longer ``rst_tod_n`` of the random start moves the sweep's
phases.

Findings
--------

The errata sequence is one ``clk_tod`` period short. When the time-of-day reset synchronizer takes the
assertion late, the time-of-day side samples once more after ``rst_tod_n`` falls and clears its toggle
one edge later, so holding ``rst_core_n`` for three ``clk_tod`` periods (20 cycles) lets the base, final
and ``final_m1`` cores load a stale sample::

  4104.512 ns, edge 4348, case workaround_core_release_0.374_ns_after_tod_edge_0.069_ns_before_core_edge:
  stamp a290511e is not a count sampled in the last 12 ns (it was sampled 10.826 ns before the beat,
  releases at 4100.475 ns), in beat a290511e0000000000000000000002ae of the change sampled at edge 4339

With ``rst_core_n`` held four ``clk_tod`` periods (27 cycles at 943 ps) and ``rst_tod_n`` five, the same
run passes on all three. The interface's errata now gives that sequence.

A time-of-day reset of exactly its minimum, four ``clk_tod`` periods, is too short on every revision when
its synchronizer takes the assertion late. The time-of-day side then clears its valid bit at the
fourth edge, and beats just after the release carry a count sampled during the reset with time valid
1 (``final_m2``, ``reset_phase``)::

  78554.016 ns, edge 83214, case both_asserted_0.020_ns_after_tod_edge_0.059_ns_before_core_edge: stamp
  a70062a4 is not a count sampled in the last 12 ns (it was sampled 6.949 ns before the beat, releases at
  78553.765 ns), in beat 0000000000001000a70062a400071023 of the change sampled at edge 83205

With five periods (``+extra_tod_periods=1``) ``reset_phase`` passes on ``final_m2``, ``fast`` and
``final_lp``. In the survey on ``final_m1`` at 943 ps, 65 of the 107 rounds with both resets asserted
together show it, against 1 without late resolution. The interface's errata and the integration notes
now ask boards for five periods, and the specification's section Resets derives five, with a term of
its own for the core's level synchronizer.

A late core reset synchronizer moves the design's ``e1`` and ``r1`` one edge later than the pin. Up to
release 1.5 the testbench took the change at ``r1 + 2`` as always taken, as the interface promised,
and missed it::

  308.688 ns, edge 327, case core_reset_8_cycles_round_0: missing beat for the change
  53ae34bcdbb00308f489ca69 sampled at edge 318

That was a promise at the pins that a part does not keep. From release 1.6 the interface lists, for
each edge of both reset pins, what is taken, what is ignored and what may go either way, and the
testbench follows it: ``reset_core`` passes on all six revisions with that synchronizer late on every
change, and every run passes with all four synchronizers late on half their changes but for the
errata's fault below. ``make late-sync-negative`` shows the old failure when the testbench takes the
late edge as exact.

With every synchronizer late at random, ``reset_core`` with seed 1 fails on the base, final and
``final_m1`` RTL with the errata's time-of-day fault, in its round 4, whose pins move inside the
window::

  2386.432 ns, edge 2528, case core_reset_18_cycles_round_4_open_edges: stamp a2761608 is not a count
  sampled in the last 12 ns (it was sampled 11.808 ns before the beat, releases at 2376.481 ns), in
  beat a276160800000000000000000000002e of the change sampled at edge 2519

The stamp was sampled 1.4 ns before the release of ``rst_core_n`` alone: a release inside the wider
window of a late toggle. It is the fault that the errata and ``signoff/pending`` already give for
those revisions, not a new one, and the interface's errata now names it. Seeds 2 to 4 pass there,
and every seed passes on ``final_m2``, ``fast`` and ``final_lp``.

Not run
-------

- The model in Verilator, beyond one check in release 1.5. A Verilator 5.046 build of ``final_m1``'s
  testbench with the model (5 minutes to compile) gave the same 130 survey cases with the toggle late
  on every move. It prints no late counts when the testbench fails, since ``$error`` ends it before
  the ``final`` blocks, and an ``$error`` in a ``final`` block leaves its exit status at 0. The target
  therefore runs in the simulator of ``tools/`` and reads the ``LATE SYNC FAIL`` line rather than the
  exit status.
- Netlists. The model binds into RTL modules, which the flat netlists no longer have.
- A pin that the first stage takes one edge early, when it moves within the hold time after an edge:
  the interface counts such a move as coming before that edge, and the model only makes a stage late.
- The slice testbench, whose reset is synchronous at the slice port.
