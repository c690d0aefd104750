Katydid-PCU design review
=========================

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Rows R1 to R8 are the faults that review could show, and rows R9 to R13 come from a second
review. Rows R14 to R24 come from a review of the final revision's plan that read only the
requirements and the specification. Each fix is part of "Katydid-PCU specification". Names in the last column are runs of the
top-level testbench unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Instrument 37 is refreshed at version 7. A parameter commit bumps it to 8, but only a ``BOOK``
       set pending, so no refresh is queued and the next move of 37 returns stale.
     - high
     - A commit sets pending. A book-valid bit per instrument, set by ``BOOK`` and cleared by reset,
       gates the sweep, so a commit before any ``BOOK`` does not refresh from an unwritten book word.
     - params, protocol model (make model)
   * - R2
     - An ``ORDER`` with a 64-bit template and a 64-bit time of day needs 130 bits before any decision
       field, and a 256-bit parameter word cannot pass the 68-bit answer port in one beat.
     - high
     - ``ORDER`` is fixed at 128 bits with 32 forwarded template bits and the low 32 bits of the time
       of day (wrapping every 26.7 s). A ``READ`` names one 64-bit quarter.
     - beats, config
   * - R3
     - The port groups of S0 and S1 both faced the channel between them and brought about 480 to 610
       wires into a channel with about 480 usable vertical tracks.
     - high
     - The dispatch and snapshot buses are shared nets with a valid per slice, the snapshot payload is
       80 bits, and S1 faces the strip along the notch's west edge. Each cut carries about 260 wires.
     - top-level global route, runs/
   * - R4
     - The sweep picks instrument 9 at the edge at which a ``BOOK`` bumps it. If the clear of pending
       wins, the refresh carries the old version and all 16 entries stay stale.
     - medium
     - The set of pending wins.
     - refresh, protocol model (make model)
   * - R5
     - A refresh captures version 101 and stalls behind a full-rate burst while 4,096 changes hit its
       instrument. The version wraps back to 101, the refresh drains, clears cold, and the next move
       hits decisions 4,096 changes old.
     - high
     - Refreshes of one instrument do not overlap, a bump marks the refresh in flight, and a marked
       refresh leaves cold set. A wrap on the edge of a refresh's last decision write sets cold, and
       the refresh does not clear it.
     - refresh (cases wrap_on_the_last_write and sweep_pick_order), protocol model (make model)
   * - R6
     - With one book port and snapshot reads only in idle cycles, a full-rate feed spread over the
       slices leaves no cycle for a snapshot read, so no refresh completes and all lookups return stale.
     - high
     - Each ``BOOK`` word is forwarded to its slice in the cycle it is written and kept in a small
       buffer that the sweep prefers. Book reads serve only commits and dropped words.
     - workload, starve
   * - R7
     - Quarters 0 and 1 of instrument 3 arrive, a core reset follows, then quarters 2 and 3. The commit
       writes a word mixing old and new quarters.
     - medium
     - Staging records the instrument and the quarters received, and is emptied by reset or by a
       quarter for another instrument. An incomplete commit is dropped and sets a sticky error that
       ``READ`` returns.
     - params, reset_core
   * - R8
     - After both resets the core sends beats for about 20 ns before the first time-of-day word
       crosses, and a time-of-day reset alone freezes the stamp for at least 37 ns. Neither is marked.
     - medium
     - The held word carries a valid bit that every beat carries as time valid, and the stamp is
       specified for each reset alone and both together.
     - reset_core, reset_tod, reset_both
   * - R9
     - A ``BOOK`` bumps an instrument while its new word is still in the slice's snapshot port
       register. The sweep picks it, takes the previous word from the buffer, and writes decisions
       from the old book under the new version, which then hit.
     - high
     - The sweep takes the word from the snapshot port register when it holds the instrument, and from
       the buffer only otherwise.
     - refresh, protocol model (make model)
   * - R10
     - After reset a ``BOOK`` reaches an instrument that was not configured. Its refresh runs on random
       parameter macro contents, and a random template with its enable set lets the decision out as an
       ``ORDER``.
     - high
     - Parameter-valid bits per instrument in the slice gate the sweep, and template-valid bits in the
       top give ``NO_DECISION`` disabled. Both are cleared by reset.
     - config, random, protocol model (make model)
   * - R11
     - A time-of-day reset clears the held valid bit, but the core sees it only if the reset also
       flips the toggle. Depending on the toggle's phase, the core keeps stamping with time valid 1.
     - medium
     - The held valid bit also crosses as a level through its own synchronizer, and time valid needs
       both the captured bit and the level.
     - reset_tod, reset_both
   * - R12
     - Full-rate ``BOOK`` traffic into slice 0 takes the book port in every cycle, so a refresh in
       slice 1 that needs a book read (after a commit) waits as long as the burst lasts. The plan said
       a heavy feed on one slice never starves the others.
     - medium
     - No design change. The claim is withdrawn, and the specification states that such traffic delays
       every refresh that needs a book read, in all slices.
     - starve
   * - R13
     - The plan promised one beat for each ``BOOK`` "with a move code", which left it open whether a
       ``BOOK`` with move valid 0 gives a beat, so a checker could not count beats.
     - low
     - Each ``BOOK`` gives exactly one beat. Move valid 0 gives ``NO_DECISION`` with reason no move,
       and the change still writes the book and bumps the version.
     - beats
   * - R14
     - The specification gave no budget for the enumerator, so nothing showed that 18 lanes with the
       operands fanned out to each still meet 0.943 ns, nor what may change if they do not.
     - high
     - A budget of the product stage for 18 lanes (233 ps of margin) and the order of fixes that keep
       outline and pins: ECO repair, then a register ahead of the adder tree as an RTL patch.
     - final revision's trial layout (runs/final_trial.rst), final slice sign-off
   * - R15
     - "About 55%" cannot pass or fail, and 4.4% more cells predict about 53%, not 55%.
     - medium
     - The specification gives the synthesized areas (1,693 and 1,771 um2) and a band. The floorplan
       check holds the placed final slice to 50 to 57%, and the final's sign-off to 53 to 62% routed.
     - make check-floorplan-final, final slice sign-off (goal slice_utilization_pct)
   * - R16
     - The specification alone did not show that bits ``[143:128]`` of the parameter word were free
       and already stored in the base.
     - medium
     - The interface document lists ``w[16]`` and ``w[17]`` at ``[135:128]`` and ``[143:136]`` in both
       revisions, stored and read back by the base. The specification now names the bits too.
     - config (every quarter written and read back), both revisions' benches
   * - R17
     - A base part and a final part read back the same parameter word, but the base ignores ``w[16]``
       and ``w[17]``, and software cannot tell the parts apart.
     - medium
     - Software must configure ``w[16] = w[17] = 0`` on a base part, and a final part with both
       weights 0 gives exactly the base's decisions. The integration notes state the rule. No
       revision register was added, because the top and the interface are frozen.
     - last_print case of the params run, on both revisions
   * - R18
     - Tests of 18 terms could miss a wrong sign of ``f[16]``, a field off by one in ``f[17]``
       (``Tr[12:6]`` for ``Tr[13:7]``) or a missing lane, because the squash hides small errors.
     - medium
     - The reference model takes the term count and computes the features from the interface
       document. Random parameter and book words fill all 18 weights and all 80 snapshot bits, and a
       directed case drives each aggressor code and each bit of ``Tr`` alone with a full weight.
     - random runs and the last_print case on the final revision, the final's mutants
   * - R19
     - ``f[16]`` and ``f[17]`` are the same for every candidate, which the plan did not say.
     - low
     - The specification states that both terms describe the instrument's last print and move all
       its scores alike against the thresholds.
     - last_print case (side 0 and side 1 candidates of one print)
   * - R20
     - The IR split is judged again on the final, with no measured base figures in the plan and no
       stated way out if the top's drop grows past 1.5%.
     - medium
     - The final's workload keeps every enumerator busy. Any margin comes from the top's M7 straps
       and M8 and M9 mesh, since the slice grid carries the slice's pins and cannot change.
     - final revision's sign-off at both levels (ir), check-targets (drop split)
   * - R21
     - The top's ECO was to change "only what timing needs" while its netlist "does not change", and
       the rebuilt slice tree moves the latency that the top was balanced against.
     - medium
     - The top's ECO may add buffers and resize cells where the final views make a path fail, and
       none otherwise. Sign-off judges port-register skew at both levels, and the top's ``[frozen]``
       table keeps its logic and placement.
     - final top sign-off (slack, clocks, frozen), flat timing of the final revision
   * - R22
     - At least 500 candidates per 1,000 cycles passes at half rate, and the 40-cycle refresh bound
       was not among the final's targets.
     - low
     - The targets name the base's 643 and latency 9 as the expected figures, and the refresh bound
       is a bench assertion in every run.
     - workload (figure bench_candidates_per_kcycle), refresh
   * - R23
     - "Pins, pin order and outline" left out the pin layers and shapes, the SRAM places, the grid and
       the slice's abstract.
     - low
     - ``[frozen]`` compares pin shapes, pin order, die and core. The slice floorplan stops unless the
       SRAMs and the supply wires equal the base's, and the final slice's LEF must equal the base's.
     - final slice sign-off (frozen), make check-final-abstract, the final floorplan's grid digest
   * - R24
     - The final slice's chains are stitched again and change length, while the top's bits must stay.
     - low
     - The stitching keeps bits ``4n`` to ``4n + 3`` per slice, and the scan shift check runs on the
       final netlists too.
     - make scan-shift-slice and scan-shift-top on the final revision's routed netlists
