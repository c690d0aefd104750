First pick of the refresh sweep after a reset
=============================================

The refresh sweep of a slice (``u_sweep``) picks a row when it is idle and some row is eligible
(``pick = !active && eligible != 0``), where a row is eligible while its pending, book-valid and
parameter-valid flags are all set. Among several eligible rows it prefers one whose book word is on
hand and otherwise takes the next one after ``last_pick`` in round-robin order. A reset clears every
row's flags and leaves the sweep idle, and ``last_pick`` is reset to 63.

Sign-off's mutant run at the ``final_m2``, ``fast`` and ``final_lp`` tops keeps one survivor in this
logic, the lost reset of ``last_pick``:

.. code-block:: text

   note: survivor 29 (all): pcu_refresh_sweep.sv:137: u_slice2.reset_n_q stuck at 1 ..., in the logic
         of u_slice2.u_sweep.last_pick

We take it as equivalent, because after a reset a row can only become eligible through a bump of
``change_row`` (a book change or a parameter commit), which touches one row a cycle. The idle sweep
picks in the first cycle that any row is eligible, so that first pick sees exactly one eligible row.
Both the preferred and the round-robin choice then return that row whatever ``last_pick`` holds, and
the pick loads ``last_pick``. The testbench cannot check this premise, since sign-off fails a bench
that reaches inside the design, so we prove it formally as one of our own checks.

Property
--------

A monitor (``tests/formal/first_pick_check.sv``) is bound into ``pcu_slice``. Its flag
(``first_pick_due``) is set in every cycle with ``reset`` high and cleared by the first pick with
``reset`` low. It starts clear,
because before the first reset the flags can hold anything. The assertions are:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Checked while
     - Condition
   * - ``first_pick_count``
     - flag set, ``reset`` low, ``pick`` high
     - ``$countones(eligible) == 1``
   * - ``first_pick_row``
     - flag set, ``reset`` low, ``pick`` high
     - ``eligible[pick_row]``
   * - ``idle_at_most_one`` (helper)
     - flag set, ``reset`` low
     - ``!active`` and ``$countones(eligible) <= 1``
   * - ``idle_row``
     - flag set, ``reset`` low
     - ``pick_row == 0`` unless a row is eligible

The helper makes the property inductive, because from any state that satisfies it a single bump
can make at most one row eligible, and that row is picked in the same cycle. ``last_pick`` is read
only through ``pick_row``. ``first_pick_row`` with the count shows that the picked row is the only
eligible one, and ``idle_row`` that the sweep offers row 0 before then, so between a reset and the
first pick ``pick_row`` and everything it loads do not depend on ``last_pick``. That the pick then
loads ``last_pick`` is read directly from the RTL.

Harness
-------

We prove on ``pcu_slice`` as a whole, so the wiring of ``reset`` (from the port register
``reset_n_q``), ``u_state`` and ``u_sweep`` is the slice's own. Every slice input is free, the clock
and ``scan_en`` included, and every flip-flop starts from an arbitrary value. The modules that do not
take part are replaced by black boxes (``tests/formal/slice_boxes.sv``), whose outputs the prover
drives freely in every cycle. That covers anything the real modules can do.

.. list-table::
   :header-rows: 1

   * - Boxed module
     - Outputs that reach the proved logic
   * - ``pcu_param_staging``
     - ``commit``, so a commit can come in any cycle, also with a book change
   * - ``pcu_forward_buffer``
     - ``entry_valid``, ``entry_row``
   * - ``pcu_decision_port``
     - ``queue_pop``, ``param_grant``
   * - ``pcu_enumerator``, ``pcu_write_queue``
     - none
   * - ``pcu_sram_256x64``, ``pcu_sram_64x256``
     - none

The version counters and their clock gates drop out of the model, since nothing kept reads them. The
clock gates that remain (the sweep's pick gate, and in ``final_lp`` the eight flag gates of
``eco/lp.patch``) use the behavioural model of ``ICGx1_ASAP7_75t_L`` from the testbench's cell
models, with the prover's ``multiclock on``. That model is a latch that follows ``ENA | SE`` while
``CLK`` is low and an AND of ``CLK`` with the latch, which is the statetable and ``GCLK`` function of
the cell in the kit's Liberty. A gated register therefore takes exactly the rising edges of
``clk_core`` before which its enable was high. The prepared model of the base holds 206 flip-flop
cells and one latch, and that of ``final_lp`` 207 flip-flop cells and nine latches.

The engine is k-induction (``smtbmc yices``) with depth 20 in the solver's steps, where a clock
cycle takes at least two steps. ``abc pdr`` proves the same harness as a cross-check. An earlier
form of the harness without the helper took 294 s under ``abc pdr`` on the base, so the helper
stays.

Results
-------

The proofs run with ``make first-pick-proof``. It first compares the ``final``, ``final_m1``,
``final_m2`` and ``fast`` copies of ``pcu_slice.sv``, ``pcu_slice_state.sv``,
``pcu_refresh_sweep.sv`` and ``pcu_clock_gate.sv`` with rtl/'s. They are equal, and their packages
differ only in ``TERMS``, which reaches only the boxed enumerator, so the base proof stands for those
revisions too. ``final_lp`` is proved on the patched copy from ``make final-lp-src``. A proof passes
only if it ends PASS, so an undecided or timed-out proof (300 s limit) fails the target.

.. code-block:: text

   first_pick: final, final_m1, final_m2 and fast use rtl/'s state, sweep, clock gate and slice
   first_pick: base ended PASS after 15 s
   first_pick: final_lp ended PASS after 20 s
   first_pick: PASS, proved on base final_lp

.. list-table::
   :header-rows: 1

   * - RTL
     - Run (task of ``tests/formal/first_pick.sby``)
     - Engine
     - Result
     - Wall time
   * - base (also final, final_m1, final_m2, fast)
     - ``base``
     - k-induction
     - PASS
     - 15 s
   * - ``final_lp``
     - ``final_lp``
     - k-induction
     - PASS
     - 20 s
   * - base
     - ``base_pdr``
     - ``abc pdr``
     - PASS
     - 105 s
   * - ``final_lp``
     - ``final_lp_pdr``
     - ``abc pdr``
     - PASS
     - 126 s

The k-induction times are those of the make run above, on a machine with 15 cores. The two ``abc
pdr`` runs were started by hand (``sby -f -d build/checks/first_pick/TASK
tests/formal/first_pick.sby TASK`` from the repository root), side by side and beside an earlier run
of the target, and are not part of it.

Negative runs
-------------

``make first-pick-proof-negative`` runs the same harness on three bad inputs and passes only if each
ends FAIL with a trace that breaks ``first_pick_count``.

.. list-table::
   :header-rows: 1

   * - Run
     - Bad input
     - Counterexample
     - Wall time
   * - ``false_base``
     - base RTL, property weakened to no eligible row
     - after a reset, a book change and a commit of row 63 in one cycle, then its pick at step 5
     - 4 s
   * - ``false_lp``
     - ``final_lp`` RTL, same property
     - row 63 made eligible through its flag gate with ``scan_en`` low, picked at step 5
     - 5 s
   * - ``paired_rows``
     - base RTL with every row decode in the slice state ignoring ``change_row[0]``
     - a book change and a commit of row 62 make rows 62 and 63 eligible, picked at step 5
     - 6 s

.. code-block:: text

   first_pick: paired_rows ended FAIL after 6 s
   summary:   failed assertion pcu_slice.\u_first_pick_check.first_pick_count at first_pick_check.sv:41.7-41.67 step 5
   summary:   failed assertion pcu_slice.\u_first_pick_check.idle_at_most_one at first_pick_check.sv:33.7-33.71 step 5
   first_pick: PASS, counterexamples found for false_base false_lp paired_rows

The rows named are those of the recorded run, and the solver can choose others on another run. The
two weakened runs also show that a first pick is reachable in both RTLs, so the proofs are not
vacuous, and in ``final_lp`` the flags are reached through the gates' enables.

Not covered
-----------

- The proof shows the premise of the equivalence argument on the RTL, not that the mutant equals the
  design from every state. From a state that no reset leads to, with two rows eligible and different
  ``last_pick`` values, the two pick differently. No equivalence run of the mutant was made.
- The netlists are not proved here. The routed equivalence runs tie them to this RTL and were not
  repeated for this record.
- The RTL has no scan chains, which are stitched after placement. ``scan_en`` is free but only opens
  the clock gates here, so a scan shift between a reset and the first pick is outside the proof.
- The clock gates are proved as functions. Whether the enable meets the latch's timing is left to
  sign-off's timing checks.
