Katydid-PCU design review
=========================

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Rows R1 to R8 are the faults that review could show, and rows R9 to R13 come from a second
review. Each fix is part of "Katydid-PCU specification". Names in the last column are runs of the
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
       refresh leaves cold set.
     - refresh, protocol model (make model)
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
