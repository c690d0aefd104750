Katydid-PCU design review
=========================

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Rows R1 to R8 are the faults that review could show, and rows R9 to R13 come from a second
review. Rows R14 to R24 come from a review of the final revision's plan that read only the
requirements and the specification. Rows R25 to R43 come from a review, on the same terms, of the
plan for spare cells and the first metal fix. Rows R44 to R57 come from a review, on the same terms,
of the plan for the fast speed grade. Row R58 is a phase that every review missed, found when the
locked testbench ran at 833 ps. Rows R59 to R61 come from reading the power and hold figures of
release 1.3. Rows R62 to R67 come from reading release 1.4 as a verification team and an integrator
would, and rows R68 to R70 from reading release 1.5 the same way. Each fix is part of "Katydid-PCU specification". Names in the last column are runs of the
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
   * - R25
     - A fix on the compare or the merge path was promised 94 ps, but no path keeps 94 ps of slack. A path with 31 ps can take a spare only within about 3 um.
     - high
     - The reach is stated as a rule for where spares stand, not a reserve. A fix that fits no spare needs cells and new base layers. Each metal fix records its path's slack before and after.
     - final_m1 run record, final_m1 slice sign-off (slack)
   * - R26
     - With the slice ports split at half the period, the top's side of the S2 answer path has no room for a spare at the merge.
     - high
     - None to the split. The routed top meets every port budget at sign-off, and the merge's slack is what a fix there may spend.
     - final and final_m1 top sign-off (slack, port budgets)
   * - R27
     - The decision registers along the notch lie in the channels, beyond the reach of every cluster, and the reach rule exempts them.
     - high
     - Cells within 10 um of a slice are counted apart and the floorplan check reports how many lie beyond reach. A fix there must route farther or use cells. Open.
     - make check-floorplan-final-top (spares line)
   * - R28
     - final_m1 is made on the final revision as make rebuilds it. A rebuild that drifted from the database that went to masks would still pass its comparison.
     - high
     - A digest of the final's cells and places at both levels is committed with its sign-off, and make checks the rebuild against it before the fix runs.
     - make check-final-digest, make final-digest-changed
   * - R29
     - No spare kind makes B and not S in one gate, and a patch cut at every changed point can repeat gates for each bit that the action feeds.
     - medium
     - The patch is cut at the nearest nets of the routed netlist and mapped by synthesis onto the spare kinds, and the record gives its gates and distances.
     - final_m1 run record, final_m1 slice sign-off (equiv)
   * - R30
     - Clocking a spare flop from the nearest leaf can put it behind the wrong clock gate, move a port register's skew, and leave it without reset.
     - medium
     - The leaf must feed flops of the same clock and clock gate and no port register, only a branch is added, the new logic carries the register's reset term, and hold and skew are reported at both corners.
     - not exercised by final_m1, which uses no flop
   * - R31
     - Spare flops with a constant clock, unmatched registers, flops outside the chains and tie nets with 33 loads could trip the timing, equivalence, scan and structure checks.
     - medium
     - Every spare input, clock included, is tied low, so sign-off sees a constant clock. The scan check leaves spares out and counts them in their own line.
     - final slice and top sign-off (constrained, equiv, structure, electrical), make check-floorplan-final
   * - R32
     - The final top's frozen table keeps logic and placement, yet the plan allows repair cells there.
     - medium
     - A repair cell fails the comparison and must be listed with a reason. The final top's ECO found nothing to repair.
     - final top sign-off (frozen), the final top's ECO log
   * - R33
     - The final_m1 layers were to be chosen after the fix, the top's comparison could see the slices' new wires four times, and the base layers were listed in part.
     - medium
     - The slice table names M5 to M9 with their vias before the fix (M1 carries the pads of the V1 vias on cell pins). The top's table reads the top's DEF, where each slice is one macro. Base layers are every layer below M1.
     - final_m1 slice and top sign-off (frozen)
   * - R34
     - A cluster 11 um off its node and 3.9 um wide leaves points 37 um from a spare, over the reach, and the sum left out the late derate.
     - medium
     - Reach 29 um with the derate, grid pitch 20 um, at most 10 um off the node, and the check measures to the cluster's farthest spare.
     - make check-floorplan-final (spares)
   * - R35
     - The utilization band was stated three ways and its measure was not given.
     - medium
     - The band is stated once, as sign-off's routed figure over the core less the SRAMs.
     - final slice sign-off (goal slice_utilization_pct)
   * - R36
     - The drop percentages had no stated reference, and the final's lanes might push the slice past its share.
     - medium
     - Percentages are of 0.7 V, the sign-off supply. The final's drop is measured on its own workload at both levels.
     - final and final_m1 sign-off (ir)
   * - R37
     - The top's 25 clusters relied on a grid origin that was not stated.
     - low
     - The origin is stated, the count is the number of nodes that admit a cluster, and the script stops on any other count.
     - the final layout's log (spares), make check-floorplan-final-top
   * - R38
     - The spare check would fail on final_m1, whose used spares are connected.
     - low
     - The check runs on the final revision only, before any spare is used.
     - make check-floorplan-final
   * - R39
     - New wires on M2 to M4 could not keep fill shapes there.
     - low
     - The slice's fill cells have no metal above M1, and no metal fill is drawn.
     - final_m1 slice sign-off (frozen base_layers)
   * - R40
     - A cut net matched by random simulation can differ in rare states.
     - low
     - The patched netlist is proved against the new netlist by sign-off's equivalence check.
     - final_m1 slice sign-off (equiv)
   * - R41
     - A final part and a final_m1 part cannot be told apart, yet they act differently on overlapping thresholds.
     - low
     - Software must not configure overlapping thresholds on a final part.
     - Katydid-PCU interface, section Decision computation
   * - R42
     - The order in which the two patches apply was ambiguous.
     - low
     - Make copies the frozen sources and applies the final patch, then the final_m1 patch.
     - make final-m1-src
   * - R43
     - Cell counts, areas and measured figures disagreed across the plan.
     - low
     - Figures are restated from the synthesized netlists and the cluster widths, and measured figures are marked as such.
     - specification, Production revision and metal fixes
   * - R44
     - The plan said the grant passes at 833 ps, yet its table listed the grant and address steering at -57.4 ps over 20 endpoints, so no item owned that path.
     - high
     - The class was misnamed: those paths run from the sweep's pending bits to the parameter SRAM's address. The rules now split the lookup's grant to the decision SRAMs (+33.8 ps on final_m1) from the parameter SRAM's inputs (-57.4 ps), and the plan gives each its line.
     - make path-classes-final-m1, make path-classes-fast
   * - R45
     - The 943 ps budget tables, redone at 833 ps, give 273, 428 and 128 ps of margin to the answer read, grant and product stage, against 39, 34 and -82 ps measured.
     - medium
     - The tables take 30 ps a gate. The fast grade is planned on the measured paths by class, before and after, and says so.
     - make path-classes-final-m1, runs/fast.rst
   * - R46
     - The multiply class needs about 87 ps, which SLVT alone buys only by swapping most of every lane (about 22% of the slice), leaving 3 points of the ceiling for five other failing classes.
     - high
     - Synthesis for 833 ps restructures those paths first, and the swap closes the rest. A register between the products and the adder tree is named as the fallback should the ceiling be reached.
     - fast slice sign-off (slack), the SLVT counts in runs/fast.rst
   * - R47
     - A swapped launch flop speeds up its short paths too, which could take the worst hold slack from +6.4 to about -20 ps, and a hold buffer at an SRAM input costs setup on the grant.
     - medium
     - Swaps come before hold repair at every stage, and sign-off times setup and hold at both corners in both modes after the last repair.
     - fast sign-off at both levels (slack), make own-checks-fast (flat timing)
   * - R48
     - The target table read setup at SS and hold at FF, so hold at SS seemed unchecked.
     - medium
     - The row now reads setup and hold at SS and FF in both modes, as sign-off times them.
     - fast sign-off (slack, corners)
   * - R49
     - The answer read's +39 ps at 833 ps is smaller than the error of a typical-only SRAM view with a 10% derate, which could be 50 to 75 ps at SS.
     - medium
     - Every path that an SRAM starts or ends is marked an estimate, and the run record lists their slack.
     - runs/fast.rst (SRAM paths)
   * - R50
     - Scaling all slice power by 943/833 takes the slice's 0.47% drop to 0.53%, over its 0.5% share, while sign-off keeps the SRAM power stated at 1.06 GHz.
     - high
     - The bench runs at 833 ps, so the cells' power is the fast layout's own. The drop is measured again with the SRAM power scaled to 1.2 GHz on a scratch configuration, and any excess is listed.
     - fast sign-off (power, ir), make ir-scaled-fast
   * - R51
     - The 29 um reach came from a tenth of 943 ps. A tenth of 833 ps gives 25 um, and the notch registers' reach was not shown.
     - medium
     - The detour allowance stays 94 ps (11% of 833 ps), so the reach stays 29 um. At 25 um the slice's pin-edge buffers would lie 28.7 um away. The fast floorplan check judges every top cell, channel and notch registers included.
     - make check-floorplan-fast
   * - R52
     - The synchronizers resolve in 110 ps less at 833 ps, and no mean time between failures is stated.
     - medium
     - The kit gives no resolution time constant, so the figure stays open. The plan gives the estimate for 20 ps and 15 ps.
     - open, specification (Fast speed grade)
   * - R53
     - The reason given against useful skew (one tree) does not rule skew out.
     - low
     - The reasons are now that the failing stages follow one another, and that port registers must stay within 30 ps of the mean arrival.
     - specification (Fast speed grade)
   * - R54
     - The fast targets had no utilization band, no port-register skew limit, and the top's worst class was unnamed.
     - low
     - The table gives the 53 to 62% routed band and the 30 ps limit, and the class table names the top's SRAM inputs (+25.2 ps).
     - fast slice sign-off (goals, clocks)
   * - R55
     - The ceiling's reason (removed cells lifting the share) is not how the share could grow, and the count was undefined.
     - low
     - Repair and sizing choose LVT alone, so only the swap adds SLVT. The share counts every standard cell but taps, fill and decap.
     - make own-checks-fast (slvt, rvt), make slvt-share-over
   * - R56
     - Single SLVT cells between LVT neighbours form small implant islands, and no DRC had run on a swapped layout.
     - medium
     - Sign-off's DRC runs on both fast levels.
     - fast sign-off (drc)
   * - R57
     - The 1.2 GHz grade and its bus budgets are not in the requirements.
     - low
     - The specification says that chip integration asked for the grade and keeps the requirements' 380 ps and 330 ps.
     - specification (Fast speed grade)
   * - R58
     - The core-reset rounds release ``rst_core_n`` at fixed fractions of a ``clk_core`` cycle and never
       across a time-of-day transfer, so a release just after a ``clk_tod`` edge that flipped the toggle
       is never tested. There the core loads a stamp sampled before the release.
     - high
     - ``final_m2`` (``eco/m2.patch``) holds the load for three cycles after a core reset. The base,
       final and ``final_m1`` revisions keep the fault, with a reset sequence for their boards.
     - reset_phase (fails on the base, final and ``final_m1`` RTL, ``make tod-reset-final-m1-fails``),
       reset_both (the reset sequence)
   * - R59
     - The tree step asks for 25 ps of skew, below the 40 ps that the builder keeps back, so the
       builder spends buffers on skew at will. The final slice's tree came out with 276 buffers
       against the base's 184 and drew 0.54 mW more.
     - medium
     - ``final_lp`` builds its trees with a 40 ps limit, and sign-off judges its slice's clock and
       logic power as goals.
     - goals of ``signoff/pcu_slice_final_lp.toml`` and ``signoff/katydid_pcu_final_lp.toml``, ``make
       clock-trees``, run record "Power respin (final_lp)"
   * - R60
     - Scan chains stitched on the untimed placement, hold padding of ends that already meet hold, and
       SRAM clocks at the registers' latency make 1,810 hold delay cells in a slice.
     - low
     - ``final_lp`` stitches its chains again down the tree, repairs hold just under 0 with a floor
       at the routed ECO, and feeds each SRAM clock from higher up the tree.
     - ``make hold-cells`` (fails above 905 and 527 delay cells for ``final_lp``)
   * - R61
     - The documents said that the static drop rested on the specification's 98 mW of SRAM power.
       Sign-off adds that figure to each macro view's own power, about 164 mW in all.
     - low
     - The Power section and the integration notes say how sign-off counts SRAM power, and the run
       records give logic power by its parts.
     - ``make power-parts`` (refuses a report without its clock figure, ``make power-parts-missing``)
   * - R62
     - No case commits parameters to a row that has no book while other rows of its group change, and
       no case keeps a row bumped through its refresh, so a book-valid flag of ``final_lp`` that
       loads on any clock of its group, and a refresh that never marks, both pass the testbench.
     - medium
     - The ``params`` run adds both cases, in all four slices: parameters before books in every row,
       half the rows in each of two rounds, and lookups every eight cycles that must answer cold.
     - params (``params_before_book_by_group_round_*``, ``bumps_in_flight_keep_cold``), sign-off mutants
       of ``pcu_slice_final_lp`` and ``katydid_pcu_final_lp``
   * - R63
     - The top never forwards the stale bit of a slice's answer, so only the slice's own testbench
       checks it. Sign-off counts that testbench as an extra bench, which does not count at a release,
       and refuses a top-level bench that binds a checker into the slices.
     - low
     - A project decision, not a limit of sign-off: the slices are tested where they stand by the
       top's testbench, so that their power and mutants follow the top's workload, and the RTL, which
       the four locked patches apply to, carries no assertions. The slice's own testbench keeps
       checking the answer port in every run outside a release and in CI, the mutant on the lookup
       flag stays listed as a release survivor, which the release bars allow, and the row
       ``project:release-bench-inside`` in ``signoff/pending`` gives this reason.
     - pcu_slice_tb (extra bench of every slice configuration)
   * - R64
     - The round-robin pointer of the refresh sweep loses its reset without any run failing. After a
       reset the first pick has a single eligible row, so no port can show the pointer's value, but
       the testbench cannot check that premise from the ports.
     - low
     - A formal proof on the whole slice shows the premise at every first pick after a reset, for the
       base and ``final_lp`` RTL.
     - ``make first-pick-proof`` (``make first-pick-proof-negative`` finds the counterexamples)
   * - R65
     - The errata's window and reset sequence came from zero-delay simulation, where no synchronizer
       ever resolves late. A late toggle synchronizer widens the window by one core period, and a late
       time-of-day reset synchronizer lets the three-period sequence load a stale stamp on the base,
       final and ``final_m1`` revisions.
     - high
     - A bench-side model makes each synchronizer's first stage late at random. The errata gives the
       window with and without it and asks boards for four periods of ``rst_core_n`` and five of
       ``rst_tod_n``.
     - ``make late-sync`` (``reset_workaround`` at the errata's sequence passes with every
       synchronizer late; one period shorter, ``+shorter_tod_periods=1``, is a margin check that
       fails), ``make late-sync-negative``
   * - R66
     - The minimum ``rst_tod_n`` of four ``clk_tod`` periods counts the core's level synchronizer
       inside the held-word period. With the first stage late, beats just after a release of four
       periods carry a count sampled during the reset, on every revision.
     - high
     - The specification derives five periods, and the interface and integration notes give five.
     - ``reset_tod``, ``reset_both``, ``reset_phase`` at five periods; ``make late-sync`` (they pass with
       the time-of-day reset synchronizer late on every change; four periods, ``+shorter_tod_periods=1``,
       fail as a margin check)
   * - R67
     - The testbench places ``e1`` and ``r1`` from the pin, so it cannot follow a core reset
       synchronizer that resolves late, and its ``reset_core`` run then misses the change at ``r1 + 2``.
     - low
     - Superseded by R68: the testbench leaves the cycles open that the interface leaves open, and the
       window is surveyed with that synchronizer late too.
     - ``make late-sync`` (``reset_core`` with the core reset synchronizer late passes on all seven)
   * - R68
     - The interface promised that the change at ``r1 + 2`` is always taken and that no beat comes at
       ``e1 + 3``. A pin edge within the first synchronizer stage's window is taken one edge later at
       random, so a feed decoder that sends its first change at ``r1 + 2`` loses it on some boards.
     - high
     - The interface states each edge of both reset pins as taken, ignored or either way, each whole,
       and the integration notes say how a board times the pin to know the edge, or what its decoder
       does when it cannot. The specification derives the one-edge term and checks the errata's
       sequence and the ``rst_tod_n`` minimum against it. The testbench runs two reference models
       across an open change and keeps the one whose beats the design gives.
     - ``reset_core`` (rounds 4 and 5 move the pin inside the window), ``make late-sync`` (every
       synchronizer late on every run of the seven revisions, ``+reset_pins_async``),
       ``make late-sync-negative`` (the late reset edge fails when the bench takes it as exact)
   * - R69
     - The counted testbench held ``rst_tod_n`` for four ``clk_tod`` periods and ran the three-period
       errata sequence after the minimum became five periods and the sequence four, so sign-off never
       ran the figures that boards are given.
     - medium
     - Every counted run that holds a reset at its minimum holds the specification's figure, and
       ``reset_both`` and ``reset_workaround`` run the errata's sequence. The shorter holds remain as a
       margin check under ``+shorter_tod_periods=1``, outside the counted runs.
     - ``reset_tod``, ``reset_both``, ``reset_phase``, ``reset_workaround``, the ``start_up`` of every run
   * - R70
     - The pending row on the release bench started with ``tool:``, but sign-off offers a hardened
       block's own bench as its counted bench and allows assertions in the RTL; testing the slices
       where they stand is the project's choice.
     - low
     - The row, R63 and the README state it as a project decision with its reason.
     - ``signoff/pending``
