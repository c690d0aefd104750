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
design, and nothing under ``rtl/`` changed. The testbench got two plusargs for the reset-phase runs.
``+tod_fault_survey`` prints each case with the errata's time-of-day fault as one ``TOD FAULT`` line,
goes on, and ends in ``BENCH FAIL`` if any case showed it. It also adds a sweep that releases
``rst_core_n`` alone every 20 ps across two ``clk_tod`` periods, about 0.3 core periods before a
``clk_core`` edge. ``+extra_tod_periods=N`` makes the sweeps hold ``rst_tod_n``, and ``rst_core_n`` in the
errata sequence, ``N`` ``clk_tod`` periods longer. Without them the runs are as before.

``make late-sync`` builds each revision's top testbench with the model in the simulator and runs 271
cases, six at a time on cores 0 to 5. It took 158 s from a clean ``build/checks/late_sync`` (up to
199 s in earlier runs), and writes ``build/checks/late_sync/summary.txt``, which ends::

  late-sync: PASS, all 271 runs as expected

Every row has an expected outcome, and the target fails when one differs. The expected failures
(listed misses) are named in the summary. The summary also refuses a run whose late events come from a
synchronizer outside its selection, or whose selected synchronizer was never late in 20 moves or more.
That check caught our first try, where a comma in ``+late_sync_only`` split the make call's argument and
the valid-level synchronizer silently stayed on time.

``make late-sync-negative`` runs ``reset_core`` on ``final_m2`` with ``+late_sync=0``. The run ends in
``LATE SYNC FAIL no synchronizer resolved late``, the summary marks it ``no late event``, and the target
passes only because the check refused it (5 s).

Runs
----

Seeds are the model's (``+late_seed``). Late events are the range over the seeds, all four
synchronizers added up. Every run of the first four rows also ran once without the model, with the
same outcome.

.. list-table:: ``make late-sync``
   :header-rows: 1

   * - Revision
     - Runs
     - Late
     - Seeds
     - Late events
     - Outcome
   * - ``final_m2``, ``final_lp``
     - workload, config, refresh, params, starve, reset_core, reset_tod, reset_both, reset_phase,
       beats, random 1 and 2, reset_workaround
     - toggle and valid, 50%
     - 1 to 4
     - 259 to 9,355 a run
     - all 52 pass on each
   * - ``fast`` (833 ps)
     - the same, with ``+period_ns=0.833``
     - toggle and valid, 50%
     - 1 to 4
     - 226 to 11,533 a run
     - all 52 pass
   * - base, final, ``final_m1``
     - reset_both
     - toggle and valid, 50%
     - 1 to 4
     - 9,075 to 9,355
     - pass
   * - base, final, ``final_m1``
     - reset_phase
     - toggle and valid, 50%
     - 1 to 4
     - 2,799 to 2,911
     - time-of-day fault, as without the model
   * - ``final_m2``, ``final_lp``
     - reset_tod, reset_both, reset_phase
     - time-of-day reset, 100%
     -
     - 2 to 4
     - time-of-day fault (listed miss)
   * - ``fast``
     - reset_tod, reset_phase
     - time-of-day reset, 100%
     -
     - 3, 4
     - time-of-day fault (listed miss)
   * - ``fast``
     - reset_both
     - time-of-day reset, 100%
     -
     - 2,191
     - pass
   * - ``final_m2``, ``fast``, ``final_lp``
     - reset_phase with ``+extra_tod_periods=1``, reset_workaround
     - time-of-day reset, 100%
     -
     - 431 to 2,181
     - pass
   * - base, final, ``final_m1``
     - reset_both, reset_workaround
     - time-of-day reset, 100%
     -
     - 2, 52
     - time-of-day fault (listed miss)
   * - base, final, ``final_m1``
     - reset_workaround with ``+extra_tod_periods=1``
     - time-of-day reset, 100%
     -
     - 1,929
     - pass
   * - all six
     - reset_core
     - core reset, 100%
     -
     - 3
     - missing beat at ``r1 + 2`` (listed miss)
   * - ``final_m1``, 943 and 833 ps
     - reset_phase with ``+tod_fault_survey``
     - none, toggle, valid, time-of-day reset (100%), toggle and valid (50%)
     - 1 to 4
     - 429 to 32,334
     - time-of-day fault, mapped below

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

.. list-table:: Window from the survey (``make late-sync``, ``final_m1`` RTL)
   :header-rows: 1

   * - ``clk_core``
     - Late
     - Last fault
     - Next clear
     - 6.206 ns less six periods
     - less five periods
   * - 943 ps
     - none, or valid 100%, or time-of-day reset 100%
     - 0.537 ns (0.535 ns)
     - 0.569 ns (0.567 ns)
     - 0.548 ns
     - 1.491 ns
   * - 943 ps
     - toggle 100%
     - 1.481 ns
     - 1.509 ns
     -
     -
   * - 943 ps
     - toggle and valid 50%, seeds 1 to 4
     - 1.445 to 1.481 ns
     -
     -
     -
   * - 833 ps
     - none, or valid 100%, or time-of-day reset 100%
     - 1.190 ns
     - 1.234 ns
     - 1.208 ns
     - 2.041 ns
   * - 833 ps
     - toggle 100%
     - 2.030 ns
     - 2.074 ns
     -
     -
   * - 833 ps
     - toggle and valid 50%, seeds 1 to 4
     - 1.982 to 2.030 ns
     -
     -
     -

Without late resolution the window is 6.206 ns less six core periods, as the errata said. A late toggle
delays the sample that replaces the stale one by a cycle, so the window grows by one core period. At
50% some releases inside the window escape (17 to 24 of the survey's cases), so only the last fault
means much there. The valid-level and time-of-day reset synchronizers do not move the window.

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

A late core reset synchronizer moves the design's ``e1`` and ``r1`` one edge later than the pin, and
the testbench, which places them from the pin, then misses the first change it expects to be taken::

  308.688 ns, edge 327, case core_reset_8_cycles_round_0: missing beat for the change
  53ae34bcdbb00308f489ca69 sampled at edge 318

Edge 318 is ``r1 + 2`` of that reset by the pin. This is a limit of the testbench rather than a
fault of the design, and ``reset_core`` stays in the target as a listed miss on all six revisions. It
also means the window could not be surveyed with that synchronizer late.

Not run
-------

- The model in Verilator, beyond one check. A Verilator 5.046 build of ``final_m1``'s testbench with
  the model (5 minutes to compile) gave the same 130 survey cases with the toggle late on every move.
  It prints no late counts when the testbench fails, since ``$error`` ends it before the ``final``
  blocks, and an ``$error`` in a ``final`` block leaves its exit status at 0. The target therefore runs
  in the simulator of ``tools/`` and reads the ``LATE SYNC FAIL`` line rather than the exit status.
- Netlists. The model binds into RTL modules, which the flat netlists no longer have.
- The time-of-day reset synchronizer at 50%, and the core reset synchronizer in any run but
  ``reset_core``, since both make the reset runs stop at their first fault.
- ``reset_tod`` and the first part of ``reset_both`` with a longer ``rst_tod_n``. Their holds lie outside
  the reset-phase sweeps, so the five-period hold is shown by ``reset_phase`` and ``reset_workaround``
  alone.
- The other runs of the base, final and ``final_m1`` testbenches, and the slice testbench.
