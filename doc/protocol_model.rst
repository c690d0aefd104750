Protocol model
==============

The version and refresh protocol of a slice is checked in two small Murphi models before its RTL
exists. The message model treats the top, the slice tables, the refresh sweep and the decision port
as agents that exchange messages with any delay, so it shows which rules the protocol needs whatever
the timing. The pipeline model steps the slice one clock edge at a time, with the registers of the
lookup pipeline and the snapshot path, so it shows what the rules must do on a shared edge. Both are
run by ``make model`` outside CI, with the rumur checker.

Message model
-------------

The message model (``model/messages.m``) carries these messages: a change (``BOOK`` or the last
quarter of a parameter write), its dispatch to the slice, the lookup, bump and pending set that the
dispatch causes, the pick and its pending clear, the forward of a ``BOOK`` word, the snapshot request
and its response, the parameter read, and the queued decision writes. Dispatches and snapshot words
travel in first-in first-out channels of depth 2, as the hardware keeps their order. A forward
reaches the buffer only after the bump of its own ``BOOK``, because the hardware delivers it one edge
later. Every receiver looks at its state and the message kind, and a message that its state does not
expect stops the check with an error (a response with no request open, a second request while the
top holds one, a pick of an instrument that is not pending, a write out of order or with no refresh
in flight).

The pick is split in two messages so that a bump can fall between the capture of the version and
the pending clear, which is how the message model sees the shared edge of finding R4.

A snapshot word has reached the slice port register once it and every word ahead of it in the
channel is a response or a bumped forward. The sweep may pick any eligible instrument whose word has
arrived or is buffered, and it takes the newest arrived word ahead of the buffer's copy, as the RTL
does. It picks an instrument without a word on hand, and requests its word, only when no eligible
instrument has one and no request is open.

The message model has no clock. It cannot tell two events on one edge from two on consecutive edges
except at the split pick, so the rules for a wrap on the last write, for a bump on the pick edge and
for a full write queue are checked only in the pipeline model. The sweep's choice among instruments
with a word on hand is free, where the RTL takes the port register's instrument first.

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) fires one rule per edge of ``clk_core``. The change picked
for the edge is the one that the top writes to the book at edge 2, and the stages follow it as below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Change path
     - Snapshot path
   * - 2
     - book write, dispatch register
     - book read for a held request, only at an edge with no ``BOOK`` write
   * - 3
     - ``dsp_`` port register (the lookup is registered)
     - the forward of the word written at edge 2, or the read data, into the snapshot bus register
   * - 4
     - lookup, bump, pending set, parameter commit
     - slice port register
   * - 5
     - answer register (the hit is checked here)
     - buffer write

The tables are the version, cold, pending, book-valid and parameter-valid bits of each instrument,
the refresh context with its mark, the write queue and the one-word buffer. A queued write lands only
at an edge 4 with no lookup.

The sweep picks an instrument that is pending, book valid and parameters valid, in the order of the
RTL's source select. An instrument whose word is in the slice port register comes first, then the
one whose word is in the buffer, and the word is taken from that same place. The port register's
word therefore wins over an older copy of the same instrument in the buffer
(``PORT_REGISTER_FIRST``). Any other eligible instrument may be picked when neither holds one, and
the sweep then sends a request if none is open. The request goes through the slice request register
and the top's hold register to a free book read. The parameter word is read at the pick edge or at
the first later edge with no commit. The enumerator queues one candidate per edge and waits while the
queue is full.

Two parameter commits of a slice are at least four cycles apart, because each needs its three
earlier quarters, and the model keeps three idle cycles before every commit for them. Another slice
can win the book read port at any edge, which stands in for the top's round-robin. A pick with no
word on hand may choose any eligible instrument, which stands in for the sweep's own round-robin.

Checks
------

Each book and parameter word carries a ghost tag that says from which bump of its instrument to
which bump it is current, counted from the present edge (``start`` 0 to 2, ``stop`` 0 to 2, or not
yet replaced). Every tag of an instrument moves down one at each of its bumps. For example, a
``BOOK`` for instrument A writes word W2 at edge 2 while W1 is current. W1 gets stop 1 and W2 gets
start 1, and at the bump two edges later W1 reaches stop 0 (old) and W2 start 0 (current). A
decision takes the later start and the earlier stop of the two words that it was computed from. The
tags stay small, and unlike the 2-bit version they never come round again, so a decision from four
bumps ago can never pass for a current one.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - In the pipeline model, a lookup in the ``dsp_`` port register and a queued write never use
       the decision port at the same edge 4. The message model makes the lookup part of its bump
       and lets a write land only while no lookup is registered, so it does not check this.
   * - data
     - A hit (version tag equal to the version before the bump, cold clear) carries a decision whose
       ghost tag is current, that is, one computed from the book and parameter words that the version
       stands for.
       An instrument with no parameter commit since reset stays cold. Cold is cleared only when every
       decision of the instrument carries the refresh's tag.
   * - order
     - Forwards reach the slice in change order, a forward is in the slice port register at the bump
       edge of its ``BOOK``, a forward and a book read never meet on the bus, and the writes of a
       refresh land in candidate order.
   * - deadlock
     - Once the inputs go idle, every instrument with book and parameters valid ends with pending
       clear, cold clear and current decisions whose tag equals the version. The message model checks
       this as a liveness property. The pipeline model runs the idle slice for up to 64 edges, with a
       fixed pick order, from every state with no change in flight.

Size and what the models leave out
----------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Models
   * - instruments in the slice
     - 64
     - 2
   * - candidates per instrument
     - 16
     - 2
   * - version
     - 12 bits
     - 2 bits, so wrap-around is reached
   * - forward buffer
     - 4 words
     - 1 word, so a second instrument drops the first
   * - write queue
     - 4
     - 2 (message model), 1 (pipeline model)
   * - changes per run
     - unbounded
     - 8 in all

The budget of eight changes is the cut that keeps each run within two minutes. It is enough for a
version to wrap with a refresh in flight (seven changes on one instrument), and every counterexample
that the models found needs at most eight.

The models leave out ``READ``, ``CFG_TEMPLATE``, ``CFG_CONTROL``, the templates and the trading
enable. A ``READ`` of a decision takes the port like a lookup, and one of the book takes the book
port like a ``BOOK``, but neither bumps a version. Parameter staging is reduced to the commit, so
interleaved quarters and a reset in the middle of a sequence (finding R7) are not covered, and the
message model even allows commits in consecutive cycles. Only the reset at power-up is modeled.
Decisions have no values, only ghost tags, and the enumerator arithmetic, the squash and the stages
after edge 5 are not modeled. The enumerator takes one cycle per candidate with no further depth,
which only delays the writes as lookups already do. The 40-cycle refresh bound of the specification
is not checked, only that the refresh comes.

Findings
--------

Every protective rule is a constant in the models. We switched each off in turn, and every one
except ``CAPTURE_ON_ARRIVAL`` in the pipeline model gave a counterexample. With all of them on,
every check holds in both models, so the RTL's way of taking the word from the port register shows
no counterexample.

.. list-table::
   :header-rows: 1

   * - Rule switched off
     - Finding
     - Message model
     - Pipeline model
   * - ``SET_WINS``
     - R4, the pick's clear beats a bump on the same edge
     - deadlock, 212,358 states
     - deadlock, 7,433 states
   * - ``MARK_ON_BUMP``
     - R5, a refresh in flight across a wrap clears cold
     - stale hit, 1,302,673 states
     - stale hit, 172,020 states
   * - ``PICK_EDGE_MARK``
     - a bump on the pick edge does not mark the new refresh
     - no such rule
     - stale hit, 443,213 states
   * - ``WRAP_WINS``
     - the refresh's cold clear beats a wrap on the same edge
     - no such rule
     - stale hit, 565,238 states
   * - ``PORT_REGISTER_FIRST``
     - case (a), the sweep takes the previous word from the buffer while the port register holds the
       new one
     - stale hit, 147,694 states
     - deadlock on an old word, 39,972 states
   * - ``COMMIT_SETS_PENDING``
     - R1, a commit leaves the instrument stale
     - deadlock, 201,438 states
     - deadlock, 40,111 states
   * - ``BOOK_VALID_GATE``
     - R1, a refresh from a book word never written
     - stale hit, 262,724 states
     - stale hit, 1,384,564 states
   * - ``PARAMETER_VALID_GATE``
     - case (b), a never-configured instrument clears cold
     - 6,812 states
     - 11,256 states
   * - ``CAPTURE_ON_ARRIVAL``
     - a response is dropped from the buffer before the waiting refresh reads it
     - deadlock, 186,750 states
     - none, 1,588,454 states
   * - ``ENUMERATOR_STALL``
     - a write pushed out of a full queue takes the port from a lookup
     - no such rule
     - ownership, 22,369 states

The counts are from runs with one thread and without symmetry reduction, so that they repeat and the
traces name the instruments plainly (``make -C model check-pipeline OFF=WRAP_WINS THREADS=1
SYMMETRY=off``). The three deadlocks of the message model were run with ``CHANGES=5``, because its
liveness check starts only after the whole state space is stored, and at eight changes that takes
longer than the limit. Each run took from under a second to 161 seconds of checking, except the
complete pipeline run with ``CAPTURE_ON_ARRIVAL`` off, which took 284 seconds with ``LIMIT`` raised.

A deadlock in the pipeline model on an old word means that the refresh completed with a word that is
no longer current, so the instrument never settles. ``CAPTURE_ON_ARRIVAL`` fails only in the message
model, where the sweep may look at the buffer later than two arrivals. In the pipeline model the
waiting sweep reads the buffer at every edge and always sees the response, but we keep the rule so
that the design does not depend on that.

Bench cases
~~~~~~~~~~~

Each counterexample, replayed at the change pins, is a testbench case. A and B are two instruments
of one slice, ``M`` is a ``BOOK`` with a valid move on candidate 0, ``M1`` one on candidate 1, ``B``
a ``BOOK`` without a move, and ``Q0`` to ``Q3`` the four ``CFG_PARAM`` quarters, all for A unless
marked. Numbers are the cycles in which the change is on the pins, counted from the first change of
the case after reset, and no other change is sent. Every ``BOOK`` should carry a snapshot that
changes the decision of the candidate looked up last, so that a decision from an old book differs
from the reference. The pipeline of the RTL may differ from the model's by a cycle or two, so each
case should also be run with the changes after the first commit shifted by one to four cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Changes
     - Expected beat for the last lookup
     - With the rule off
   * - R4
     - 0 ``M1``, 1 to 3 ``Q0`` to ``Q2``, 4 ``Q3``, 5 ``B``, 56 ``M``
     - a hit (``ORDER`` or ``NO_DECISION`` declined)
     - ``NO_DECISION`` cold, with pending 0 in the version read-back
   * - R5
     - 0 ``M1``, 1 to 3 ``Q0`` to ``Q2``, 4 ``Q3``, 6 to 9 ``B``, 10 ``M``
     - ``NO_DECISION`` cold
     - a hit computed from the book of cycle 0
   * - pick edge
     - 0 ``B``, 1 ``M``, 2 to 4 ``Q0`` to ``Q2``, 5 ``Q3``, 6 ``B``, 9 to 11 ``B``, 12 ``M``
     - ``NO_DECISION`` cold
     - a hit computed from the book of cycle 1
   * - wrap and last write
     - 0 ``M1``, 1 to 3 ``Q0`` to ``Q2``, 4 ``B``, 5 ``Q3``, 9 to 12 ``B``, 13 ``M1``
     - ``NO_DECISION`` cold
     - a hit computed from the book of cycle 4
   * - case (a)
     - 0 ``Q0``, 1 ``M1``, 2 and 3 ``Q1`` and ``Q2``, 4 ``Q3``, 8 ``B``, 54 ``M``
     - a hit computed from the book of cycle 8
     - a hit computed from the book of cycle 1
   * - R1, commit
     - 0 to 2 ``Q0`` to ``Q2``, 3 ``Q3``, 4 ``B``, 45 to 47 ``Q0`` to ``Q2``, 48 ``Q3``, 94 ``M``
     - a hit computed with the second parameter word
     - ``NO_DECISION`` stale
   * - R1, book valid
     - 0 to 2 ``Q0`` to ``Q2``, 3 ``Q3``, 49 ``M``
     - ``NO_DECISION`` cold
     - a hit computed from a book word never written
   * - case (b)
     - 0 ``B``, 46 ``M``
     - ``NO_DECISION`` cold, and cold 1 with parameters valid 0 in the version read-back
     - a hit computed from a parameter word never written
   * - full queue
     - 0 ``M1``, 1 to 3 ``Q0`` to ``Q2``, 4 ``Q3``, 7 ``M``, 53 ``M``
     - ``NO_DECISION`` cold at cycle 7, a hit at cycle 53, both at the normal latency
     - the write of candidate 1 takes the port from the lookup of cycle 7
   * - dropped response
     - 0 ``B`` on B, 1 ``B`` on A, 2 to 4 ``Q0`` to ``Q2`` of B, 5 ``Q3`` of B, ``B`` on A in every
       second cycle from 6 to 44, 86 ``M`` on B
     - a hit computed from the book of cycle 0
     - ``NO_DECISION`` cold (message model only)

The wrap case looks up candidate 1, because before that lookup the next refresh, picked from the
port register, has already rewritten candidate 0 with a stale tag. For the dropped response, the
slice's buffer must first lose B's word, so with a buffer of more than one word, ``BOOK`` changes on
that many other instruments of the slice go between cycles 0 and 5. The expected beats in the table
come from the pipeline model run along each sequence with all rules on.

Differences from the RTL
------------------------

The slice in the RTL keeps no open request. Its sweep stops waiting as soon as any word of its
instrument reaches the port register or the buffer, whether a forward or the response, and a later
response only updates the buffer. A new pick may therefore send a request while an older one is
still held in the top, which keeps the newest. The models keep the request open until its own
response, and a pick that needs a request waits while one is open. Queued writes in the RTL wait
only for a lookup or read-back of their own decision macro, where the models let them land only at
an edge with no lookup at all.

Decisions
---------

The plan leaves some details of the protocol open. We fixed them as follows, and the models check
the design with these choices.

* A parameter commit acts at edge 4, like the bump of a ``BOOK``, and writes the parameter macro
  there. A refresh reads the parameter word at the pick edge or at the first later edge with no
  commit.
* A slice has one refresh in flight at a time, from its pick until its last write lands, and the
  sweep can pick again at the next edge.
* The pick captures the version before a bump on the same edge. That bump marks the new refresh
  (``PICK_EDGE_MARK``), because a refresh that captured version 3 while the version wraps to 0 would
  otherwise clear cold, and three bumps later its old decisions hit.
* A wrap at the edge of a refresh's last write sets cold, and the refresh does not clear it
  (``WRAP_WINS``), for the same reason.
* A "current" decision is one computed from the book and parameter words that the version before
  the bump stands for. The snapshot of the ``BOOK`` that makes the lookup is not part of it.
* The slice keeps a request open until its response arrives, even when a forward has already
  brought the word. A forward reaches the slice port register exactly at the bump edge of its
  ``BOOK``, so the slice can tell it from a response, and the top never holds two requests from one
  slice.
* A waiting refresh loads its book word from the port register, at the edge that writes it into the
  buffer (``CAPTURE_ON_ARRIVAL``).
* A ``BOOK`` of the instrument can bump at the edge at which the sweep picks it from the port
  register, when it follows the ``BOOK`` of the word in the register by one cycle. The sweep takes
  the word that is in the register, which the version before the bump stands for. The new word
  enters the register at that edge, the bump marks the refresh and keeps pending set, and the new
  word is used at a later pick.
* The enumerator holds its result while the write queue is full (``ENUMERATOR_STALL``), which
  matters whenever the queue is shorter than the 16 candidates of a refresh. A write can leave and
  another enter the queue at the same edge.
* A book read is served at an edge 2 with no ``BOOK`` write and not won by another slice.

Running the models
------------------

``make model`` (``make -C model run``) generates each checker into ``build/model/``, compiles it with
``-O2 -mcx16`` and runs it with two threads for at most 300 seconds. It fails when a check fails,
when a cover is never reached or when a run is cut off. ``OFF`` switches off protective rules by
name and ``CHANGES`` sets the budget, for example ``make -C model check-pipeline OFF=SET_WINS
SYMMETRY=off``. A name that a model does not contain stops the run. With ``OFF=MARK_ON_BUMP``,
``make -C model run`` stopped after 7 seconds of checking, on the stale hit in the message model.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
   * - message model
     - 4,109,076
     - 16,156,528
     - 118 s
   * - pipeline model
     - 719,690
     - 4,479,036
     - 64 s

Generating and compiling the two checkers takes about another minute, and the whole of
``make model`` took 248 seconds on two cores. The checks that no protective rule exercises were each seen
to fail once on a deliberately broken copy: a second request while one is open, a last-in first-out
write queue, a pick without pending, a forward matched to the wrong change, cold cleared after the
first write, a slice that closes its request on a forward, a book read at an edge with a ``BOOK``
write, and a forward one edge late. The errors for an unexpected dispatch kind or snapshot kind
cannot be reached, and the pipeline model's write-order check cannot fail with a queue of one.
