Katydid-PCU specification
=========================

Katydid-PCU is the speculative response precomputer of our tick-to-trade ASIC. It quotes 256
instruments, and for each of them it keeps a ready order decision for each of the 16 best-price moves
the instrument can make next: bid or ask, up or down, one to four ticks. When the feed decoder reports a
move, the decision is read from memory and leaves for the risk gate nine cycles later, so no arithmetic
sits on the trading path. The arithmetic runs in the background, where the 16 decisions of an instrument
are recomputed after each change of its book.

The design is built in ASAP7 for 1.06 GHz. Field layouts, beat rules and the cycle timing seen at the
pins are given in "Katydid-PCU interface" and are not repeated here.

Operation
---------

An example shows the normal flow. Instrument 37 is row 37 of slice 0, it has been configured, and its
decisions are current. A ``BOOK`` change for 37 reports that the bid moved up two ticks, which is
candidate 1 (side 0, direction 0, ticks minus one 1). Then:

1. The top registers the change, writes its 80-bit snapshot into the book macro and forwards the same
   word to slice 0 on the snapshot bus.
2. Slice 0 reads candidate 1 from decision macro 0 at address {37, 1} and compares its tag with the
   instrument's version. The version is then bumped, which makes all 16 decisions of instrument 37
   stale and marks it pending.
3. The top takes the slice's answer, reads the instrument's order template, stamps the time of day and
   sends an ``ORDER`` or a ``NO_DECISION`` beat.
4. A few tens of cycles later the slice's refresh sweep has run the 16 candidates of instrument 37
   through the enumerator, from the forwarded book word and the parameter word, and has written the
   results tagged with the new version. The next move of 37 is a hit again.

Configuration and read-back use the same bus and pipeline. ``CFG_PARAM`` delivers an instrument's
256-bit parameter word in four quarters, ``CFG_TEMPLATE`` writes an order template, ``CFG_CONTROL``
sets the trading enable, and ``READ`` returns one 64-bit quarter of a macro word or a state register in
a ``READBACK`` beat. One change enters per cycle with no backpressure, and each change passes the
pipeline at the same fixed latency. Changes are therefore not dropped outside reset, and beats cannot
collide.

A lookup does not wait. It owns its slice's memory port in the cycle after the slice registers it, and a
stale or cold entry gives ``NO_DECISION`` at the same latency. Refresh traffic takes only the port cycles
that no lookup or read-back wants. Each refresh needs 16 free port cycles for its writes, and the
enumerator delivers one candidate per cycle (one per two cycles if the multiply lanes are halved, see
Enumerator and sizing).

Levels and partitions
---------------------

The design has two levels. The slice is hardened once and placed four times from one GDS. Instrument
``i`` is handled by slice ``i[7:6]`` as row ``i[5:0]``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module and instances
     - Contents
     - Cells at synthesis, base (final)
   * - top
     - ``katydid_pcu``
     - change input and decode, book snapshot, order templates, snapshot bus, time-of-day crossing,
       answer merge, decision formatter, trading enable, template-valid bits
     - 4,248 (4,248)
   * - slice
     - ``pcu_slice``, as ``u_slice0`` to ``u_slice3``
     - versions and per-instrument state, four decision macros, parameter macro and staging, refresh
       sweep, enumerator
     - 10,765 (11,242) each

The plan's estimate was about 109,000 cells in the base revision and 118,000 in the final one. At
synthesis the chip has about 47,300 cells in the base and 49,200 in the final revision, before scan,
clock trees and repair (see Sizes). Each slice port is
registered on both sides of the boundary.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 943 ps (1.06 GHz)
     - everything except the time-of-day input stage
   * - ``clk_tod``
     - 6.206 ns (161.13 MHz)
     - the time-of-day input stage only, asynchronous to ``clk_core``

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, both with 5% OCV. The ``clk_core``
uncertainty is 28 ps for setup and 10 ps for hold.

There are two modes, ``func`` and ``shift``. In ``shift`` both clock pins run at 10 ns (100 MHz) and
``scan_en`` is 1. All flops are scan flops. Any enable that holds a group of registers for more than one
cycle is an ICG, instantiated through ``pcu_clock_gate`` with its SE pin on ``scan_en``.

Resets
------

``rst_core_n`` and ``rst_tod_n`` are asynchronous active-low pins. ASAP7 scan flops have no
asynchronous reset, so each pin passes a two-flop ``pcu_reset_sync`` and the resets inside are
synchronous. The top's logic takes the core reset straight from its synchronizer. The slices take it
through one more register in the top and one at the slice port, so a slice enters and leaves reset two
cycles after the top.

A core reset alone stops all change traffic and all beats and returns the state registers (see Versions
and refresh) to their reset values. The time-of-day stage keeps running. Macro contents survive, but the
valid bits that guard them are cleared, so the instruments must be configured again before they trade.

A time-of-day reset alone leaves the core running. Lookups, configuration and refresh go on, and the beats
carry time valid 0 until a sample taken after the release has crossed.

No port takes a transfer while the logic behind it is in reset. The change input register ignores the
bus from the third edge that samples the pin low, and the time-of-day stage does not sample
``tod_count`` while its reset is applied. The slice leaves reset at the very edge at which the first
change after the reset can reach its dispatch port, and its answer and snapshot-request registers are
held at 0 throughout its reset. The cycle-level timing at the pins is given in
"Katydid-PCU interface", section Resets.

The minimum assertion of each reset is the sum of the stages that it has to pass and clear. We add the
stages rather than count on their overlap, which gives a bound that holds without case analysis.

.. list-table:: ``rst_core_n``, in ``clk_core`` cycles
   :header-rows: 1

   * - Term
     - Cycles
     - Reason
   * - Pin sampling
     - 1
     - the first edge that sees the pin low can go metastable and resolve high
   * - Reset synchronizer
     - 2
     - the two ``pcu_reset_sync`` stages
   * - Distribution
     - 2
     - the top's distribution register and the slice port register
   * - Slice to top return path
     - 3
     - the slice answer register, the ``ans_`` port register and the top merge register must carry only
       reset values before the top leaves reset, so that no answer launched before the slice's reset
       becomes a beat
   * - Total
     - 8
     -

The core reset adds nothing for the time-of-day crossing. That crossing has no acknowledgement, so the
core's synchronizers and its copy of the word are cleared at the first reset edge, and capture resumes
with the next toggle after the release.

.. list-table:: ``rst_tod_n``, in ``clk_tod`` cycles
   :header-rows: 1

   * - Term
     - Cycles
     - Reason
   * - Pin sampling
     - 1
     - as for the core reset
   * - Reset synchronizer
     - 2
     - the two ``pcu_reset_sync`` stages on ``clk_tod``
   * - Held-word register
     - 1
     - the valid bit of the held word clears one edge after the reset reaches it
   * - Core level synchronizer
     - 1
     - the core clears time valid three ``clk_core`` cycles after the held valid bit (2.83 ns at 943 ps),
       which must happen before the release, so that no beat after it carries a count sampled during
       the reset
   * - Total
     - 5
     -

Releases before 1.5 gave four cycles here, with the held-word term meant to cover the core's
level synchronizer too. That holds only while the pin is sampled at the first edge. When the first
synchronizer stage resolves late, the held valid bit clears at the fourth edge, and the core clears
time valid up to 2.83 ns after a release of four periods ("Katydid-PCU interface", section Errata).

One edge at the pins
~~~~~~~~~~~~~~~~~~~~

The term "Pin sampling" in both tables is the one-edge uncertainty of an asynchronous pin. A pin that
moves within the first stage's setup and hold window at an edge can leave that stage metastable; it
resolves to the old or the new level before the second stage samples it, so the synchronizer takes
the move at that edge or at the next. Every reset inside comes from the second stage, through fixed
numbers of registers, so all effects of one pin edge move by the same edge. From this follow the rules
at the pins in "Katydid-PCU interface", section Resets:

- Assertion of ``rst_core_n``. The change input register ignores the bus from ``e1 + 2`` and the output
  register sends no beat from ``e1 + 3`` when the pin is taken at ``e1``; taken at ``e1 + 1``, both
  start one edge later. So the change at ``e1 + 2`` and the beat at ``e1 + 3`` go either way, each whole,
  since one register takes or drops the change and one sends or holds the beat.
- Release of ``rst_core_n``. The first change taken is at ``r1 + 2`` or ``r1 + 3``. A change at ``r1 + 2``
  is taken by the input register or not at all, and every effect downstream of that register follows
  it.
- Length. A fall taken late and a rise taken on time leave the logic one cycle less in reset than the
  pin. The minimum of 8 cycles leaves 7 inside, the sum of the other terms of the table; 5 ``clk_tod``
  cycles of ``rst_tod_n`` leave 4, the sum of the other terms of its table.
- ``rst_tod_n``. The time-of-day side takes samples at ``t1`` and ``t1 + 1``, at ``t1 + 2`` when the pin
  is taken late, and none after; after the release the first sample is at ``s1 + 2`` or ``s1 + 3``. The
  held word, its valid bit and the toggle load on the same edge, so a sample is taken whole.

The errata's sequence ("Katydid-PCU interface", section Errata) is checked against the same term. With
both pins asserted together, the time-of-day side's last sample is at ``t1 + 2`` at the latest and it
clears its valid bit and toggle at ``t1 + 3``, no more than four ``clk_tod`` periods after the fall,
since ``t1`` comes within one period of it. Holding ``rst_core_n`` for four periods keeps the core in
reset until then; a core release taken one edge late only lengthens that. Holding ``rst_tod_n`` for
five periods, no shorter than ``rst_core_n``, leaves the core one ``clk_tod`` period to clear time valid
before the release, as the minimum's table counts. A three-period ``rst_core_n`` and a four-period
``rst_tod_n`` hold only while the time-of-day pin is taken at ``t1``. The top testbench's late-resolving
synchronizer runs show each of these rules (``make late-sync``; run record "Late-resolving
synchronizers in the top testbench").

Memories
--------

The design has 22 single-port macros from the ASAP7 kit, each behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Level
     - Macro
     - Count
     - Contents
     - Wrapper
     - Change-driven access at edge
   * - slice
     - ``fakeram_256x64``
     - 4 x 4
     - decisions, one macro per side and direction, address {row, ticks minus one}
     - ``pcu_sram_256x64``
     - 4
   * - slice
     - ``fakeram7_64x256``
     - 1 x 4
     - parameter words
     - ``pcu_sram_64x256``
     - 4
   * - top
     - ``fakeram_256x128``
     - 1
     - book snapshot, one word per instrument
     - ``pcu_sram_256x128``
     - 2
   * - top
     - ``fakeram_256x64``
     - 1
     - order templates
     - ``pcu_sram_256x64``
     - 7

Each macro is accessed by change-driven traffic (lookups, configuration writes and read-back) at one
fixed pipeline edge, so two changes cannot meet on a port. Background traffic (refresh reads and
writes, snapshot reads) takes only cycles in which that edge is idle.

The read data of a macro is undefined after a cycle in which the macro was idle or written, so no
logic may rely on read data being held. Read data must be registered at the edge that follows the
read. The kit ships only an empty black box for ``fakeram7_64x256``, and its model of
``fakeram_256x64`` ORs writes into the old contents. We therefore keep a behavioral model of each macro
in ``tb/macros``, with undefined read data as above, and use it in RTL simulation and in sign-off.

The kit gives each macro a single typical Liberty view (218 ps from clock to read data, 50 ps setup).
Timing takes those views with a 10% derate. Figures below that rest on these views or on the macro
abstracts are estimates.

.. list-table:: Macro areas, from the kit's abstracts
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.1
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5

A slice holds 4 x 702.2 + 1,556.1 = 4,365 um2 of macros and the top 1,404.5 + 702.2 = 2,107 um2.

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register and work
   * - 1
     - top
     - change input register, next to the west pins
   * - 2
     - top
     - decode, book write (the word is also forwarded to the slice) or book read-back, dispatch
       register
   * - 3
     - slice
     - ``dsp_`` port register, where the lookup is registered
   * - 4
     - slice
     - grant and address steering to the four decision macros, the instrument's version read and then
       bumped
   * - 5
     - slice
     - answer register: read data, four-macro select, tag against version, cold bit
   * - 6
     - slice
     - ``ans_`` port register
   * - 7
     - top
     - merge register (one slice answers), template read issued
   * - 8
     - top
     - format register: template, time-of-day stamp
   * - 9
     - top
     - ``dec_`` output register, next to the notch pins

A change sampled at edge ``n`` gives its beat at edge ``n + 9``, against the specification's limit of
11 cycles. The two spare cycles are kept for fixes found at layout and are not to be spent on features.

Versions and refresh
--------------------

The slice keeps per-instrument state in flops, and the top keeps the template-valid bits and the trading
enable. Their reset values are listed in "Katydid-PCU interface", section Versions and refresh.

.. list-table::
   :header-rows: 1

   * - Register
     - Level
     - Size
     - Use
   * - version
     - slice
     - 64 x 12 bits
     - a decision hits only if its tag equals the version
   * - cold
     - slice
     - 64 x 1
     - the decision macros may hold tags from before the last reset or wrap
   * - pending
     - slice
     - 64 x 1
     - a refresh is owed
   * - book valid
     - slice
     - 64 x 1
     - a ``BOOK`` was written since reset
   * - parameters valid
     - slice
     - 64 x 1
     - a parameter word was committed since reset
   * - in flight, marked
     - slice
     - per refresh
     - a refresh of the instrument is running, and the instrument was bumped since it started
   * - parameter staging
     - slice
     - instrument, three quarter flags, 192 data bits
     - quarters 0 to 2 waiting for quarter 3
   * - sticky error
     - slice
     - 1
     - a parameter commit was dropped
   * - template valid
     - top
     - 256 x 1
     - a template was written since reset
   * - trading enable
     - top
     - 1
     - set by ``CFG_CONTROL``

The version is bumped at edge 4 by each ``BOOK`` and each parameter commit. A ``BOOK`` compares the
looked-up tag with the version before its bump, then bumps it and sets pending and book valid. Its
book write happened at edge 2, so a bumped version cannot be seen before its book. A commit writes the
parameter macro, bumps the version and sets pending and parameters valid in one cycle. When a version
wraps to zero, cold is set.

The sweep may start a refresh for an instrument only when all of these hold:

- pending, book valid and parameters valid are 1
- no refresh of the instrument is in flight

Starting a refresh clears pending and captures the version in one cycle. If a bump meets that clear at
the same edge, the set wins. The sweep reads the parameter word in a free cycle no earlier than the
capture, runs the 16 candidates through the enumerator and queues each result tagged with the captured
version. A queued write goes to its decision macro in any cycle in which no lookup or read-back uses that
macro at edge 4, and lookups do not read the queue. Any bump of the instrument while its refresh is in flight marks the
refresh. After its 16th write an unmarked refresh clears cold, and a marked one leaves it set, so a
refresh that stalled across a wrap cannot revive an old tag.

The book word comes from the snapshot bus. When the top writes a ``BOOK`` word at edge 2 it also
forwards the word, which reaches the slice's snapshot port register at edge 4 and its buffer one edge
later. The buffer keeps the newest few forwarded words by instrument, and the sweep prefers pending
instruments whose word is there. For the others (after a commit, or when the buffer has dropped the
word) the slice sends a snapshot request, keeping at most one open. The top serves requests from the
book macro round-robin over the slices, in cycles in which no change uses the book. Forwarded words and
book reads load the bus one cycle after their macro access, so they cannot collide.

A second review of the plan led to these decisions:

- A word in the snapshot port register is newer than the buffer's copy, because it arrived at the bump
  edge and reaches the buffer one edge later. The sweep therefore takes an instrument's word from the
  port register first and from the buffer only otherwise. Taken from the buffer in that cycle, the
  previous word would have been tagged with the new version.
- Parameter-valid bits in the slice and template-valid bits in the top are cleared by reset. An
  instrument whose parameters were not configured since reset is not refreshed, and one without a
  template gives ``NO_DECISION`` disabled, so random macro contents cannot produce an ``ORDER``.
- The valid bit of the time-of-day word also crosses as a level (see Time of day).
- A refresh that needs a book read waits for a cycle in which no change uses the book. Full-rate
  ``BOOK`` traffic into any one slice therefore delays all such refreshes in all slices. Refreshes
  served from forwarded words are not held up by traffic to other slices, but lookups in a slice under a
  full-rate burst return stale until its refreshes catch up.
- Each ``BOOK`` gives exactly one beat. With move valid 0 the beat is ``NO_DECISION`` with reason no
  move, and the change still writes the book and bumps the version.

With a free port, a refresh must complete within 40 cycles of the change that made it pending (see
"Katydid-PCU interface", section Versions and refresh). At 8 multiply lanes the 16 candidates take 32
of those cycles, which leaves 8 for the bump, the pick, the parameter read, the enumerator stages and the
last write. At 16 lanes 24 cycles are left.

Refresh and book read order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface leaves the order of refreshes within a slice and of book reads between slices free.
The RTL fixes both as follows.

When its sweep is free, a slice picks an eligible instrument whose book word is on hand. The word in
the snapshot port register comes first, and then the four buffer entries in the order of their
numbers. Entries are numbered 0 to 3 in the order in which they are first filled after a reset, and
an entry that is replaced keeps its number. When no eligible instrument has its word on hand, the
sweep takes the first eligible row above the row it picked last, and wraps round to the lowest
eligible row when there is none above. For example, after a refresh of row 30 with rows 5 and 50
eligible, row 50 goes first, and after a refresh of row 55 with rows 8 and 20 eligible, row 8 goes
first. The pointer to the last pick is reset to row 63, so the first search after a reset starts at
row 0. Only one change reaches a slice per cycle and the sweep is idle after a reset. The first pick
after a reset therefore always has exactly one eligible row to choose from.

The top holds the newest snapshot request of each slice. In a cycle in which no change uses the
book, it serves the first slice that has a request, counting from the slice after the one served
last and wrapping round from slice 3 to slice 0. After a core reset the count starts at slice 0.
With requests open in all four slices after a reset, they are served in the order 0, 1, 2, 3, and
after slice 1 has been served alone, the order is 2, 3, 0, 1.

Time of day
-----------

The time-of-day stage samples the low 32 bits of ``tod_count`` (all that a beat carries) at each
``clk_tod`` edge into a held word with a valid bit, and flips a toggle with each sample. On the core
side a ``pcu_sync`` qualifies the toggle, and the core loads the held word when the synchronized toggle
has moved. The load comes on the third core edge after the toggle flips, or the fourth when the first
synchronizer stage resolves late (at most 3.8 ns), while the held word stays put for 6.206 ns. The core
copy therefore cannot mix two samples, and no acknowledgement is needed. The path from the held word to
the core is bounded by a maximum delay of one core period instead of being cut, which keeps every bit
settled well before the load.

The valid bit is cleared by ``rst_tod_n`` and set with the first sample after its release. It crosses in
the held word and also as a level through a second ``pcu_sync``. Without the level, a time-of-day reset
would clear time valid or not depending on the phase in which the toggle stopped. The core clears its
time valid while the synchronized level is 0 and sets it again only from a loaded word, so an old word
cannot be marked valid again when the level rises ahead of the toggle. The core loads a word only
together with its valid bit, and a beat with time valid 0 carries a zero stamp, which keeps the field
defined while the two resets overlap in any order. The core reset clears the copy and both
synchronizers. The stamp and time valid for each reset case are given in "Katydid-PCU
interface", section Time of day.

Enumerator and sizing
---------------------

For each candidate the enumerator derives INT8 features from the book word, the candidate move and the
parameters, takes the dot product with the instrument's weights and turns the sum into a signed 8-bit
score. The sum is shifted by the instrument's squash shift, saturated to 16 bits and passed through the
piecewise-linear sigmoid of Table 1 in "Modelo de red neuronal digital para predicción climática"
(Tosini, Acosta, Boemo), section 2. The score is compared with the buy and sell thresholds, and the
result is the 64-bit decision word. The exact features and arithmetic are in "Katydid-PCU interface",
section Decision computation.

The dot product has ``TERMS`` terms on ``MAC_LANES`` INT8 multiply lanes, so a candidate takes
``TERMS / MAC_LANES`` cycles. ``TERMS`` is 16 in the base revision and 18 in the final one, whose two
extra terms (aggressor side and traded size of the last print) come from fields that the book word
already stores.

``MAC_LANES`` is the parameter that sizes the slice. 8 lanes (a candidate every two cycles and a
32-cycle refresh) and 16 lanes (a candidate every cycle) are both allowed. The first synthesis gave
9,417 cells with 8 lanes and 10,765 with 16, both far below the plan's 24,000, so ``MAC_LANES`` is set to
``TERMS``, its largest value. The final revision sets both to 18. The operands fan out to all lanes, and
that fan-out is watched in synthesis.

Floorplan
---------

The outline is an L. Its bounding box is three slots wide and two high, with the northeast slot cut
out as a notch for the risk gate. The top owns the south middle slot and the channels.

::

   +-----------+----+-----------+----+
   |           |    |           |    |
   |    S0     | c1 |    S1     | c2 |           notch
   |           |    |           |    |        (risk gate)
   +-----------+    +-----------+    +-------------+
   > change pins                      5 um strip   |
   +-----------+----------------------+------------+
   |           |                      |            |
   |    S2     |        top           |  S3 (MY)   |
   |           |                      |            |
   +-----------+----------------------+------------+
        clocks, resets, time of day and scan on the south edge

``c1`` is the channel between S0 and S1, and ``c2`` the top's strip along the notch's west edge. Both
are at most 10 um wide, and so are the other plain channels between partitions.

Sizes
~~~~~

Utilization is standard-cell area, taps included, over core area less macro area. It is measured by our
script on the placed base design.

The plan sized the slice for 24,000 cells and the top for 13,000, an estimate made before any
synthesis. With ``MAC_LANES`` at its largest value, one lane per model term, the base slice synthesizes
to 10,765 cells and the top to 4,248, so the planned counts were corrected to the measured ones. No logic
was added to reach the estimate. The outline was then sized from the measured slice at 51% and frozen
with the RTL at commit 34136b0.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Level
     - Die
     - Core
   * - slice
     - 89.856 x 98.280 um
     - 87.696 x 96.120 um, 1.08 um inside the die
   * - top
     - 294.912 x 212.136 um less the northeast notch of 92.736 x 105.576 um (52,771 um2)
     - 2.16 um inside the die, snapped to whole sites and rows

Both outlines are set in the flow's settings, and the floorplans stop on any other. The placed base
slice fills 50.6% of its free core. The final revision's slice synthesizes to 11,242 cells (4.4% more)
and is laid out in the same outline. The channels between partitions are 9.792 um across and 9.816 um
up.

Placement
~~~~~~~~~

All slice ports sit in one group at the south end of the slice's east edge. The slices are not
rotated, because their routing directions must match the top's, and S3 is mirrored about the vertical
axis so that its group faces west.

.. list-table::
   :header-rows: 1

   * - Instance
     - Slot
     - Orientation
     - Port group faces
   * - ``u_slice0``
     - S0
     - R0
     - channel ``c1``
   * - ``u_slice1``
     - S1
     - R0
     - strip ``c2``
   * - ``u_slice2``
     - S2
     - R0
     - top slot
   * - ``u_slice3``
     - S3
     - MY
     - top slot

Inside a slice the four decision macros stand in two facing pairs around the lookup logic, next to the
port group, to keep the answer path short. The parameter macro sits by the enumerator on the far side.

.. list-table:: Top-level pins
   :header-rows: 1

   * - Pins
     - Side
     - Timing
   * - ``chg_valid``, ``chg_data``
     - west edge, in the channel between S0 and S2
     - input delay 380 ps
   * - ``dec_valid``, ``dec_data``
     - both inner edges of the notch, within about 40 um of its corner
     - output delay 330 ps
   * - ``tod_count``
     - south edge of the top slot
     - input delay 3.1 ns on ``clk_tod``
   * - ``clk_core``, ``clk_tod``, ``rst_core_n``, ``rst_tod_n``
     - south edge of the top slot
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south edge of the top slot
     - ``shift`` mode

The change input registers sit at the west side of the top slot. The merge, formatter and ``dec_``
output registers sit at the notch's inner corner, which is the top's northeast corner. S3 stands about
5 um back from the notch's south edge, so that the top can reach the pins on that edge.

Routing and cuts
~~~~~~~~~~~~~~~~

Slices route M1 to M6 and the top up to M7, and M8 and M9 carry power. M7 is vertical in ASAP7, so a top
wire can cross a slice only north to south, and east-west top wires run in the top slot or in a
channel. A 10 um channel offers 277 M3, 208 M5 and 156 M7 vertical tracks, 641 in all, of which we count
on about 480.

S0 reaches the top through ``c1`` and S1 through ``c2``. Each of these two vertical cuts carries one
slice's own ports and the shared buses. ``dsp_data`` and the snapshot bus are single nets at the top,
with a valid per slice, to keep the cuts light.

.. list-table:: Wires at one vertical cut
   :header-rows: 1

   * - Group
     - Wires
   * - own: ``dsp_valid``, ``ans_valid``, ``ans_data``, ``snp_req_valid``, ``snp_req_inst``,
       ``snp_rsp_valid``, clock, reset, ``scan_in``, ``scan_out``
     - 1 + 1 + 68 + 1 + 6 + 1 + 1 + 1 + 4 + 4 = 88
   * - shared: ``dsp_data``, ``snp_rsp_inst``, ``snp_rsp_data``, ``scan_en``
     - 87 + 6 + 80 + 1 = 174
   * - total
     - 262, against about 480 tracks

The cut counts are checked again on a global route of the top with the real pins before the pins freeze.

Timing budgets
--------------

The answer read and the one-cycle grant are the slice's tightest paths, and both are budgeted below at
SS. The cell
figures are estimates from the kit's Liberty at light load: about 70 ps clock to output and 25 ps setup
for a scan flop and about 30 ps per gate. Repeated wire is taken as 1.5 ps per um, and 5% OCV is taken
on the whole period. Both budgets rest on the macros' typical views and are estimates until the placed
design is timed.

.. list-table:: Answer read, edge 4 to edge 5 (ps)
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 943
   * - setup uncertainty
     - 28
   * - OCV, 5% of the period
     - 47
   * - macro clock to read data, 218 plus 10% derate
     - 240
   * - wire from the macro pins to the answer logic, about 30 um
     - 45
   * - four-macro select, 2 gates
     - 60
   * - 12-bit tag compare, 4 gates
     - 120
   * - answer register setup
     - 25
   * - margin
     - 378

.. list-table:: Grant, edge 3 to edge 4 (ps)
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 943
   * - setup uncertainty
     - 28
   * - OCV, 5% of the period
     - 47
   * - ``dsp_`` port register clock to output
     - 70
   * - kind and move decode, 2 gates
     - 60
   * - grant over the write queue and address select, 2 gates
     - 60
   * - address steering to four macros, about 60 um with repeaters
     - 90
   * - macro setup, 50 plus 10% derate
     - 55
   * - margin
     - 533

The margins are what the layout may spend on wire and congestion where the macros crowd the port group.
The version read and bump of edge 4 (a 64-to-1 select and a 12-bit increment) shares the grant's start
point and is of similar depth. The slice's port budgets give each side of the boundary about half the
period, about 470 ps.

The enumerator's longest stage is the product stage: the weight and feature registers fan out to every
lane, and each lane's 8 x 8 multiply ends in a register. The adder tree has a stage of its own, and
with 3:2 compressors 16 and 18 inputs both need six levels, so the final revision's two lanes add fan-out
but no adder level. The budget below is for 18 lanes.

.. list-table:: Enumerator product stage, 18 lanes (ps)
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 943
   * - setup uncertainty
     - 28
   * - OCV, 5% of the period
     - 47
   * - weight register clock to output
     - 70
   * - operand fan-out to 18 lanes, buffered, about 40 um
     - 120
   * - 8 x 8 signed multiply, about 14 gates
     - 420
   * - product register setup
     - 25
   * - margin
     - 233

Synthesis met the period on the final slice with 3 ps to spare by its own estimate, and the final
revision's trial layout gave +36.4 ps at placement and +31.1 ps after routing at SS (runs/final_trial.rst).
Should a later final netlist miss, the fixes that keep outline and pins come in this order: repair and
sizing in the ECO, then a register between the products and the adder tree as an RTL patch in
``eco/``, which costs one of the 24 spare cycles of the 40-cycle refresh. Nine lanes (two beats a
candidate, 32 cycles a refresh) would also keep the outline but halve the throughput.

The merge path from edge 6 to edge 7 carries the longest wire of the top. S2's port group is about
240 um from the notch corner, which at 1.5 ps per um takes 360 ps of the cycle, so the merge register
and its repeaters are placed at the corner and nowhere else.

Power
-----

Slices have M1 and M2 rails, M5 and M6 straps, and macro grids that join the SRAMs' M4 stripes. Their
supply pins are on M6. The top has the same lower grid in its slot, sparse M7 straps that land on the
slices' M6 straps, and an M8 and M9 mesh fed from bumps on a regular pitch, which sign-off takes as the
power sources.

.. list-table:: SRAM power (the specification's figures per macro)
   :header-rows: 1

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - ``fakeram_256x64``, slices
     - 16
     - 4
     - 64
   * - ``fakeram7_64x256``
     - 4
     - 6
     - 24
   * - ``fakeram_256x128``
     - 1
     - 6
     - 6
   * - ``fakeram_256x64``, top
     - 1
     - 4
     - 4
   * - all
     - 22
     -
     - 98

Sign-off counts more SRAM power than this table. For every SRAM instance it takes the power that the
macro's own Liberty view gives at the workload, about 3 mW, and adds the table's figure for that
macro, which the locked limits files pass to it as ``[power] macro_mw``. The SRAM power in sign-off's
figures is therefore about two thirds above the table. A slice's five SRAMs count 36.9 mW, against
22 mW in the table, and the logic (``power_mw`` less ``macro_power_mw``) adds about 4 mW. The split
below comes from sign-off power runs of the base and final_m2 slices at the sustained workload.

.. list-table:: Slice power at the sustained workload (mW)
   :header-rows: 1

   * - Part
     - Base
     - final_m2
   * - SRAMs, own views
     - 14.945
     - 14.946
   * - SRAMs, table figures
     - 22.000
     - 22.000
   * - logic, clock
     - 0.968
     - 1.503
   * - logic, sequential
     - 1.701
     - 1.785
   * - logic, combinational
     - 0.901
     - 0.908
   * - total
     - 40.515
     - 41.141

The static drop limit of 2% per rail is shared between the levels, because a cell in a slice sees the
top's drop to the slice pins plus the slice's drop to the cell. The slice gets 0.5% and the top 1.5%.
The top's mesh carries the current of the whole chip over the longest distance, while a slice's grid is
short and local.

Bump map
~~~~~~~~

The top is fed from the chip's bump array, and the block assumes the following bumps over its
outline. Each rail has bumps on a 50 um pitch, and each bump is a 16 um square pad that joins the
top's M9 straps of its own rail where they lie wholly under the pad. The bumps stand in five
columns 49.824 um apart, from x = 47.808 um, so that a column runs over the middle of every slice,
where the slice's current enters the top's grid. VDD bumps are in rows at y = 20, 70, 120 and
170 um, and VSS bumps in rows 25 um north of them, at 45, 95, 145 and 195 um, both measured from the
die's lower-left corner. No pad lies over the notch, which leaves 16 bumps on each rail. The M9
straps are laid at an eighth of the column step, so that every pad in these columns lands on two
straps of its rail. A chip that places the block at another phase of its bump array must have
the top's static drop checked again.

With these bumps and the power of the sustained workload (183 mW, 163 mW of it in the four slices),
sign-off gives the following static drop at the top. The slice's own 0.47% comes on top of it, and
both rails stay within the 2% that the levels share.

.. list-table:: Static drop at the top (1.5% allowed)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst node
   * - VDD
     - 6.08 mV (0.87%)
     - supply pins of ``u_slice3``
   * - VSS
     - 6.56 mV (0.94%)
     - supply pins of ``u_slice2``

VSS stays the higher rail because its rows fall at the middle and at the north edge of the south
slices, while the VDD rows fall nearer their quarter points, and the south half also carries the
top's own logic and both of its SRAMs. The M8 straps make up for part of this, because they lie
0.068 um from the VSS pins of the south slices and 0.26 um from their VDD pins.

The current behind these figures counts the SRAMs as sign-off does. The final_m2 chip draws 184.9 mW
in the release 1.3 sign-off run, and about 164 mW of it is SRAM power by that count (four slices at
about 36.9 mW each and the top's two SRAMs), against 98 mW in the table. The logic takes about
4.2 mW a slice and 4.30 mW at the top. The drop figures are therefore conservative with respect to
the specification's SRAM figures, and they are estimates to the extent that the SRAM views and
figures are.

Clocking and scan
-----------------

``clk_core`` enters on the south edge under the top slot. The top's tree serves its registers, its
two SRAMs and the four slice clock pins, balanced against the slices' insertion delay from their timing
views. Each slice builds its own tree from its clock pin, with the SRAM clock pins on the register tree.
``clk_tod`` drives only the time-of-day input stage by the south pins.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - ``scan_in`` and ``scan_out`` bits
   * - 4 per slice
     - slice ``n``
     - ``clk_core``
     - ``4n`` to ``4n + 3``
   * - 3
     - top
     - ``clk_core``
     - 16 to 18
   * - 1
     - top
     - ``clk_tod``
     - 19

That makes 20 chains. No chain crosses a clock or a level, and no chain ends on the first stage of a
synchronizer.

Revisions
---------

The base revision, with 16 terms, goes to the bring-up boards as ``base_m1``, which carries the
time-of-day fix of section Errata. The final revision, with 18
terms, is the production part, made from release 1.3 on as ``final_m2``, its second metal fix. Every
revision is delivered signed off in the same outline and pins.

Bring-up revision (base_m1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``base_m1`` is the base with the time-of-day crossing mended. Make applies ``eco/m2.patch``, the patch
that turns ``final_m1`` into ``final_m2``, to a copy of the frozen base RTL, since the crossing is the
same in both. The slices are the base's, RTL and layout. The top has no spares, so the fix cannot be
made in metal alone. The patched top is synthesized with the base's script and laid out again with
the base's settings, on the base top's floorplan, outline, pins and pin order and on the base slices'
views (``flow/base_m1.mk``). Its own sign-off configurations (``katydid_pcu_base_m1``,
``pcu_slice_base_m1``) hold the base's limits and a ``[frozen]`` table with the base top's outline,
pins and pin order. The testbench is the base's with ``reset_phase``, and the base's coverage and
mutants are judged on the patched RTL.

Final revision
~~~~~~~~~~~~~~

The final revision adds two trade-flow terms from the last print of the book word. Nothing else in the
function changes.

.. list-table:: Added terms
   :header-rows: 1

   * - Term
     - Feature
     - Book word field
     - Weight in the parameter word
   * - ``f[16]``
     - 32 for aggressor 1, -32 for aggressor 2, else 0
     - ``[65:64]``, aggressor side
     - ``w[16]``, bits ``[135:128]``
   * - ``f[17]``
     - ``Tr[13:7]``, 0 to 127
     - ``[79:66]``, traded size ``Tr``
     - ``w[17]``, bits ``[143:136]``

Both terms describe the instrument's last print, not the candidate, so they are the same for all 16
candidates of a refresh. They move every score of the instrument alike, towards buy or sell, against
the instrument's thresholds. Aggressor codes follow the change bus: 1 is a buy aggressor, 2 a sell
aggressor, and 0 and 3 give no term. ``Tr[13:7]`` is book word bits ``[79:73]``.

Both fields already arrive in the ``BOOK`` snapshot and are stored in the book word and the slices'
forward buffers by the base revision. Both weights are already stored and read back there too, so
configuration and read-back of the new weights work the same in both revisions and the parameter
word keeps its layout. A base part ignores ``w[16]`` and ``w[17]``, and nothing in the PCU tells the
revisions apart, so software must configure ``w[16] = w[17] = 0`` on a base part. A final part with
both weights 0 gives exactly the base's decisions. The sum of 18 products of at
most 128 x 128 stays within 2^19, so the 20-bit accumulator, the shift, the squash and the decision
word are unchanged.

``TERMS`` and ``MAC_LANES`` both become 18 (one lane per term), so a candidate still takes one cycle,
the refresh still takes 16 cycles plus the pipeline, and throughput and lookup latency stay those of
the base. The RTL change is the package constant alone, because the feature unit already computes
``f[16]`` and ``f[17]`` and the enumerator is sized by ``TERMS`` and ``MAC_LANES``. The change stays
inside the slice. The top passes the parameter and book words through unchanged, so its RTL and netlist
do not change.

.. list-table:: What changes at each level
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - RTL
     - ``TERMS = MAC_LANES = 18``
     - none
   * - netlist
     - two more multiply lanes, an 18-input adder tree, the last-print features
     - none
   * - outline, pins, pin order
     - kept
     - kept
   * - SRAMs and their places, grid, taps
     - kept
     - kept
   * - standard cells
     - placed and routed again in the kept floorplan
     - buffers and sizing where the new slice views make a path fail, none otherwise
   * - timing views
     - new
     - new, from the final slices

The patch to the RTL and to the testbench sits in ``eco/``. Make applies it to a copy of the frozen
sources, so the base keeps building from the same files. The slice's ECO starts from the base's routed
database. It keeps the die, the core, the pins with their shapes and order, the SRAMs in their places,
the taps and the power grid, and places and routes the new netlist's standard cells inside them. The
top's ECO starts from the base's routed top, reads the final slice's views and repairs only the paths
that the new views make fail, with incremental routing of the nets it touches. Each level has its own
sign-off configuration for the final revision, with the same limits, a ``[frozen]`` table that
compares pin shapes, pin order and the outline (die and core) with the base's routed database, and its
own targets. Our own checks add what that table does not cover: the slice floorplan stops unless the
SRAMs stand in the base's places and the rebuilt grid has the base's supply wires exactly, and the
final slice's abstract must equal the base's (size, pins and obstructions), so that the top's routing
over and around the slices stays valid. The slice's clock tree is built again, so its insertion
delay moves. The top's ECO times the port registers on the final views, and sign-off judges their
skew at both levels.

.. list-table:: Targets of the final revision
   :header-rows: 1

   * - Target
     - Value
   * - slice utilization in the base's outline
     - 50 to 57% placed (floorplan check), 53 to 62% routed (sign-off's goal)
   * - candidates per 1,000 cycles of one slice sweeping 16 owed refreshes with the chip otherwise
       idle, from the first ``BOOK`` to the last read-back
     - at least 500 (the base gives 643)
   * - lookup latency
     - at most 11 cycles (the base gives 9)
   * - refresh time per outstanding refresh
     - at most 40 cycles, a bench assertion
   * - static IR drop, slice and top
     - 0.5% and 1.5%, as in the base

The cells grow by 4.4% and their area by 4.6% at synthesis (1,693 to 1,771 um2), less than the 8%
that the plan assumed, so the slice is expected at about 53% rather than 55%.

The slices' power rises with the two lanes, and the top's mesh carries four times that rise. The IR
split is judged again on the final revision's activity from its own sustained workload, in which every
enumerator refreshes back to back while lookups arrive every cycle. The slice grid cannot change, since
its straps carry the slice's supply pins, so any margin that the final revision needs is found in the
top's M7 straps and M8 and M9 mesh, which change neither pins nor outline.

Production revision and metal fixes
-----------------------------------

The final revision goes to production, so it carries spare cells. A fault found once the base layers
are made can then be mended in the metal masks alone. The first such fix is the revision
``final_m1``, which changes the action rule for overlapping thresholds in the slices. The second is
``final_m2``, which mends the time-of-day stamp after a core reset in the top (section Errata), and
supersedes ``final_m1`` as the production part.

Spare cells
~~~~~~~~~~~

Spares stand in clusters. Each cluster holds the kinds that a late change of control or compare logic
usually needs, in the drive that the design's own logic uses, and one tie cell (``TIELOx1``) that
holds every spare input low. Outputs are left open. The kit has no two-input multiplexer, so an
``AO22x1`` and a spare inverter make one.

.. list-table:: One cluster
   :header-rows: 1

   * - Kind
     - Slice
     - Top
   * - ``INVx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 1 each
   * - ``BUFx4``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``, ``AO22x1``
     - 1 each
     - 1 each
   * - ``SDFHx1`` (the design's flop)
     - 2
     - 1
   * - ``TIELOx1``
     - 1
     - 1
   * - cell width, in two rows of 0.27 um
     - 7.6 um (2.1 um2)
     - 5.4 um (1.5 um2)

The spread comes from the cycle. We allow an ECO a tenth of the 943 ps cycle (94 ps) for one spare
gate and its detour. At the slow corner a ``NAND2x1`` takes about 25 ps and adds 5.1 ps per fF of load,
and the platform's wire estimate is 0.173 fF and 32 ohm per um. A spare at a Manhattan distance
``d`` adds about ``25 + 1.76 d + 0.011 d^2`` ps, so 88 ps at 30 um. With the 5% late derate and an
input pin of about 0.5 fF at the far end, the reach is 29 um. It is measured to the spare, not to the
cluster's middle: the floorplan check takes each logic cell's distance to the middle of its nearest
cluster plus half the cluster's width and height, and requires at most 29 um. Clusters sit on a
square grid of 20 um pitch whose first node is half a pitch inside the core's lower left corner. A
cluster may move up to 10 um off its node to find room.

The reach is a rule for where spares stand, not a slack reserve. No path is constrained tighter to
keep room for a fix, so a fix on a path with less slack than its detour cannot be made from spares,
and would need cells and therefore new base layers. The run record of each metal fix gives the path's
slack before and after.

The count comes from the logic and the grid. At the slice, the 15 clusters that the grid admits hold
210 spare gates and flops, 1.9% of its 11,237 synthesized cells. The top's 4,243 cells are spread
thinly over the middle slot, so there the grid sets the count: 29 clusters with one of each kind,
290 spares or 6.8% of its cells. Spares are not sized to fill area. They take 30.8 um2 of the slice,
0.8 points of its utilization, and 42.3 um2 of the top.

Clusters are placed by ``flow/spares.tcl``. It walks the grid nodes and puts each cluster in the
nearest pair of rows where it fits within 10 um (Manhattan) of its node. It keeps 2 um from an SRAM
(its halo is 1 um), 5.5 um from a slice (so no cluster enters the top's 9.8 um channels), 8 um from
every signal pin (the port groups) and 2 um from the core edge, and stays out of the SRAM pin rooms
and all other blockages. At the top every placed cell is an obstacle too. A node with no such place
gets no cluster, and the script stops unless the planned number of clusters results, so a change of
the floorplan cannot drop a cluster silently. At the slice the clusters are fixed right after scan
stitching and before the timing-driven placement, so the placer works around them. At the top they go
into the free sites of the routed base before the ECO's incremental routing, so that no base cell
moves. Spare gates and tie nets are marked do-not-touch, so repair never sizes or buffers them.

Cells within 10 um of a slice lie in the top's channels or along a slice, where no cluster may stand.
The reach rule leaves them out, and the floorplan check reports how many of them lie beyond reach. The
decision registers along the notch are among them, so a fix there must route farther than 29 um or
use cells.

Spare flops stay out of the clock tree and the scan chains until a fix uses them. Their clock, data,
scan-enable and scan-in pins are all tied low, so they have no clock and the tree builder never sees
them, and they are created after the chains are stitched, so no chain passes through them. An ECO
that needs a flop connects its clock pin to a leaf net of the clock tree that feeds flops of the same
clock and the same clock gate as the RTL register it implements, never a leaf that feeds port
registers. That leaf net is routed again with the fix's other nets. The data pin takes the new logic,
which must include the reset term that the RTL gives the register. The new flop joins the scan chain
of a neighbour: its ``SI`` takes the neighbour's output, its output takes over the neighbour's old
scan load, and ``SE`` joins the scan-enable tree. The chain grows by one flop, and the scan shift check
and sign-off's scan and structure checks judge it. Hold and port-register skew are reported before and
after at both corners.

The floorplan check of the final revision covers the spares: the planned number of clusters, each
with exactly its kinds, every spare input (clock pins included) on its cluster's tie net, every
output open, and the reach. It runs on the final revision's placed slice and routed top, before any
metal fix uses a spare.

Overlapping thresholds
~~~~~~~~~~~~~~~~~~~~~~

The interface takes buy first, so an instrument whose buy threshold is at or below its sell threshold
gives buy for any score that meets both rules. In ``final_m1`` such a score gives no action, and a
score that meets one rule alone keeps its action. The base and final revisions keep the 1.0 rule.
"Katydid-PCU interface", section Decision computation, gives the rule of each revision with examples.
Nothing in the PCU tells a final part from a ``final_m1`` part, so software must not configure
overlapping thresholds on a final part.

The RTL change is one condition in the enumerator's action select. With ``B`` the buy compare and
``S`` the sell compare, the action's buy bit becomes ``B and not S`` and its sell bit stays ``S and not
B``. The patch in ``eco/`` that carries it also carries the reference model's rule and the testbench's
directed cases. Make copies the frozen sources, applies the final revision's patch and then this one,
in that order, to a copy of its own.

Metal-only ECO
~~~~~~~~~~~~~~

The fix is made on the final revision's routed slice. Every layer below ``M1`` (wells, fins, active,
gate, gate cut, the contact and local interconnect layers, the threshold implants and ``V0``) stays
exactly as it is, with every cell and every fill cell in its place. The ECO synthesizes the patched RTL
and compares the new netlist with the routed one by random simulation from matched registers, ports
and SRAM outputs. Compare points (flop data inputs, clock-gate enables, SRAM inputs and ports) whose
values differ are the changed points. It then looks, in the new netlist's fan-in of those points, for
the nearest nets whose values equal a net of the routed netlist or its complement. The gates between
that cut and the changed points form the patch, which synthesis maps onto the spare kinds alone. A
match found by simulation is not a proof, so the patched netlist is proved against the new netlist
by sign-off's equivalence check.

Each patch gate takes the nearest free spare of its kind to the pins it joins. Its inputs leave the
tie net, the changed points' loads move to the patch's outputs, and logic left without a load stays in
place, unconnected. Only the touched nets are routed: the patch's own nets, the nets that gain or lose
a load, and the tie nets that lose a spare. The router sees every other wire as fixed wiring, so held
nets keep their shapes exactly. No cell is added, removed, moved or resized. Should the patched path
miss timing, another spare or mapping is chosen, since an added or resized cell would need new base
layers.

The masks that may change are the metal and via layers from ``M1`` and ``V1`` up. The touched nets are
routed on ``M2`` to ``M4``. Each ``V1`` via that lands on a cell pin carries a small ``M1`` pad, and the
router places it anew on every pin of a touched net, so ``M1``, ``V1``, ``M2``, ``V2``, ``M3``, ``V3``
and ``M4`` may change. The ``[frozen]`` table names ``M5`` to ``M9`` with their vias as unchanged
before the fix is run. The slice's fill cells carry no metal above ``M1``, so they keep their shapes. The run record names
the masks that actually change.

The top has no RTL change. Its ``final_m1`` layout is the final top, cell for cell and wire for wire,
with the ``final_m1`` slice's views and GDS. Its DEF is written again from the final top's database and
must equal the final top's DEF byte for byte (``make check-final-m1-top``, shown to fail on a copy with
one cell moved). Sign-off has no ``[frozen]`` table for it, since a layout equal to its start holds no
change to judge. The slice's abstract and pins are the final's.

Sign-off compares ``final_m1`` with the final revision as make rebuilds it. The rebuild is exact at a
fixed thread count, and a check compares a digest of the rebuilt final's cells and places, at both
levels, with the digest committed when the final revision was signed off, before the fix runs. A
rebuild that drifted from the parts made would stop there.

Targets by revision
~~~~~~~~~~~~~~~~~~~

Slice utilization is sign-off's routed figure, the cells over the core less the SRAMs, as the
``slice_utilization_pct`` goal computes it.

.. list-table::
   :header-rows: 1

   * - Target
     - base
     - final
     - final_m1
     - final_m2
   * - setup and hold slack, every mode and corner
     - at least 0
     - at least 0
     - at least 0
     - at least 0
   * - slice utilization, routed
     - not a goal (55.3% at 1.0)
     - 53 to 62%, spares included
     - as final
     - as final (the slices are ``final_m1``'s)
   * - static IR drop, slice and top, of 0.7 V
     - 0.5% and 1.5%
     - 0.5% and 1.5%
     - 0.5% and 1.5%
     - 0.5% and 1.5%
   * - spares, slice and top
     - none
     - 15 and 29 clusters, all unused
     - as final, less those the fix uses
     - as ``final_m1``, less those the top's fix uses
   * - ``[frozen]``, slice
     - none
     - against the base's routed slice: pins, pin order, outline
     - against the final's routed slice: base layers, pins, pin order, outline, ``M5`` to ``M9`` with their vias
     - none; the slices are ``final_m1``'s
   * - ``[frozen]``, top
     - none
     - against the base's routed top: logic, placement, pins, pin order, outline, spares excepted
     - none; the DEF equals the final top's (``make check-final-m1-top``)
     - against ``final_m1``'s routed top: base layers, pins, pin order, outline, ``M5`` to ``M9`` with their vias
   * - candidates per 1,000 cycles, lookup latency
     - at least 500, at most 11 (643 and 9 measured at 1.0)
     - as base
     - as base
     - as base

The final top's ECO repairs timing only where the final slice's views make a path fail. It found
nothing to repair at 1.0, and if it adds a repair cell, its logic and placement comparison fails and
the cell must be listed with a reason. The spares add only leakage and no switching, so the IR split
of the final revision holds with them, and the metal fix adds one or two switching gates to a slice.
The final slice's routed utilization band of 53 to 62% holds the spares' 0.8 points.

Time-of-day fix (final_m2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``final_m2`` is ``final_m1`` with the time-of-day crossing mended (section Errata), made as a metal-only
change of ``final_m1``'s routed top. The four slices are ``final_m1``'s, unchanged. Make applies a
third patch, ``eco/m2.patch``, after ``eco/rtl.patch`` and ``eco/m1.patch``. It is the fix that the
fast revision carried in release 1.2, so the production part and the speed grade run one RTL. The fast
revision now builds from ``final_m2``'s patches, and its sources and layouts come out byte for byte
as released.

The patch adds a 2-bit counter, ``settle_count``, that the core reset clears and that counts up to 3
and stays there. The load of a new sample (``capture``) waits until the counter reads 3, while the
seen copy of the toggle keeps following the synchronizer. The first sample that the core loads after
its reset was therefore sampled after the release. In the routed top the capture term is one ``XOR2``
of the two synchronizer outputs, with two loads: the stamp's clock gate and the time-valid register.
The fix maps onto spare kinds as follows. ``SDFHx1`` gives only the inverted output, so the counter's
logic reads the inverted bits.

.. list-table:: Patch gates
   :header-rows: 1

   * - Gate
     - Spare kind
     - Function
   * - ``m2_settle_count0``, ``m2_settle_count1``
     - ``SDFHx1``
     - the counter's bits, on the clock leaf of ``toggle_seen``, in its scan chain
   * - ``m2_settle_count0_true``
     - ``INVx2``
     - bit 0 from its inverted output
   * - ``m2_settle_next0``, ``m2_settle_next1``
     - ``AOI21x1``
     - next state, with the core reset as the ``B`` input
   * - ``m2_settled``
     - ``NOR2x1``
     - counter at 3
   * - ``m2_capture_settled``
     - ``AO22x1``
     - capture and settled, with ``B1`` and ``B2`` left on the tie net

The top's clusters hold one flop each, so the fix takes two clusters, the two nearest the crossing.
``eco/m2_patch.py`` finds the capture gate, the core reset net, the clock leaf and the scan neighbour
by structure in ``final_m1``'s routed netlist and stops if any of them has another form. The ECO then
puts each gate on the nearest free spare of its kind to ``toggle_seen``. The two counter flops join
the chain between ``toggle_seen`` and the toggle synchronizer's second stage, and their ``SE`` takes the
nearest net of the ``scan_en`` tree whose wires stay on ``M4`` or below. The touched nets are the
patch's own, the capture net, the scan neighbour's output, the clock leaf, that scan-enable net, the
core reset net and the two tie nets. Each is routed again whole on ``M2`` to ``M4``, while every other
wire is held, as in section Metal-only ECO. The patch script also stops if any existing net that the
fix joins has a wire above ``M4``, since rerouting it would change that layer's mask.

The ``[frozen]`` table of ``signoff/katydid_pcu_final_m2.toml`` starts from ``final_m1``'s routed top and
keeps the base layers, pins, pin order, outline and ``M5`` to ``M9`` with their vias. ``make
mask-diff-final-m2`` compares every GDS layer with ``final_m1``'s top and fails unless only metal and
via layers changed, and fails on a copy with one cell moved by a site. Should no metal fix have fitted
(too few spares of a kind, or none within reach of the crossing), the fallback was a change of the
top's base layers alone, with the slices' masks kept.

Fast speed grade
----------------

The ``fast`` revision is the ``final_m2`` function closed at 1.2 GHz (``clk_core`` at 833 ps) in the
base's outline, pins and pin order. It is a part of its own, with its own synthesis, placement, trees
and routing, for a chip whose core clock runs above 1.06 GHz. A chip that runs at 1.06 GHz or below
orders ``final_m2``. Make applies ``final_m2``'s three patches, the last of which mends the time-of-day
crossing (below), to a copy of the frozen RTL. The 11-cycle lookup bound, the one-cycle grant and
every port-visible cycle are ``final_m2``'s. The grade was planned on ``final_m1``, as the sections
below record, and carried the time-of-day fix before ``final_m2`` took it.

Targets
~~~~~~~

Chip integration asked for this grade after release 1.1, with everything that the specification
states for the core clock held at the new period. The chip's change-bus and decision-bus budgets stay
380 ps and 330 ps, as the requirements give them, so the block's share of those paths shrinks by the
110 ps that the period loses. Only the period and the limits that follow from it change.

.. list-table::
   :header-rows: 1

   * - Item
     - ``fast``
     - 1.06 GHz revisions
   * - ``clk_core`` period, functional mode
     - 833 ps
     - 943 ps
   * - setup and hold at SS (0.63 V, 100 C) and FF, 5% OCV, uncertainty 28 ps setup and 10 ps hold
     - as 1.06 GHz
     - both corners, both modes
   * - change-bus input delay, decision-bus output delay
     - 380 ps, 330 ps
     - 380 ps, 330 ps
   * - slice port budget, each side of the boundary
     - 416 ps
     - 470 ps
   * - top scan ports in the functional mode
     - 416 ps
     - 470 ps
   * - time-of-day input delay, at 161.13 MHz
     - 3.1 ns
     - 3.1 ns
   * - max delay of the time-of-day crossing and of the reset pins, in both modes
     - 833 ps
     - 943 ps
   * - scan shift
     - 100 MHz
     - 100 MHz
   * - SLVT cells, each level and in all
     - at most 28%
     - at most 28% (none used)
   * - static IR drop, slice and top
     - 0.5% and 1.5%
     - 0.5% and 1.5%
   * - port registers, clock arrival
     - within 30 ps of the mean
     - within 30 ps of the mean
   * - slice utilization, routed
     - 53 to 62%, spares included
     - 53 to 62% (final and ``final_m1``)
   * - spares, slice and top
     - 15 and 48 clusters, channel cells within reach
     - 15 and 29 clusters (final and ``final_m1``)
   * - ``[frozen]``, both levels
     - against the base's routed level: pins, pin order, outline
     - by revision, see above

The constraints are ``constraints/pcu_slice.fast.func.sdc``, ``constraints/katydid_pcu.fast.func.sdc``
and ``constraints/katydid_pcu.fast.shift.sdc``. The slice's shift mode has no core-period figure and
keeps its SDC.

Period split across the slice boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers every slice port on its own side, so a boundary path is a register, a short wire
across the channel and a port register on the other side. Each side gets half the period, 416 ps,
which leaves 1 ps unassigned. Timed at 833 ps on the ``final_m1`` layouts, the slice's worst input
path (``dsp_data`` to its port register) has 125 ps to spare within its 416 ps, and the top's worst
path into a slice pin 130 ps, so neither side needs more than its half and the split stays even.

Failing paths of final_m1 at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the routed ``final_m1`` layouts at 833 ps with the fast constraints, on the parasitics that
sign-off extracted (``make path-classes-final-m1``). ``scripts/path_classes.tcl`` sorts every endpoint
by the class of its worst path (``flow/path_class.tcl`` gives the rules). Hold at FF passes everywhere,
by 6.4 ps at worst, and the top alone passes setup by 25.2 ps. Every setup miss is inside the slices:

.. list-table:: Setup at SS, 833 ps, flat (four slices and the top)
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ps)
   * - multiply stage (weights and features to ``s2_product``)
     - 228
     - -82.4
   * - sum stage (``s2_product`` to ``s3_sum``)
     - 44
     - -71.7
   * - enumerator to write queue
     - 272
     - -69.8
   * - refresh pick (forward buffer and pending bits to the sweep)
     - 316
     - -63.9
   * - sweep address to the parameter SRAM (pending bits to ``u_param_ram``)
     - 20
     - -57.4
   * - version read and bump (``dsp_`` register to the state)
     - 280
     - -43.7
   * - one-cycle grant and address steering to the four decision SRAMs
     - 0
     - +33.8
   * - answer read (SRAM data, four-macro select, tag compare)
     - 0
     - +39.4 (slice), +31.5 (template read at the top)
   * - the top's own SRAM inputs (book address)
     - 0
     - +25.2
   * - merge around the notch to the decision pins
     - 0
     - +109.0
   * - change-bus inputs (380 ps input delay)
     - 0
     - +136.7
   * - slice boundary
     - 0
     - +130.5
   * - time-of-day crossing, decision outputs
     - 0
     - above +150

The misses are deep logic, not wire: the ``final_m1`` netlist was mapped for 943 ps, and its worst
paths carry RVT cells that timing repair chose for area at 943 ps. The answer read and the grant to the
decision SRAMs have margin left because the macros' places keep those paths short. The budget tables
of the Timing budgets section take 30 ps a gate and are far from these paths (their answer-read margin
at 833 ps would be 273 ps against 39 ps measured), so the fast grade is planned on the measured paths
alone.

Plan for each class
~~~~~~~~~~~~~~~~~~~

1. Synthesis for 833 ps. The multiply, sum, refresh-pick, parameter-address and version paths are
   the ones that a timing-driven mapping restructures, so the slice and the top are synthesized again
   against the fast SDCs. Synthesis estimates the slice at 833 ps with 1 ps to spare, for 2% more cell
   area than the 943 ps netlist.
2. Repair in LVT alone. The flow bars RVT from sizing and repair in this revision (``flow/fast.tcl``),
   so the RVT cells that sit on the final revision's worst paths have no counterpart here. The only RVT
   cells are the hold delay cells ``HB1xp67`` to ``HB4xp67``: one RVT delay cell gives more delay than
   its LVT twin in the same site, so fewer of them crowd the SRAM inputs. Taps carry no transistors.
3. SLVT by slack and class. ``flow/fast.tcl`` (``swap_slvt``) swaps to SLVT the cells of every setup
   path whose slack is below a margin, worst path first: 40 ps after placement, 25 ps after the tree,
   20 ps at global route and 5 ps on the extracted ECO. It skips clock-tree cells, clock gates, spares
   and cells under ``dont_touch``, swaps in place (the SLVT cell has the same footprint, so nothing
   moves or reroutes), and logs the count of each class. It stops at 25% of a level's cells, three
   points below the cap. Sizing and buffering come after the swap at each stage and choose LVT alone,
   so they can only take SLVT cells back, and no other step adds one. The share counts every standard
   cell but taps, fill and decap, so spares, clock buffers and hold cells count. Should the ceiling be
   reached with paths still failing in the enumerator, the fallback is a register between the products
   and the adder tree, which costs one of the sweep's spare cycles and no port-visible cycle.
4. Placement and macros. The macros keep the base's places. The answer read and the grant to the
   decision SRAMs pass at 833 ps on the ``final_m1`` layout, so the data flow gives no reason to move
   them.
5. Clock latency and useful skew. None is planned. The multiply, sum and write-queue stages follow one
   another and all fail, so they cannot lend each other time, and the port registers must stay within
   sign-off's 30 ps of the mean arrival. The new trees are held to the same limits as the base's.
6. RTL. No timing fix is planned in RTL. The testbench run at 833 ps found one fault of the
   time-of-day crossing, which ``eco/m2.patch`` mends (below).

Time-of-day stamp after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface gives time valid only to a sample taken after both resets have ended. At 833 ps the
testbench's ``reset_core`` run caught a beat whose stamp was sampled 0.87 ns before ``rst_core_n``
was released. The fault and its fix are described in section Errata. The fix, ``eco/m2.patch``, came
first in this revision and is now the production part's too.

The time-of-day synchronizers get 110 ps less to resolve at 833 ps. The kit's Liberty gives no
resolution time constant for its flops, so their mean time between failures is not stated here. With
a time constant of 20 ps it would fall from about 29,000 to about 106 years a synchronizer, and with
15 ps it stays above ten million years.

Hold after the swap
~~~~~~~~~~~~~~~~~~~

An SLVT cell is faster at FF too, so a swapped path loses hold slack: a swapped launch flop speeds up
its short paths as well, and an SLVT capture flop needs more hold time. The swaps come before hold
repair at every stage, and the ECO repairs hold on the extracted wires after its swap. A hold buffer on
a setup-critical path, such as an SRAM input, costs setup, so sign-off times setup and hold at both
corners in both modes on the final layout, shift included, after the last repair.

SRAM timing at the faster clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have a typical view only, which sign-off takes with a 10% derate. Logic in the kit is 1.3
to 1.45 times slower at SS than at TT, so if the macros slowed as much, a path that the macro launches
would lose 50 to 75 ps more than the derate allows. At 943 ps the answer read had about 150 ps to
absorb that, and at 833 ps it has about 40. Every figure of a path that starts or ends at an SRAM is
therefore an estimate, and the run record lists the slack of those paths.

SRAM power at the faster clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM power figures of the Power section are stated at 1.06 GHz, and sign-off uses them as locked.
An SRAM's read and write power scales with its access rate, so at 1.2 GHz each macro draws 943/833 =
1.13 times as much: 4.5 mW for ``fakeram_256x64`` and 6.8 mW for ``fakeram_256x128`` and
``fakeram7_64x256``. The testbench runs at 833 ps in this revision, so the standard cells' power comes
from the fast layout's own activity at the new clock. ``make ir-scaled-fast`` runs sign-off's power and
IR checks on the fast slice with the scaled SRAM figures, on a scratch configuration, and the run
record gives that drop. A top run takes the slices' power only from a whole slice run, so the top's
drop at the scaled figures is estimated from its whole run in proportion to its power.

Spares
~~~~~~

The slice's spares are the final revision's: 15 clusters on the same grid, fixed before the
timing-driven placement. The top is placed afresh, so its clusters go in before placement too, where
only the slices, SRAMs and blockages are obstacles. A cluster may stand 1 um from a slice (the macro
halo) in place of 5.5 um, so grid nodes next to a channel find free rows inside it. That gives 48
clusters (480 spares) at the top, and every logic cell of the top, channel cells and the decision
registers along the notch included, lies within the 29 um reach. The floorplan check of the fast
revision judges the channel cells like every other cell. The detour allowance stays 94 ps, now 11% of
the cycle, so the reach stays 29 um. At 25 um (a tenth of 833 ps) the slice's port buffers along the
pin edge, 8 um from any cluster's place, would lie up to 28.7 um away. The reach is still a rule for
where spares stand, not a slack reserve.

Power recovery (final_lp)
-------------------------

``final_lp`` is the production function of ``final_m2`` in a new set of base layers, laid out for
power. Its RTL is ``final_m2``'s, the three released patches applied, so the time-of-day fix and the
threshold rule are synthesized logic and use no spare. A fourth patch (``eco/lp.patch``) gates the
clock of the slice state's per-row flags, and nothing changes at the ports. Both levels are
synthesized on their own and laid out afresh at 943 ps in the base's outline, with the base's pins
and pin order, as the fast grade was. ``final_m2`` stays the part for wafers already started.

Why the final slice drew more
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We found three causes in the release 1.3 layouts (run record "Power respin (final_lp)"):

- The tree step asked for 25 ps of skew, below the 40 ps that the tree builder keeps back for
  legalizing and routing. Under a limit it cannot meet, the builder spends buffers as long as it
  finds a way. On the base placement it stopped at 184 buffers and 21.7 ps, on the final placement it
  went on to 276 buffers and 11.6 ps, one level deeper, for 0.54 mW more.
- Scan chains were stitched on the first, untimed placement, so neighbours in a chain sit on far
  branches of the tree. Shift hold needed 958 delay cells in a slice.
- The repair pads ends that meet hold narrowly whenever its margin is 0, on top of the SDC's 10 ps
  hold uncertainty, and repairs on placement estimates that global routing then moves. The SRAMs'
  50 ps input hold was met by delay chains, because their clock pins take the registers' latency.

Plan
~~~~

The settings live in ``flow/final_lp.tcl``:

- The tree gets a skew limit of 40 ps, which the builder can meet.
- Once the tree stands, each clock's chains are stitched again in the order of a walk down the tree,
  with the same lengths, ports and output gates.
- Each SRAM clock buffer is fed from higher up the tree, one level at a time, while the SRAM's inputs
  keep 10 ps of setup slack, until their hold slack reaches 15 ps.
- Hold repair runs with a margin just under 0, which turns the padding off. The routed ECO gives each
  end still under 5 ps one delay cell where its setup allows. At the top the floor is 10 ps, because
  flat timing measures its input ports against a mean clock arrival that takes in the slices'
  registers, and the change bus's port registers lose about 6 ps of hold there.
- Repair sizes among LVT cells. RVT is used for the hold delay cells alone, so that no RVT cell lands
  on a critical path by accident, and no SLVT cell is used.
- Spares follow the final revision at both levels, all unused, and the top's clusters reach its
  channel cells, as the fast grade's do.

The slice's cold, pending, book-valid and parameter-valid flags (four registers for each of 64
rows) were clocked every cycle, 0.34 mW in the ``final_m2`` slice's power report. One clock gate for
each group of eight rows now clocks them on reset and on a bump, pick or cold clear of a row in the
group, the only edges on which one of them can change.

Targets
~~~~~~~

Power is sign-off's figure at the sustained workload and 943 ps, and logic power is ``power_mw`` less
``macro_power_mw``. Sign-off judges the power targets as goals of ``signoff/pcu_slice_final_lp.toml``
and ``signoff/katydid_pcu_final_lp.toml``, and ``make hold-cells`` fails above its targets.

.. list-table::
   :header-rows: 1

   * - Target
     - final_lp
     - final_m2 (release 1.3)
   * - slice logic power
     - at most 3.65 mW
     - 4.20 mW
   * - slice clock power
     - at most 1.02 mW (the base's 0.97 mW for 2,847 flops, scaled to 2,995)
     - 1.50 mW
   * - top logic power
     - at most 4.30 mW
     - 4.30 mW
   * - hold delay cells, slice and top
     - at most 905 and 527
     - 1,810 and 1,054
   * - setup and hold slack, every mode and corner
     - at least 0
     - at least 0
   * - ``[frozen]``, both levels
     - against the base's routed level: pins, pin order, outline
     - by level, see Targets by revision

Every other target is ``final_m2``'s: the release bars at both levels, flat timing across them, the
locked testbench with ``reset_phase``, equivalence of the routed netlists and every own check.

Errata
------

Time-of-day stamp after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base, final and ``final_m1`` revisions can mark a stamp sampled before the release of
``rst_core_n`` as valid, which breaks the interface's rule for ``rst_core_n`` alone. "Katydid-PCU
interface", section Errata, gives the fault as seen at the ports, the clocks it needs and the reset
sequence that avoids it on boards built with those revisions. ``base_m1``, ``final_m2``, ``fast`` and
``final_lp`` mend it.

The cause is in ``pcu_tod_cross``. The core reset clears the toggle synchronizer and the seen copy of
the toggle, while the ``clk_tod`` side goes on flipping its toggle with every sample. When the toggle
stands at 1 as the synchronizer restarts, the first synchronized value looks like a move, and the core
loads the held word. That word was sampled at the last ``clk_tod`` edge, which can lie before the
release. In the testbench the fault shows whenever ``r1`` comes less than 6.206 ns less six core
periods after the last ``clk_tod`` edge before the release, and that edge left the toggle at 1. The
window is 0.548 ns at 943 ps and 1.208 ns at 833 ps, and only alternate ``clk_tod`` edges leave the
toggle at 1. A toggle synchronizer that resolves late widens it by one core period, to 1.491 ns and
2.041 ns (run record "Late-resolving synchronizers in the top testbench").

The testbench at 943 ps never reached the window. Its core-reset rounds released ``rst_core_n`` 0.1
to 0.4 of a cycle after a ``clk_core`` edge, which puts ``r1`` at least 0.57 ns after the release,
and nothing tied the release to ``clk_tod``. The requirements ask for each reset alone and together in
each cycle of a transfer between clocks, and the design review missed that the rounds did not sweep
the phase (row R58). The ``reset_phase`` run now releases ``rst_core_n`` alone, and both resets
together, at every eighth of a core period across two ``clk_tod`` periods and eight gaps to the next
``clk_core`` edge, from a seeded random start with a change in every cycle. It fails on the base,
final and ``final_m1`` RTL at 943 ps and at 833 ps, and passes on ``final_m2``'s. The first failing line
at 943 ps, the same for all three revisions, is::

  38826.720 ns, edge 41130, case core_release_6.274_ns_after_tod_edge_0.013_ns_before_core_edge: stamp
  a4a22428 is not a count sampled in the last 12 ns (it was sampled 10.464 ns before the beat, releases
  at 38816.795 ns), in beat a4a224280000000000000000000012a6 of the change sampled at edge 41121

The stamp there was sampled 0.068 ns before the release. The run stays in every revision's top-level
testbench, and ``signoff/pending`` lists it as the open item of the superseded base, final and
``final_m1`` tops. It passes on ``base_m1``'s RTL and netlists.
The slices' own configurations run the top-level testbench on the slice's RTL without it, since the
fault lies in the top.

The fix holds the load for three cycles after the core reset (section Time-of-day fix), until the
synchronizer holds a value sampled after the release. The first valid stamp after a core reset can
then come one ``clk_tod`` period later, still within the interface's 20 ns. A board on an affected
revision asserts ``rst_tod_n`` with ``rst_core_n``, holds ``rst_core_n`` for at least four ``clk_tod``
periods and ``rst_tod_n`` for at least five, and releases ``rst_tod_n`` no earlier. The ``clk_tod``
side's reset synchronizer lets it sample on two more edges after ``rst_tod_n`` falls, or three when
its first stage resolves late, so three periods of ``rst_core_n`` are enough only in zero-delay
simulation. With ``rst_core_n`` held 11 to 13 cycles the fault still showed at 943 ps, and with 14 to
16 it did not. From release 1.6 the ``reset_both`` and ``reset_workaround`` runs end with the errata's
sequence (``rst_core_n`` four ``clk_tod`` periods, 27 cycles at 943 ps, ``rst_tod_n`` five) and with both
resets held five ``clk_tod`` periods and released together, each swept over the same phases, and pass
on every revision. With the time-of-day reset synchronizer late on every change, ``make late-sync``
shows them passing and the sequence one period shorter, run as a margin check
(``+shorter_tod_periods=1``), failing.

Protocol models
---------------

The version and refresh protocol is model-checked in Murphi before its RTL is written, with a 2-bit
version so that wrap-around is reached. ``make model`` runs the models outside CI. What they cover, what
they leave out, their results and the decisions taken while writing them are given in "Katydid-PCU
protocol models". Each counterexample found there becomes a case of the top-level testbench.
