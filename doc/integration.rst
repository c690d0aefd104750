Katydid-PCU integration
=======================

Katydid-PCU is delivered to the chip as one hardened block, ``katydid_pcu``, built in ASAP7. It
holds four placements of the hardened slice ``pcu_slice`` (one GDS, placed as ``u_slice0`` to
``u_slice3``) and 22 SRAM macros. There are seven revisions in the same outline and pins.
``base_m1``, the base revision with the time-of-day fix in its top, goes to the bring-up boards.
``final_m2`` is the final revision with two changes made in the metal layers alone, so a
``final_m2`` part uses the final revision's base-layer masks. ``final_lp`` has the ``final_m2``
function in a new set of base layers, laid out again for power at 1.06 GHz, and is the production
part for the next mask set. ``final_m2`` stays the part for wafers already started on the final
revision's base layers. ``final_m1`` carries only the first of the metal changes and is superseded,
like the base, which ``base_m1`` replaces. The base, the final revision and ``final_m1`` are kept
signed off for reference. ``fast`` is the ``final_m2`` function laid out again for 1.2 GHz, with its
own masks.

.. list-table:: Which revision to order
   :header-rows: 1

   * - Board or chip
     - Revision
   * - production, new masks, ``clk_core`` from 1.036 to 1.06 GHz (965 to 943 ps)
     - ``final_lp``
   * - production on the final revision's base-layer masks, 1.036 to 1.06 GHz
     - ``final_m2``
   * - production, ``clk_core`` above 1.06 GHz, up to 1.2 GHz (833 ps)
     - ``fast``
   * - bring-up boards
     - ``base_m1``
   * - none
     - base, final and ``final_m1`` (superseded)

Every revision that is ordered takes either reset alone, with the minimums of section Resets. The
superseded base, final and ``final_m1`` revisions carry a fault of the time-of-day stamp after
``rst_core_n`` alone, and need the reset sequence of "Katydid-PCU interface", section Errata.

``make handoff`` writes the views of each revision and level to ``build/handoff/REVISION/LEVEL/``
(``base``, ``base_m1``, ``final``, ``final_m1``, ``final_m2``, ``fast`` or ``final_lp``, ``pcu_slice`` or
``katydid_pcu``). The ``base_m1`` slice folder holds the base slice, and the ``final_m2`` slice folder
``final_m1``'s slice, which those revisions keep. Every folder holds the routed database,
GDS, LEF, Liberty and SPEF for SS, TT and FF, the routed netlist, resolved constraints of both modes
at each corner (``LEVEL.MODE.CORNER.sdc``) and the pin table, and a generated ``README.rst`` that says
what each file is. The three SPEF files of
a level are copies of one extraction, because the kit has a single RC rule set. The slice's views
are needed with the top's, since the top's GDS and netlist instantiate the slice, and the views of
one revision must be used together.

Outline and pins
----------------

The outline was frozen with the RTL ("Katydid-PCU specification", section Sizes). The top is an L,
a box of 294.912 x 212.136 um less a northeast notch of 92.736 x 105.576 um, with 52,771 um2 of die.
The notch is left for the risk gate. The corners of the DIEAREA in the routed DEF are, in um,
(0, 0), (0, 212.136), (202.176, 212.136), (202.176, 106.560), (294.912, 106.560) and (294.912, 0).
The slice is a rectangle of 89.856 x 98.280 um.

The pin tables (``LEVEL.pins.csv`` in each hand-off folder, written by ``scripts/pin_table.py``
from the routed DEF) give every signal pin with its direction, layer, edge and centre. The edges of
the top are named west, north, east and south on the bounding box, and notch west
(x = 202.176 um, facing into the notch) and notch south (y = 106.560 um, facing north) for the
notch's inner edges. Positions along an edge are measured from its south or west end. The
summary below is taken from the base revision's tables.

.. list-table:: Top pins (``build/handoff/base/katydid_pcu/katydid_pcu.pins.csv``)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``chg_valid``, ``chg_data``
     - west
     - M4, M6
     - y 101.200 to 107.344, in the channel between ``u_slice2`` and ``u_slice0``
   * - ``dec_data[127:64]``
     - notch west
     - M4
     - y 108.540 to 114.588, 1.98 to 8.03 from the notch corner
   * - ``dec_valid``, ``dec_data[63:0]``
     - notch south
     - M5
     - x 204.156 to 210.300, 1.98 to 8.12 from the notch corner
   * - ``tod_count``, ``clk_core``, ``clk_tod``, ``rst_core_n``, ``rst_tod_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - south
     - M5
     - x 102.588 to 192.348, between ``u_slice2`` and ``u_slice3``

All 262 signal pins of the slice stand in one group at the south end of its east edge, on M4 and
M6, from y = 2.256 to 11.920 um (``build/handoff/base/pcu_slice/pcu_slice.pins.csv``). Inside the
top, ``u_slice3`` is mirrored about the vertical axis, so its group faces west.

Signals route up to M6 in the slice and up to M7 in the top. M8 and M9 carry the top's power mesh,
and its VDD and VSS pins are on M9. The slice's supply pins are 18 M6 straps for each rail.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin (south edge, M5)
     - Drives
   * - ``clk_core``
     - 0.943 ns (1.06 GHz), ``fast`` 0.833 ns (1.2 GHz)
     - x = 134.652 um
     - all logic but the time-of-day input stage, both top SRAMs and the four slice clock pins
   * - ``clk_tod``
     - 6.206 ns (161.13 MHz)
     - x = 171.516 um
     - the time-of-day input stage by the south pins only

The two clocks are asynchronous, and the block carries its own crossing. The top's tree is balanced
against the slices' insertion delay, and each slice builds its own tree from its ``clk_core`` pin
(y = 4.380 um on its east edge, M4). In the base revision of commit 1b5ade9 the top's ``clk_core``
latency was 387 ps at TT with 13.8 ps of skew (run record "Top sign-off"). Sign-off's clocks check
judges the latency and skew of both revisions again, and the final top reuses the base's tree.

The crossing supports a ``clk_core`` period of at most 965 ps (1.036 GHz), the longest at which the
stamp stays within 12 ns ("Katydid-PCU interface", section Time of day). Every revision therefore runs
between 1.036 GHz and its own clock. ``clk_tod`` must run without a break while ``rst_tod_n`` is high,
because a stopped ``clk_tod`` leaves the last sample marked valid for as long as it stands.

Port budgets count from the mean clock arrival at the block's port registers, with minimum delays of
zero. The chip must keep its side within them:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``chg_valid``, ``chg_data``
     - ``clk_core``
     - input delay up to 380 ps
     - 4.0 ns
   * - ``dec_valid``, ``dec_data``
     - ``clk_core``
     - output delay up to 330 ps
     - 4.0 ns
   * - ``tod_count``
     - ``clk_tod``
     - input delay up to 3.1 ns
     - 4.0 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk_core``
     - 470 ps, ``fast`` 416 ps
     - 4.0 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_tod``
     - 3.1 ns
     - 4.0 ns

The files under ``constraints/`` take the reference register from the sign-off command's own Tcl
file while they are read, so they serve the flow and sign-off only. The hand-off's constraints are
written from them after the clock tree, and each budget names its reference register with
``-reference_pin``, the register nearest the mean clock arrival at that corner. They read in any SDC
timer, one file a mode and corner, and give the port slacks of sign-off (run record "Resolved
constraints in the hand-off"). In ``base_m1``'s release run the mean arrival of ``clk_core`` at the
top's registers at TT was 239 ps after the clock pin.

Resets
------

``rst_core_n`` and ``rst_tod_n`` are asynchronous and active low. Each enters its own two-flop
synchronizer, and every reset inside is synchronous. The clock of each reset must therefore run
while the reset is asserted. The minimum assertion is 8 ``clk_core`` cycles (7.544 ns) for ``rst_core_n`` and
5 ``clk_tod`` cycles (31.03 ns) for ``rst_tod_n``, as derived in "Katydid-PCU specification",
section Resets. Releases before 1.5 gave 4 ``clk_tod`` cycles, which a synchronizer that takes the
assertion one edge late makes too short on every revision ("Katydid-PCU interface", section Errata). Either reset may be applied alone. A core reset stops changes and beats and clears
every valid bit, after which the instruments must be configured again. A time-of-day reset leaves the core
running with time valid 0. The cycle timing of both at the pins is in "Katydid-PCU interface",
section Resets. The path from each reset pin to its first synchronizer stage is bounded to one
``clk_core`` period inside the block.

Each reset edge at a pin is taken at the first clock edge after it, or one edge later when the pin
moves within the first synchronizer stage's setup and hold window. The interface, section Resets,
lists for each edge of each pin which transfers are taken, which are ignored and which may go either
way. Two ways to live with that:

- A board that needs the exact edge releases ``rst_core_n`` from a register on ``clk_core`` and times
  that path in the chip's own sign-off to the D pin of the first stage (the register
  ``u_core_reset_sync.stage1$_DFF_P_`` in the top's netlist), with its setup and hold met at the edge
  it means to be ``r1``. The block's constraints bound only the maximum delay to that stage and leave
  hold out, so its timing view gives the reset pins a setup check against ``clk_core`` and no hold
  check: the hold side needs flat timing on the block's netlist and parasitics. The change sampled at ``r1 + 2`` is then the first one taken. The same holds for
  ``rst_tod_n``, ``clk_tod`` and ``u_tod_reset_sync.stage1$_DFF_P_``.
- A feed decoder that cannot know the edge counts ``r1`` from the first ``clk_core`` edge after the
  release and sends its first change that must be taken at ``r1 + 3`` or later. A ``BOOK`` or ``READ``
  at ``r1 + 2`` is taken whole or not at all, and its beat at ``r1 + 11`` tells which; a configuration
  write there must be sent again, or read back. Around the assertion it accepts a beat at ``e1 + 3`` or
  none, and treats every change from ``e1 + 2`` on as lost.

The minimum of ``rst_tod_n``, and the errata's sequence for the superseded revisions, already allow
for the later edge ("Katydid-PCU specification", section Resets).

Scan
----

The top has 20 scan chains. None crosses a clock or a level, and every clock gate opens while
``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops, base revision
     - Flops, final, final_m1, final_m2 and fast
   * - ``4n`` to ``4n + 3``
     - chains 0 to 3 of slice ``n`` (``u_slice0`` to ``u_slice3``)
     - ``clk_core``
     - 710, 710, 710, 717
     - 740, 740, 740, 745
   * - 16 to 18
     - top
     - ``clk_core``
     - 512, 512, 513
     - 512, 512, 513 (``final_m2`` 512, 514, 513)
   * - 19
     - top
     - ``clk_tod``
     - 36
     - 36

The lengths are those printed by scan stitching in the placement logs
(``build/pnr/logs/pcu_slice/place.log``, ``build/pnr/logs/final_pcu_slice/place.log`` and
``build/pnr/logs/katydid_pcu/place.log``). The final revision's top is the base's routed top, so its
own chains are the base's. The spare flops of the final revision (30 in each slice and 29 in the top)
are on no chain, and their clock, data and scan pins are tied low. ``final_m2`` uses two of the top's
spare flops, which joined chain 17 between ``toggle_seen`` and the toggle synchronizer.

There is no test-mode pin. The block shifts with ``scan_en`` at 1 and both clock pins at 100 MHz
(10 ns), which is the shift mode of the constraints (``LEVEL.shift.CORNER.sdc`` in the hand-off). While ``scan_en`` is 1
every flop loads its scan input, and the reset pins do not disturb shifting. A chain shows no
inversion at its ends. After as many shift edges as the chain has flops, ``scan_out[k]`` repeats
the bit that entered at ``scan_in[k]``. Inside a chain the flops are linked from their inverted
outputs. The k-th flop from ``scan_in`` holds the complement of the shifted bit when k is even, and
a chain of odd length ends on an inverter.

Every ``scan_out`` bit passes an AND with ``scan_en`` and is held at 0 while ``scan_en`` is 0. The
tester must therefore compare ``scan_out`` only while ``scan_en`` is 1.

Power
-----

The chip must feed the top's power mesh on M9 from bumps of 16 um on a 50 um pitch for each rail,
as listed below. The columns stand 49.824 um apart, one over the middle of each slice, and no bump is
over the notch. The exact feed points, which sign-off takes as ideal sources, are listed under
``power.sources`` in ``signoff/katydid_pcu.bumps.toml``, which ``scripts/bump_sources.py`` generates
from the bump map and the M9 straps and every top configuration includes.

.. list-table:: Bump centres (um)
   :header-rows: 1

   * - Rail
     - Rows (y)
     - Columns (x)
   * - VDD
     - 20, 70
     - 47.808, 97.632, 147.456, 197.280, 247.104
   * - VDD
     - 120, 170
     - 47.808, 97.632, 147.456
   * - VSS
     - 45, 95
     - 47.808, 97.632, 147.456, 197.280, 247.104
   * - VSS
     - 145, 195
     - 47.808, 97.632, 147.456

The static IR drop limit of 2% per rail of the 0.7 V supply is split into 0.5% for the slice and
1.5% for the top, because a cell in a slice sees both drops. The drop is counted from the bump points
at an ideal supply, so the chip's bumps, package and supply network are not part of it.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Limit
     - Base revision
     - Final, final_m1 and final_m2
     - fast
     - final_lp
   * - slice
     - 0.5%
     - 0.36%
     - 0.35%
     - 0.46%
     - 0.35%
   * - top
     - 1.5%
     - 0.93%
     - 0.95%
     - 0.99%
     - 0.93%
   * - in all
     - 2%
     - 1.29%
     - 1.29%
     - 1.45%
     - 1.27%

The figures come from the release 1.4 sign-off run, and ``runs/signoff.csv`` holds the same main
figures, each revision on its own sustained workload at its own clock. The base top draws 182.4 mW
there, the final, final_m1 and final_m2 tops 184.9 mW, the fast top 194.1 mW and the ``final_lp`` top
181.1 mW, most of it in the four slices (40.5 mW each in the base, 41.1 mW in the final, final_m1 and
final_m2, 43.1 mW in fast, 40.3 mW in ``final_lp``). The ``final_lp`` slice's logic draws 3.31 mW against
4.20 mW in ``final_m2``'s (run record "Power respin (final_lp)").
The fast figures take the SRAM power as stated at 1.06 GHz. With it scaled to 1.2 GHz, whole scratch
runs of both levels measured 0.46% at the slice (46.0 mW) and 1.06% at the top (207.0 mW), 1.52% in
all, within the split (run record "Release 1.3"). The run record "Top static drop" explains the grid
of the top and where its worst node lies.

SRAMs
-----

The SRAM power is an assumption of the specification, not a measurement:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Each (mW)
   * - ``fakeram_256x64`` (16 in the slices, 1 in the top)
     - 17
     - 4
   * - ``fakeram7_64x256`` (1 per slice)
     - 4
     - 6
   * - ``fakeram_256x128`` (top)
     - 1
     - 6

That is 98 mW for all 22 macros. Sign-off counts more than this. For every SRAM instance it adds the
figure above to the power that the macro's own view gives at the workload, about 3 mW a macro, so a
slice's five SRAMs count 36.9 mW instead of 22 mW. The final_m2 chip draws 184.9 mW in the release
1.3 sign-off run, and about 164 mW of it is SRAM power by that count, against the 98 mW above. The
logic takes the rest, about 4.2 mW a slice and 4.30 mW at the top.

The macros have typical-only timing views, which serve at every corner with 10% derate instead of
the 5% OCV of the cells. Every timing figure of a path through an SRAM and every power and IR figure
is therefore an estimate. The GDS holds the macros as empty cells, because the kit has no drawn
layout for them.

Timing views
------------

Each level has an abstract LEF and a Liberty model at each corner, with the supply and temperature
given in the models' headers. Setup is checked at SS and hold at SS and FF, both with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply and temperature
     - Liberty file
   * - SS
     - 0.63 V, 100 C
     - ``LEVEL.ss.lib``
   * - TT
     - 0.70 V, 25 C
     - ``LEVEL.tt.lib``
   * - FF
     - 0.77 V, 0 C
     - ``LEVEL.ff.lib``

The models are written from the routed database with its extraction and propagated clocks, under the
functional constraints. Each corner is written in a session of its own, because with several corners
loaded every model took the slow clock-to-output. No driving cell is set while they are written,
since a driver on ``clk_core`` would be counted into every arc. The chip times its own drivers into
the ports. The top's models contain the slices of the same revision.

The sign-off figures of the seven revisions are below. The fast revision's views are written from
its own constraints at 833 ps (``katydid_pcu.fast.func.sdc``, ``pcu_slice.fast.func.sdc``), from
which its hand-off constraints are written. The setup and hold slacks of paths through an SRAM
are estimates, as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - base_m1
     - Final revision
     - final_m1
     - final_m2
     - fast (833 ps)
     - final_lp
   * - setup slack at SS, slice and top
     - +46.5 ps and +134.3 ps
     - +46.5 ps and +139.8 ps
     - +28.1 ps and +99.7 ps
     - +28.1 ps and +100.4 ps
     - +28.1 ps and +99.7 ps
     - +29.2 ps and +44.5 ps
     - +45.9 ps and +127.3 ps
   * - hold slack at FF, slice and top
     - +6.5 ps and +6.5 ps
     - +6.5 ps and +6.5 ps
     - +6.4 ps and +6.5 ps
     - +6.3 ps and +6.5 ps
     - +6.3 ps and +6.4 ps
     - +6.6 ps and +7.6 ps
     - +5.5 ps and +8.9 ps

The flat timing of both levels together, from the release run, is in ``runs/release_1_4.rst``.

Revisions
---------

The final revision adds two trade-flow terms to the model inside the slice and spare cells at both
levels. ``final_m1`` changes the action rule for overlapping thresholds ("Katydid-PCU interface",
section Decision computation). ``final_m2`` adds the fix of the time-of-day stamp: after a core reset
the first valid stamp is always a count sampled after the ``rst_core_n`` pin rises, where the base,
final and ``final_m1`` revisions may give one sampled up to one ``clk_tod`` period before the rise
("Katydid-PCU interface", section Errata). ``base_m1`` is the base with the same fix, its top
synthesized and laid out again in the base's floorplan on the base slices.
``fast`` is ``final_m2``'s function for a ``clk_core`` of up to 1.2 GHz, and ``final_lp`` the same function
in new base layers at 1.06 GHz, laid out for power. Everything the chip sees at the
block's boundary stays the same, and ``make handoff`` fails unless the pin tables of every revision
equal the base's.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - base_m1
     - Final revision
     - final_m1
     - final_m2
     - fast
     - final_lp
   * - ``clk_core``
     - 943 ps
     - 943 ps
     - 943 ps
     - 943 ps
     - 943 ps
     - 833 ps
     - 943 ps
   * - RTL ``TERMS`` (and ``MAC_LANES``)
     - 16
     - 16
     - 18
     - 18
     - 18
     - 18
     - 18
   * - action where both thresholds are met
     - buy
     - buy
     - buy
     - none
     - none
     - none
     - none
   * - first valid stamp after a core reset
     - may be sampled before ``rst_core_n`` rises
     - sampled after ``rst_core_n`` rises
     - may be sampled before ``rst_core_n`` rises
     - may be sampled before ``rst_core_n`` rises
     - sampled after ``rst_core_n`` rises
     - sampled after ``rst_core_n`` rises
     - sampled after ``rst_core_n`` rises
   * - slice netlist
     - 10,765 cells at synthesis
     - the base's
     - 11,237 cells at synthesis, with two more multiply lanes, and 15 spare clusters
     - the final's, with three spares connected (NAND2, INV, NOR2) and the old buy net's loads moved
     - ``final_m1``'s
     - 11,479 cells at synthesis for 833 ps, 15 spare clusters, 66 cells in SLVT
     - 11,195 cells at synthesis, the flags of eight rows behind one clock gate, 15 spare clusters
   * - slice layout
     - base
     - the base's
     - placed and routed again in the base's floorplan
     - the final's cells and fill, with seven nets routed again
     - ``final_m1``'s
     - placed and routed again in the base's floorplan
     - placed and routed again in the base's floorplan, with the respin's tree, scan and hold settings
   * - top netlist and layout
     - base
     - 4,303 cells at synthesis, laid out again in the base's floorplan without spares
     - the base's with 29 spare clusters in free sites
     - the final's
     - ``final_m1``'s cells and fill, with seven spares connected (two flops) and 14 nets routed again
     - synthesized for 833 ps and laid out again with 48 spare clusters
     - synthesized at 943 ps and laid out again with 48 spare clusters
   * - slice and top timing views
     - base
     - the base slice's views, and new top views
     - new, from the final slice
     - new, from the final_m1 slice
     - ``final_m1``'s slice views, and new top views
     - new, at 833 ps
     - new, at 943 ps
   * - outline, pins, pin order, SRAMs, power grid and bump map
     - base
     - identical to the base
     - identical to the base
     - identical to the base
     - identical to the base
     - identical to the base
     - identical to the base

A ``final_m1`` part differs from a final part in the slice's ``V1``, ``M2``, ``V2``, ``M3``, ``V3``
and ``M4`` masks alone (``make mask-diff-final-m1``, run record "Spare cells and the first metal
fix"). Every layer below ``M1``, ``M1`` itself, ``V4`` to ``V9`` and ``M5`` to ``M9`` are the final's,
and the top's masks are the final's. Nothing in the PCU tells the two apart, so software must not
configure overlapping thresholds on a final part.

A ``final_m2`` part differs from a ``final_m1`` part in the top's ``V1``, ``M2``, ``V2``, ``M3``,
``V3`` and ``M4`` masks alone (``make mask-diff-final-m2``, run record "The time-of-day fix as a metal
change"), and its slices are ``final_m1``'s. So it shares every base-layer mask with the final
revision, and the top's ``M1`` and ``M5`` to ``M9`` with their vias with ``final_m1``.

A ``final_lp`` part has masks of its own at every layer too, in the base's pins, outline and SRAM
places, with the ``final_m2`` function at 943 ps. It draws less logic power than ``final_m2`` (run record
"Power respin (final_lp)"), and its timing views and constraints are its own.

A ``fast`` part has masks of its own at every layer. Its pins, outline and SRAM places are the
base's, so it drops into the same place in the chip, but its timing views, constraints and power are
its own and must be used together.
