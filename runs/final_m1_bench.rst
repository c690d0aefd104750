final_m1 testbench: overlapping thresholds
===========================================

The change request of ``final_m1`` gives no action for a score that meets both the buy and the sell
threshold. ``eco/m1.patch`` carries the RTL condition in the enumerator and, written separately from
it and from the interface, the bench's side: the reference model's new rule and directed cases at the
ports of both benches. Make applies it after ``eco/rtl.patch`` to ``build/final_m1/src``
(``make final-m1-src``), and ``make bench-slice-final-m1 bench-top-final-m1`` runs the two new sign-off
configurations, which CI now runs as well, mutants included. To stay near CI's 20-minute aim, CI runs
the final revision's benches without mutants, since ``final_m1`` differs from it by one condition.

Cases added
-----------

We aim scores at the thresholds through the dot product. On a book of spread 127, with only ``w[0]``,
``w[5]``, ``w[13] = 32`` and ``w[14] = 8`` set, candidate ``c`` gets ``x = 32 * centre + 4 + 32 * ss * k
+ 8 * sd * k`` and the squash's first segment gives ``floor(x / 32)``, so the 16 candidates score
``centre - 5`` to ``centre + 5``, each on a step that the bench lists. The bench checks this aim against
the model before it relies on it. A second parameter word sets only ``w[15] = 127``, which gives every
bid candidate 127 and every ask candidate -128.

.. list-table::
   :header-rows: 1

   * - Case
     - Top (``+test=beats``)
     - Slice (``pcu_slice_tb``)
   * - Eight threshold rows around a centre: ordinary, overlapping, equal, touching, overlapping by
       one, overlapping above and below every score, and the whole range
     - centres 20 (slice 0) and -30 (slice 2)
     - rows 40 and 41, the same centres
   * - Scores 127 and -128 against thresholds of 127 and -128 in all four pairs
     - instrument 36
     - row 42
   * - Thresholds moved into and out of overlap, four rounds, quarters sent among lookups and reads
       of other instruments and of the moving one
     - instrument 37, with 16 busy instruments on all slices
     - row 43, among the 12 configured rows
   * - Checks
     - every beat against the model, all 16 decisions read back and held to their outcome, and 64
       lookups with the action named in the case (``hit_order`` with its action, or ``hit_declined``)
     - each directed read or lookup must hit, equal the model's word and give its outcome's action,
       and the 64 lookups also the action named in the case

Each bench counts the four outcomes (meets both, buy only, sell only, neither) of the decisions it
checks and fails if one is missing. The top saw 104, 118, 146 and 16 in its read-backs, the slice 128,
138, 164 and 18. The top's cases go into the ``beats`` run because the design descriptions come from
the base's, whose run list stays as released.

The final RTL against the new bench
-----------------------------------

We ran the ``final_m1`` bench on the final revision's RTL: a copy of ``build/final/src/rtl`` beside
``build/final_m1/src/tb``, with a sign-off configuration of its own in the work folder
(``--only lock,design,bench``). Three of the top's eleven runs fail, and the slice bench fails with
both seeds.

.. code-block:: text

   test=beats, CASE overlap_thresholds_overlapping:
   BENCH FAIL beat 001c5403e4390035a294dcbe0000c8e3 does not match the change 00000000000000000000191d
     sampled at edge 4651; allowed:
     readback 001c5403e4390034000000000000c8c3
   test=params, CASE descending_commits_refresh_every_row:
   BENCH FAIL beat 0008215c794c6209a292f7e60058e1e3 does not match the change 0000000000000000000b1c3d
     sampled at edge 4517; allowed:
     readback 0008215c794c6208000000000058e1c3
   test=random,seed=2:
   BENCH FAIL beat 8f13a41d379afdd705589348e9964a21 does not match the change bb556b01088b0355b9a6d941
     sampled at edge 222; allowed: stale, cold, hit_declined
   pcu_slice_tb +seed=1:
   BENCH FAIL hit on row 1, candidate 7 carries 01b3fc35ba83ea6d, the reference decision is 01b3fc35ba83ea6c
   pcu_slice_tb +seed=2:
   BENCH FAIL row 40, candidate 0: the directed read carries 001c566218037789, the reference decision is 001c566218037788

Each is a decision whose action is buy (bits 1:0 of the word are 1) where the new rule gives none.
The directed case fails at its first overlapping row, and the random runs fail wherever random
thresholds overlap.

With the ``final_m1`` RTL
-------------------------

``signoff run signoff/pcu_slice_final_m1.toml`` and ``signoff/katydid_pcu_final_m1.toml``, each with
``--only lock,design,bench,coverage,mutants -j 4`` on four cores, end in SIGNOFF PARTIAL with the five
checks passed. The final revision's configurations ran beside them in the same way for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, final
     - Slice, final_m1
     - Top, final
     - Top, final_m1
   * - bench
     - pass
     - pass
     - pass, 11 runs
     - pass, 11 runs
   * - lines covered
     - 342 of 346 (98.8%)
     - 344 of 348 (98.9%)
     - 566 of 570 (99.3%)
     - 568 of 572 (99.3%)
   * - branches covered
     - 168 of 170
     - 169 of 171
     - 251 of 253
     - 252 of 254
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - simulation time of all runs
     - 4.1 s
     - 4.9 s
     - 4.2 s
     - 4.2 s
   * - wall time of the sign-off run
     - 235 s
     - 301 s
     - 328 s
     - 382 s

The lines and branches left are the enumerator's beat counter for more than one beat per candidate,
which ``MAC_LANES = TERMS`` switches off in practice. The new branch of the action select is covered
at both levels.

The top's one survivor is the same in both revisions: the lost reset of ``last_pick`` in slice 2's
refresh sweep. We take it as equivalent. ``last_pick`` is read only to choose among several eligible
rows while the sweep is idle, and after a reset the first row to become eligible is picked in that
same cycle, alone, because the slice takes one change a cycle. That pick overwrites ``last_pick``
before any choice can depend on it. The tool's proof gives up because it starts from zeros and needs
this argument over several cycles.

The random draw put one top mutant into the new condition (``score[5]`` stuck at 1 in ``score <=
sell_threshold_q``), which ``test=random,seed=2`` caught. To try the directed cases on the new
condition itself, we also ran five hand-made variants of it on the slice bench: ``>`` for ``>=``,
``<`` for ``<=``, ``||`` for ``&&``, the condition never true, and an unsigned sell compare. Both seeds
fail on each, and the two off-by-one variants also fail the top's ``beats`` run in
``overlap_thresholds_overlapping``.

Run time in CI
--------------

On four cores the two new steps took 301 s and 382 s (369 s and 435 s in a first run of the same
bench), about 28% and 16% more than the final revision's steps beside them (235 s and 328 s). Most of
it is the three simulator builds and the mutant runs, not the bench itself, whose runs take under 5 s
together. On four cores the two steps add 11.4 minutes to ``make ci``, which would take it from 12 to
about 23 minutes. The 12 minutes were measured with all the machine's cores, so the addition there
should be smaller, but it was not measured.

Not run
-------

Gate-level simulation, equivalence and every layout check of ``final_m1`` were not part of this run.
The base and final benches are unchanged, so the 1.0 rule at an overlap is checked there only where
random thresholds happen to overlap.
