Katydid-PCU interface
=====================

Katydid-PCU takes book changes from the feed decoder on the change bus and answers each one at a fixed
latency on the decision bus. This document gives everything that can be seen at the top-level ports and
in the registers that read-back reaches, closely enough to build a checker from it. Bit ranges are
``[msb:lsb]``, numbers are decimal unless written in Verilog form, and "signed" means two's complement.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_tod``
     - in
     - 1
     -
     - time-of-day clock, 6.206 ns, asynchronous to ``clk_core``
   * - ``rst_tod_n``
     - in
     - 1
     - async
     - time-of-day reset, active low
   * - ``tod_count``
     - in
     - 64
     - ``clk_tod``
     - free-running time of day
   * - ``chg_valid``
     - in
     - 1
     - ``clk_core``
     - a change is present
   * - ``chg_data``
     - in
     - 96
     - ``clk_core``
     - the change
   * - ``dec_valid``
     - out
     - 1
     - ``clk_core``
     - a beat is present
   * - ``dec_data``
     - out
     - 128
     - ``clk_core``
     - the beat
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - shift
     - chain outputs

Both buses are valid-only. There is no backpressure, and ``chg_data`` and ``dec_data`` are don't-care
when their valid is 0. A change is sampled at a rising edge of ``clk_core`` at which ``chg_valid`` is 1.

Scan chains map to the ports as follows. Chains 0 to 3 of slice ``n`` use ``scan_in[4n+3:4n]`` and
``scan_out[4n+3:4n]``. Bits 16 to 18 are the top's three ``clk_core`` chains and bit 19 is the top's
``clk_tod`` chain. Every chain shifts on the rising edge while ``scan_en`` is 1 and has no inversion
visible at its ends. The RTL ties ``scan_out`` to 0 until the chains are stitched.

Change bus
----------

Every change has the kind in ``chg_data[2:0]`` and the instrument (or read address) in ``chg_data[10:3]``.
An instrument ``i`` belongs to slice ``i[7:6]`` and is row ``i[5:0]`` there. Bits that a kind does not use
are reserved, must be driven 0, and are ignored.

.. list-table::
   :header-rows: 1

   * - Code
     - Kind
     - Beat
   * - 0
     - (none)
     - ignored, no effect and no beat
   * - 1
     - ``BOOK``
     - one ``ORDER`` or ``NO_DECISION``
   * - 2
     - ``CFG_PARAM``
     - none
   * - 3
     - ``CFG_TEMPLATE``
     - none
   * - 4
     - ``CFG_CONTROL``
     - none
   * - 5
     - ``READ``
     - one ``READBACK``
   * - 6, 7
     - (none)
     - ignored, no effect and no beat

``BOOK``
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[2:0]``
     - kind
     - 1
   * - ``[10:3]``
     - instrument
     -
   * - ``[11]``
     - move valid
     - 1 when the feed decoder identified a best-price move
   * - ``[12]``
     - move side
     - 0 bid, 1 ask
   * - ``[13]``
     - move direction
     - 0 up, 1 down
   * - ``[15:14]``
     - ticks minus one
     - the move is 1 to 4 ticks
   * - ``[39:16]``
     - bid price
     - ticks, unsigned
   * - ``[47:40]``
     - spread
     - ticks, unsigned
   * - ``[63:48]``
     - bid size
     - unsigned
   * - ``[79:64]``
     - ask size
     - unsigned
   * - ``[81:80]``
     - aggressor side of the last print
     - 0 none, 1 buy, 2 sell, 3 taken as none
   * - ``[95:82]``
     - traded size of the last print
     - unsigned

Bits ``[95:16]`` are the instrument's book snapshot (80 bits). The move code ``[15:11]`` names the
candidate ``c = {side, direction, ticks minus one}`` (0 to 15), which is also the candidate index in
read-back.

``CFG_PARAM``
~~~~~~~~~~~~~

``[10:3]`` instrument, ``[12:11]`` quarter, ``[79:16]`` the 64 data bits of that quarter of the
instrument's 256-bit parameter word (quarter ``q`` is bits ``[64q+63:64q]`` of the word).

``CFG_TEMPLATE``
~~~~~~~~~~~~~~~~

``[10:3]`` instrument, ``[79:16]`` the 64-bit order template. The write takes effect as a whole and marks
the template valid.

``CFG_CONTROL``
~~~~~~~~~~~~~~~

``[10:3]`` instrument (only ``[10:9]``, the slice, is used), ``[16]`` the new trading enable,
``[17]`` clear the sticky parameter error of the addressed slice when 1. The trading enable is one bit for
the whole chip, and every ``CFG_CONTROL`` writes it, so a change that only clears a sticky error must
carry the current enable in bit 16.

``READ``
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[10:3]``
     - address (an instrument, slice in ``[10:9]``)
   * - ``[13:11]``
     - target
   * - ``[15:14]``
     - quarter
   * - ``[19:16]``
     - candidate index (decision target only)

.. list-table::
   :header-rows: 1

   * - Target
     - Name
     - Data returned
   * - 0
     - book
     - quarter 0 or 1 of the 128-bit book word; quarters 2 and 3 set the bad-quarter flag and return 0
   * - 1
     - template
     - the 64-bit template word; the quarter is ignored
   * - 2
     - parameter
     - the quarter of the 256-bit parameter word
   * - 3
     - decision
     - the 64-bit decision word of the candidate; the quarter is ignored
   * - 4
     - version
     - the instrument's version and state bits (see below)
   * - 5
     - control
     - bit 0 trading enable, bit 1 the addressed slice's sticky parameter error
   * - 6, 7
     - (none)
     - bad-target flag set, data 0

A target that ignores the quarter or the candidate takes any value there and echoes it in the
``READBACK``.

Memory words
------------

Book word (128 bits, one per instrument)
   Bits ``[79:0]`` hold the snapshot ``chg_data[95:16]`` of the last ``BOOK`` for the instrument and
   bits ``[127:80]`` are written 0. So read-back quarter 0 returns ``chg_data[79:16]`` of that change and
   quarter 1 returns ``{48'b0, chg_data[95:80]}``.

Parameter word (256 bits, one per instrument)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[8i+7:8i]``, i = 0 to 15
     - weight ``w[i]``, signed
   * - ``[135:128]``, ``[143:136]``
     - ``w[16]``, ``w[17]``, signed; stored in the base revision, used only in the final one
   * - ``[151:144]``
     - buy threshold, signed
   * - ``[159:152]``
     - sell threshold, signed
   * - ``[163:160]``
     - squash shift, 0 to 15
   * - ``[167:164]``
     - reserved, stored and read back
   * - ``[183:168]``
     - order size, unsigned
   * - ``[191:184]``
     - price offset in ticks, signed
   * - ``[255:192]``
     - reserved, stored and read back

Template word (64 bits, one per instrument)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - forwarded part, copied into the ``ORDER`` beat
   * - ``[47:32]``
     - size cap
   * - ``[48]``
     - enable
   * - ``[49]``
     - buy allowed
   * - ``[50]``
     - sell allowed
   * - ``[63:51]``
     - reserved, stored and read back

Decision word (64 bits, one per instrument and candidate)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - action: 0 none, 1 buy, 2 sell
   * - ``[25:2]``
     - price in ticks
   * - ``[41:26]``
     - size
   * - ``[49:42]``
     - score, signed
   * - ``[61:50]``
     - version tag
   * - ``[63:62]``
     - 0

Candidate ``c`` of instrument ``i`` lives in decision macro ``c[3:2]`` (side and direction) of slice
``i[7:6]`` at address ``{i[5:0], c[1:0]}``.

Version read-back word: ``[11:0]`` version, ``[12]`` cold, ``[13]`` pending, ``[14]`` book valid,
``[15]`` parameters valid, ``[16]`` a refresh of this instrument is in flight, ``[17]`` that refresh is
marked, ``[63:18]`` 0.

Decision bus
------------

Every beat has the kind in ``dec_data[1:0]``: 1 ``ORDER``, 2 ``NO_DECISION``, 3 ``READBACK``.

.. list-table:: ``ORDER`` and ``NO_DECISION``
   :header-rows: 1

   * - Bits
     - Field
     - ``ORDER``
     - ``NO_DECISION``
   * - ``[1:0]``
     - kind
     - 1
     - 2
   * - ``[4:2]``
     - reason
     - 0
     - 1 no move, 2 stale, 3 cold, 4 declined, 5 disabled
   * - ``[5]``
     - time valid
     - yes
     - yes
   * - ``[13:6]``
     - instrument
     - yes
     - yes
   * - ``[15:14]``
     - action
     - 1 buy, 2 sell
     - 0
   * - ``[39:16]``
     - price in ticks
     - yes
     - 0
   * - ``[55:40]``
     - size
     - yes
     - 0
   * - ``[63:56]``
     - score
     - yes
     - 0
   * - ``[95:64]``
     - template, forwarded part
     - yes
     - 0
   * - ``[127:96]``
     - time of day, low 32 bits
     - yes
     - yes

.. list-table:: ``READBACK``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - kind, 3
   * - ``[4:2]``
     - 0
   * - ``[5]``
     - time valid
   * - ``[13:6]``
     - address, as in the ``READ``
   * - ``[16:14]``
     - target, as in the ``READ``
   * - ``[18:17]``
     - quarter, as in the ``READ``
   * - ``[22:19]``
     - candidate index, as in the ``READ``
   * - ``[23]``
     - bad target
   * - ``[24]``
     - bad quarter
   * - ``[25]``
     - sticky parameter error of the addressed slice
   * - ``[31:26]``
     - 0
   * - ``[63:32]``
     - time of day, low 32 bits
   * - ``[127:64]``
     - data

Latency and order
-----------------

A change sampled at edge ``n`` puts its beat on the decision bus so that the beat is sampled at edge
``n + 9``, that is, ``dec_valid`` is 1 between edges ``n + 8`` and ``n + 9``. The latency is the same for
every kind and every load. Beats leave in the order of their changes, and changes without a beat leave a
gap. Every ``BOOK`` gives exactly one beat, and every ``READ`` gives exactly one beat.

Every change sees the effect of every earlier change, and of no later one, on the book, template and
parameter words, the versions, the book-valid, template-valid and parameter-valid bits, the trading
enable and the sticky error, and on cold and pending where a change sets them (pending by a ``BOOK`` or
a parameter commit, cold by a bump that wraps the version). So read-back after a write returns the
written value from the very next cycle on. The only state that depends on timing is that of the
background refresh, described next, which includes its clearing of pending and cold.

Lookup
------

A ``BOOK`` with move valid 1 looks up the decision of its candidate and then bumps the instrument's
version. The beat is formed from the looked-up decision ``D``, the instrument's version ``V`` and cold
bit ``C`` just before the bump, and the instrument's template ``T``. The first rule that applies gives
the beat:

1. Move valid is 0: ``NO_DECISION``, no move.
2. ``C`` is 1: ``NO_DECISION``, cold.
3. The tag of ``D`` differs from ``V``: ``NO_DECISION``, stale.
4. The action of ``D`` is none (or the unused code 3): ``NO_DECISION``, declined.
5. The trading enable is 0, or the template was never written since reset, or its enable is 0, or the
   action is buy and buy is not allowed, or sell and sell is not allowed: ``NO_DECISION``, disabled.
6. Otherwise ``ORDER`` with the action, price and score of ``D``, size ``min(size of D, size cap)``, and
   the forwarded part of ``T``.

A ``BOOK`` with move valid 0 still writes the book and bumps the version.

Versions and refresh
--------------------

Each instrument has a 12-bit version and the bits cold, pending, book valid and parameters valid.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - core reset
     - version 0, cold 1, pending 0, book valid 0, parameters valid 0, template valid 0, trading enable 0,
       parameter staging empty, sticky error 0
   * - ``BOOK``
     - book word written, version + 1, pending 1, book valid 1
   * - parameter commit
     - parameter word written, version + 1, pending 1, parameters valid 1
   * - version wraps to 0
     - cold 1
   * - refresh completes, not marked
     - its 16 decision words written with the version it captured, cold 0

A refresh starts only for an instrument with pending, book valid and parameters valid all 1. It captures
the version, clears pending, computes the 16 candidates from the book and parameter words (next section)
and writes them tagged with the captured version. A bump of the instrument while its refresh is in flight
marks the refresh, and a marked refresh never clears cold. Where a refresh's start and a bump meet on the
same edge, pending stays 1.

A refresh completes within 40 cycles of the sampling edge of the change that made it pending when no
other change is dispatched to the slice in that time, no change uses the book (a ``BOOK``, or a ``READ``
of the book, in any slice) if the refresh needs a book read, and no other refresh of the slice is pending
or in flight. An instrument without book valid or parameters valid cannot start a refresh and does
not count as pending here. Refreshes of one slice run one at a time, so each further refresh pending
or in flight adds up to 40 cycles. A lookup of an instrument with no bump since its last refresh
completed is a hit (rule 4 onward). A checker can therefore expect a hit when no change was dispatched
to the slice since the previous bump of the instrument, none used the book if its refresh needs a book
read, and that bump lies more than 40 cycles back for each refresh of the slice then pending or in
flight, its own included. It must accept either stale or a hit formed as above in any other case. A hit
always carries the decision computed from the book and parameter words current at the move.

Under sustained change traffic a slice's refreshes wait for free port cycles, and lookups in the meantime
return stale. Each slice keeps up to four book words, one per instrument, from forwarded ``BOOK`` words
and book reads. A word for an instrument already held updates its entry in place, which is not a fill. A new instrument's word takes a free entry, or else replaces the entry that was filled longest ago. A refresh
needs a book read when its instrument's word is not among them, for example after a parameter commit
on an instrument whose last ``BOOK`` was four or more instruments ago. A refresh that
needs a book read waits for a cycle in which no change uses the book, so a
full-rate ``BOOK`` feed into any slice delays every such refresh in all slices.

Decision computation
--------------------

For candidate ``c = {s, d, t}`` (side, direction, ticks minus one) let ``k = t + 1``, ``ss = +1`` for bid
and ``-1`` for ask, ``sd = +1`` for up and ``-1`` for down, and ``m = ss * sd * k``. From the book word
take bid price ``P``, spread ``S``, bid size ``B``, ask size ``A``, aggressor ``G`` and traded size
``Tr``. ``sat8`` clamps to -128 to 127 and ``>>>`` is an arithmetic shift.

.. list-table::
   :header-rows: 1

   * - Feature
     - Value
   * - ``f[0]``
     - 1
   * - ``f[1]``
     - ``ss``
   * - ``f[2]``
     - ``sd``
   * - ``f[3]``
     - ``k``
   * - ``f[4]``
     - ``m``
   * - ``f[5]``
     - ``min(S, 127)``
   * - ``f[6]``
     - ``sat8(S - m)``
   * - ``f[7]``
     - ``B[15:9]``
   * - ``f[8]``
     - ``A[15:9]``
   * - ``f[9]``
     - ``(B - A) >>> 9``, taking ``B - A`` as a 17-bit signed value
   * - ``f[10]``
     - ``sat8(ss * f[9])``
   * - ``f[11]``
     - ``sat8(sd * f[9])``
   * - ``f[12]``
     - 32 when ``S <= 1``, else 0
   * - ``f[13]``
     - ``ss * k``
   * - ``f[14]``
     - ``sd * k``
   * - ``f[15]``
     - ``ss * f[5]``
   * - ``f[16]`` (final revision)
     - 32 when ``G = 1``, -32 when ``G = 2``, else 0
   * - ``f[17]`` (final revision)
     - ``Tr[13:7]``

The dot product ``acc = sum of w[i] * f[i]`` runs over the 16 base terms (18 in the final revision) and is
exact in 20 bits. Then ``x = sat16(acc >>> shift)`` and the score is ``squash(x)``, where ``squash`` is the
piecewise-linear sigmoid of Table 1 in "Modelo de red neuronal digital para predicción climática"
(Tosini, Acosta, Boemo), section 2:

.. list-table::
   :header-rows: 1

   * - Input ``x``
     - Score
   * - 0 to 2047
     - ``x >> 5``
   * - 2048 to 4095
     - ``64 + ((x - 2048) >> 6)``
   * - 4096 to 5119
     - ``96 + ((x - 4096) >> 6)``
   * - 5120 to 8191
     - ``112 + ((x - 5120) >> 8)``
   * - 8192 to 12287
     - ``124 + ((x - 8192) >> 10)``
   * - 12288 to 32767
     - 127
   * - negative
     - ``~squash(~x)``, bitwise complement of 8 and 16 bits

The action rule depends on the revision. In the base, ``base_m1`` and final revisions (the 1.0 rule)
the action is buy when ``score >= buy threshold``, else sell when ``score <= sell threshold``, else
none, so a score that meets both rules gives buy. In ``final_m1`` a score that meets both rules
gives none, and a score that meets one rule alone gives that rule's action. The two rules differ
only where the buy threshold is at or below the sell threshold and the score lies between the two,
both ends included. A lookup that hits such a decision in ``final_m1`` gives ``NO_DECISION``,
declined (rule 4 of the lookup). Nothing in the PCU tells a final part from a ``final_m1`` part, so
software must not configure overlapping thresholds on a final part.

.. list-table:: Action by revision
   :header-rows: 1

   * - Buy threshold
     - Sell threshold
     - Score
     - Rules met
     - Base, ``base_m1`` and final
     - ``final_m1`` and later
   * - 10
     - -10
     - 10
     - buy
     - buy
     - buy
   * - 10
     - -10
     - -10
     - sell
     - sell
     - sell
   * - 10
     - -10
     - 0
     - neither
     - none
     - none
   * - -5
     - 5
     - 0
     - both
     - buy
     - none
   * - -5
     - 5
     - 5
     - both
     - buy
     - none
   * - -5
     - 5
     - 6
     - buy
     - buy
     - buy
   * - -5
     - 5
     - -6
     - sell
     - sell
     - sell
   * - 3
     - 3
     - 3
     - both
     - buy
     - none

The price is ``R + offset`` modulo ``2^24``, where ``R = P + sd * k`` for a bid candidate and
``R = P + S + sd * k`` for an ask candidate, also modulo ``2^24``. The size is the order size. For
example, with every weight 0 except ``w[0] = 100`` and shift 0, ``acc = 100`` and the score is 3.

Parameter staging
-----------------

Parameter quarters collect in a staging register per slice that records one instrument and which quarters
have arrived. A quarter for the staged instrument adds to it (a repeated quarter overwrites). A quarter for
another instrument empties the staging register and then starts it with that quarter. When the staging
register has quarters 0, 1 and 2 of an instrument and quarter 3 of the same instrument arrives, the word
commits and the staging register empties. Quarter 3 in any other case is a dropped commit: it sets
the slice's sticky error, writes nothing, and empties the staging register. A core reset empties it. The sticky error stays until a
``CFG_CONTROL`` with bit 17 addresses the slice, or a core reset.

Time of day
-----------

The time-of-day stage samples ``tod_count`` on every ``clk_tod`` edge and sends the sample to the core,
where it is the stamp of every beat formatted after it arrives. The stamp is at most 12 ns behind
``tod_count``, measured from the ``clk_tod`` edge that samples a count to the ``clk_core`` edge that
samples the beat carrying it. That age is at most one ``clk_tod`` period plus six ``clk_core`` periods
(11.86 ns at 943 ps, 11.20 ns at 833 ps), which stays within 12 ns for a ``clk_core`` period of up to
965 ps. Time valid is 1 once a sample taken after both resets ended has arrived. Whenever time valid is
0 the stamp is 0.

.. list-table::
   :header-rows: 1

   * - Condition
     - Stamp and time valid
   * - both resets asserted, then released
     - time valid 0 and stamp 0 until the first sample after both releases arrives, at most 40 ns after the
       later release (five ``clk_tod`` periods plus seven ``clk_core`` periods, 37.6 ns at 943 ps and
       36.9 ns at 833 ps). When ``rst_core_n`` is released well before ``rst_tod_n``, samples taken up to
       20 ns (three ``clk_tod`` periods, 18.6 ns) after the ``rst_tod_n`` assertion can still arrive
       marked valid, as for ``rst_tod_n`` alone
   * - ``rst_tod_n`` alone
     - time valid falls within 40 ns of the assertion (four ``clk_tod`` periods plus seven ``clk_core``
       periods, 31.4 ns at 943 ps and 30.7 ns at 833 ps); after release, as above
   * - ``rst_core_n`` alone
     - no beats during the reset; after release time valid 0 and stamp 0 until a sample taken after the
       ``rst_core_n`` pin rises arrives, at most 20 ns after the rise (one ``clk_tod`` period plus 11
       ``clk_core`` periods, 16.6 ns at 943 ps and 15.4 ns at 833 ps)

Resets
------

Both resets are asynchronous at the pins. Each passes a two-flop synchronizer on its own clock,
``rst_core_n`` on ``clk_core`` and ``rst_tod_n`` on ``clk_tod``, and every reset inside is synchronous.
The minimum assertion is 8 ``clk_core`` cycles for ``rst_core_n`` and 5 ``clk_tod`` cycles for
``rst_tod_n`` (4 before release 1.5, see section Errata). Macro contents survive a reset, but every
valid bit that guards them is cleared, so the instruments must be configured again.

Edges at the pins
~~~~~~~~~~~~~~~~~

Let ``e1`` be the first rising edge of ``clk_core`` after ``rst_core_n`` falls and ``r1`` the first after
it rises, and ``t1`` and ``s1`` the same edges of ``clk_tod`` for ``rst_tod_n``. A pin that moves within
the setup and hold window of the first synchronizer stage at an edge counts as moving before that
edge. When the move meets the stage's setup and hold times at that edge, the synchronizer takes it
there and every edge below is exact. A move inside the window can leave the first stage metastable.
The stage resolves to one level or the other before the second stage samples it, so the synchronizer
takes the move at that edge or at the next one. Every effect of the reset then moves by the same one
edge, so each transfer in the column "either way" is taken whole, with all of its effects, or not at
all.

.. list-table:: ``rst_core_n``, in ``clk_core`` edges
   :header-rows: 1

   * - Pin edge
     - Taken or sent
     - Either way
     - Ignored or not sent
   * - fall, ``e1``
     - changes sampled up to ``e1 + 1`` enter the pipeline; beats sampled up to ``e1 + 2``
     - the change sampled at ``e1 + 2``; the beat sampled at ``e1 + 3``
     - changes sampled from ``e1 + 3``; beats sampled from ``e1 + 4``, with ``dec_valid`` 0 until the
       first beat after the release
   * - rise, ``r1``
     - changes sampled from ``r1 + 3``; a ``BOOK`` or ``READ`` gives its beat 9 edges after it
     - the change sampled at ``r1 + 2``: its beat at ``r1 + 11``, its version bump and its writes, or
       none of them
     - changes sampled at ``r1`` and ``r1 + 1``

A change that enters the pipeline before the reset takes effect gives no beat once the beats have
stopped, and the valid bits that its writes would set are cleared. Its writes to the macros, and those
of changes sampled within 8 cycles before ``e1``, may or may not land, so a checker reads back only
words written by changes sampled more than 8 cycles before ``e1``, or written again after the reset.
Time valid is 0 and the stamp 0 in every beat after the release until a sample taken after the pin
rises arrives, at most 20 ns after the rise (section Time of day).

.. list-table:: ``rst_tod_n``, in ``clk_tod`` edges
   :header-rows: 1

   * - Pin edge
     - Taken
     - Either way
     - Not taken
   * - fall, ``t1``
     - samples of ``tod_count`` at ``t1`` and ``t1 + 1``, which cross with time valid 1
     - the sample at ``t1 + 2``: its word, its valid bit and its toggle, or none of them
     - samples from ``t1 + 3``
   * - rise, ``s1``
     - samples from ``s1 + 3``
     - the sample at ``s1 + 2``, whole or not at all
     - samples at ``s1`` and ``s1 + 1``

The time-of-day side clears its valid bit at the first of its edges without a sample (``t1 + 2`` or
``t1 + 3``) and sets it again with the first sample after the release. The core takes either change
at the third ``clk_core`` edge after that ``clk_tod`` edge, or the fourth when the core's synchronizer
resolves late, and the beats sampled three ``clk_core`` edges later are the first to carry it: time
valid falls in beats sampled from the sixth or seventh ``clk_core`` edge after ``t1 + 2`` or ``t1 + 3``,
and rises in the same way after the first sample after both releases. When the valid level's
synchronizer resolves late and the toggle's does not, the core lets that first sample pass, and time
valid rises with the next one, one ``clk_tod`` period later. That is at most 40 ns after the pin
moves, as section Time of day gives. ``rst_tod_n`` stops no change and no beat.

An integrator who needs the exact edge times the pin to ``clk_core`` (or ``clk_tod``) with the first
stage's setup and hold met; one who cannot plans for the column "either way". The integration notes,
section Resets, give both.

Requests that meet
------------------

Two changes on one instrument in consecutive cycles
   Each looks up and bumps in change order. The second always sees the first one's bump, so it returns
   stale (or cold) unless its move is invalid.

A lookup and a refresh write on one decision macro
   The lookup takes the port. The write stays queued and lands in a later free cycle. A lookup never reads
   the queue.

A parameter commit and a refresh read of the same parameter word
   The commit takes the port and bumps the version. A refresh that read the old or the new word is marked,
   its decisions are stale, and the instrument is pending again.

A ``READ`` of a word that is being written or refreshed
   Change-driven writes are seen in change order, as above. A decision word returns its content at the
   access, which is either the old or the refreshed entry; which one is not specified.

A forwarded book word and a book read on the snapshot bus
   Both load the bus one cycle after their access to the book, which serves only one of them in a cycle,
   so they never meet.

Interleaved parameter sequences
   The staging register holds one instrument, so the interleaved sequences are both dropped as described
   above.

The time-of-day capture and its update
   The time-of-day side changes its sample only after the core has had time to take the previous one, so
   the core copy never mixes two samples.

Slice ports
-----------

The slice ``pcu_slice`` is a hardened partition. Every port is registered on the slice's side, and the
top registers its side too.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     - clock, and a reset that is already synchronous to it
   * - ``dsp_valid``, ``dsp_data``
     - in
     - 1, 87
     - a change for this slice
   * - ``ans_valid``, ``ans_data``
     - out
     - 1, 68
     - the answer to a ``BOOK`` or ``READ``
   * - ``snp_req_valid``, ``snp_req_inst``
     - out
     - 1, 6
     - a one-cycle request for an instrument's book word
   * - ``snp_rsp_valid``, ``snp_rsp_inst``, ``snp_rsp_data``
     - in
     - 1, 6, 80
     - a forwarded book word or a book read
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

``dsp_data``: ``[2:0]`` kind, ``[8:3]`` row, ``[9]`` move valid, ``[10]`` side, ``[11]`` direction,
``[13:12]`` ticks minus one, ``[15:14]`` quarter, ``[18:16]`` target, ``[22:19]`` candidate, ``[86:23]``
data. ``CFG_CONTROL`` carries its ``chg_data[17:16]`` in data bits ``[1:0]``.

``ans_data``: ``[63:0]`` the decision word of a lookup or the read data, ``[64]`` cold, ``[65]`` stale
(tag differs from version), ``[66]`` sticky parameter error, ``[67]`` 0. Bit 65 is 0 for a ``READ`` and
for a ``BOOK`` with move valid 0, and bit 64 is 0 for a ``READ``. The slice answers every ``BOOK``
and every ``READ`` dispatched to it, whatever the target, and answers nothing else. For targets held in
the top it returns data 0, and bit 66 always carries its sticky error.

A slice keeps at most one snapshot request open. The top holds the newest request of each slice and
serves the slices round-robin in cycles in which no change uses the book.

Errata
------

Time-of-day stamp after ``rst_core_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base, final and ``final_m1`` revisions can break the rule for ``rst_core_n`` alone in section Time
of day. When ``rst_core_n`` is released while the time-of-day side runs, the first beats after the
release can carry time valid 1 with a stamp that was sampled before the release, up to one ``clk_tod``
period earlier, in place of time valid 0 and stamp 0. The next sample replaces it about one
``clk_tod`` period later, and from then on stamps follow the rules.

The fault needs two things at once. The last ``clk_tod`` edge before the release must be one of the
alternate edges on which the crossing's sample toggle rises, and the first ``clk_core`` edge that
samples ``rst_core_n`` high (``r1`` in section Resets) must come less than 6.206 ns less six
``clk_core`` periods after that edge. That is a window of 0.548 ns in every 12.4 ns at 943 ps, and
1.208 ns at 833 ps, so most core resets never show it.

The first stage of a synchronizer can resolve late, which costs one more cycle of its destination
clock. When the toggle's next move after the release is taken late, the sample that replaces the
stale one arrives one ``clk_core`` cycle later, and the window grows to 6.206 ns less five
``clk_core`` periods (1.491 ns at 943 ps, 2.041 ns at 833 ps). A board cannot keep that move away
from a ``clk_core`` edge, so the larger window is the one to plan with. The valid-level synchronizer
and the time-of-day reset synchronizer leave the window as it is, because their inputs stand still
across a core reset. A core reset synchronizer that resolves late takes the release one edge after ``r1``
(section Resets), and the window holds against that edge: counted from ``r1`` it is one core period
shorter, empty at 943 ps and 0.375 ns at 833 ps.

The window was measured on ``final_m1``'s RTL by the ``reset_phase`` run with ``+tod_fault_survey``,
which releases ``rst_core_n`` alone every 20 ps across two ``clk_tod`` periods and goes on past each
fault (``make late-sync``, survey table in ``build/checks/late_sync/summary.txt``). The table gives
the time from the toggle's rising ``clk_tod`` edge to ``r1`` for the last release that showed the
fault and for the next release that did not. With half of the toggle's moves late, some releases
inside the window escape, so only the last fault is given.

.. list-table:: Errata window on ``final_m1``'s RTL (``make late-sync``, release 1.6)
   :header-rows: 1

   * - Synchronizers resolving late
     - ``clk_core``
     - Last fault
     - Next release clear
     - Window by the rule
   * - none
     - 943 ps
     - 0.533 ns
     - 0.565 ns
     - 0.548 ns
   * - toggle, every move
     - 943 ps
     - 1.477 ns
     - 1.505 ns
     - 1.491 ns
   * - toggle and valid level, half the moves (late seeds 1 to 4)
     - 943 ps
     - 1.409 to 1.477 ns
     -
     - 1.491 ns
   * - core reset, every change
     - 943 ps
     - no fault
     -
     - none
   * - all four, half the changes (late seeds 1 to 4)
     - 943 ps
     - 1.277 to 1.475 ns
     -
     - 1.491 ns
   * - none
     - 833 ps
     - 1.176 ns
     - 1.220 ns
     - 1.208 ns
   * - toggle, every move
     - 833 ps
     - 2.016 ns
     - 2.060 ns
     - 2.041 ns
   * - toggle and valid level, half the moves (late seeds 1 to 4)
     - 833 ps
     - 2.014 to 2.016 ns
     -
     - 2.041 ns
   * - core reset, every change
     - 833 ps
     - 0.336 ns
     - 0.380 ns
     - 0.375 ns
   * - all four, half the changes (late seeds 1 to 4)
     - 833 ps
     - 1.782 to 2.014 ns
     -
     - 2.041 ns

Both resets asserted together can show the fault too when ``rst_core_n`` is released less than three
``clk_tod`` periods after the assertion, because the time-of-day side goes on sampling for two
``clk_tod`` edges after ``rst_tod_n`` falls. When the time-of-day reset synchronizer resolves the
assertion late, it samples on three edges, and the limit becomes four periods.

Boards built on a revision with the fault avoid it with this reset sequence:

1. Assert ``rst_tod_n`` together with ``rst_core_n``, whenever ``rst_core_n`` is asserted.
2. Hold ``rst_core_n`` for at least four ``clk_tod`` periods (24.8 ns, which is 27 ``clk_core``
   cycles at 943 ps).
3. Hold ``rst_tod_n`` for at least five ``clk_tod`` periods (31.0 ns), and release it no earlier than
   ``rst_core_n``.

Holding both for five ``clk_tod`` periods and releasing them together also serves. Time valid then
stays 0 until the first sample after both releases, as in the row for both resets.

A shorter sequence, with ``rst_core_n`` held for three ``clk_tod`` periods (20 ``clk_core`` cycles)
and ``rst_tod_n`` for four, is enough only while the time-of-day reset synchronizer takes the
assertion at the first ``clk_tod`` edge. When it resolves late, the time-of-day side clears its
toggle one edge later, and a core released after three periods can still load a sample taken before
its release. The testbench's ``reset_both`` and ``reset_workaround`` runs sweep the sequence above over
the release phases and pass on the base, final and ``final_m1`` RTL with every synchronizer late at
random and with the time-of-day reset synchronizer late on every change (``make late-sync``). Run one
period shorter as a margin check (``+shorter_tod_periods=1``), they fail there with that
synchronizer late on every change.

The ``final_m2`` revision, the production part from release 1.3, the ``fast`` and ``final_lp``
revisions and ``base_m1``, the bring-up part that replaces the base, mend the fault. Their first
valid stamp after a core reset can come up to one ``clk_tod`` period later than before, still within
the 20 ns of the table. Every run of their testbench passes with all four synchronizers late on half
of their changes (late seeds 1 to 4, ``make late-sync``). On the base, final and ``final_m1``
revisions the same runs pass but for ``reset_phase``, and for ``reset_core`` with late seed 1, in
which one release of ``rst_core_n`` alone lands in the wider window.

Time-of-day reset of four periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until release 1.5 section Resets gave four ``clk_tod`` periods as the minimum of ``rst_tod_n``. Every
revision can break the rules of section Time of day after a reset of that length when its
synchronizer resolves the assertion late. The time-of-day side then goes on sampling for three ``clk_tod`` edges after
``rst_tod_n`` falls and clears its valid bit only at the fourth, which can be as late as the release.
While the core runs, the first beats after the release can then carry time valid 1 with a count
sampled during the reset, where section Time of day asks for time valid 0 until a sample taken after
the release arrives.

The minimum is now five ``clk_tod`` periods (31.0 ns), which covers the late edge. With the
time-of-day reset synchronizer late on every change, the ``reset_tod``, ``reset_both`` and
``reset_phase`` runs pass at five periods on every revision, but for ``reset_phase`` on the base, final
and ``final_m1`` revisions, which meets the fault above. Run one period shorter as a margin check
(``+shorter_tod_periods=1``), ``reset_tod``, ``reset_both`` and ``reset_phase`` fail on ``final_m2`` and
``final_lp``, ``reset_tod`` and ``reset_phase`` on ``fast`` (its ``reset_both`` passes at 833 ps), and
``reset_both`` and ``reset_workaround`` on the base, final and ``final_m1`` RTL (``make late-sync``).
