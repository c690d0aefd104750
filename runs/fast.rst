Fast speed grade at 833 ps
==========================

The ``fast`` revision is the ``final_m1`` function closed at 1.2 GHz in the base's outline and pins
(specification, section Fast speed grade). The figures below come from the development runs of this
work: the layouts and sign-off runs of commit 9fa6c33, whose whole sign-off runs of
``signoff/pcu_slice_fast.toml`` and ``signoff/katydid_pcu_fast.toml`` both ended in SIGNOFF PASS. The
release run that repeats them from a clean checkout is ``runs/release_1_2.rst``.

.. image:: pcu_slice_fast_routed.png
   :width: 300

.. image:: katydid_pcu_fast_routed.png
   :width: 420

Before: final_m1 at 833 ps
--------------------------

``make path-classes-final-m1`` timed the routed ``final_m1`` levels with the fast constraints on
sign-off's parasitics. Hold passed everywhere (+6.4 ps at worst) and the top alone passed setup
(+25.2 ps). Setup in the slices failed on 1,160 endpoints of the flat design:

.. list-table:: Setup at SS, flat, worst slack (ps) and failing endpoints
   :header-rows: 1

   * - Class
     - final_m1 at 833 ps
     - fast
   * - multiply stage
     - -82.4 (228)
     - +36.1
   * - sum stage
     - -71.7 (44)
     - +36.7
   * - enumerator to write queue
     - -69.8 (272)
     - +48.4
   * - refresh pick
     - -63.9 (316)
     - +29.0
   * - sweep address to the parameter SRAM
     - -57.4 (20)
     - +51.3
   * - version read and bump
     - -43.7 (280)
     - +80.5
   * - grant to the decision SRAMs
     - +33.8
     - +66.6
   * - answer read (slice), template read (top)
     - +39.4, +31.5
     - above +150, +102.9
   * - the top's SRAM inputs
     - +25.2
     - +52.4
   * - merge to the decision pins
     - +109.0
     - +102.9
   * - change-bus inputs
     - +136.7
     - +100.9
   * - slice boundary
     - +130.5
     - +103.8
   * - hold at FF, worst of all classes
     - +6.4
     - +6.6

The ``fast`` figures come from ``make path-classes-fast`` on the fast layouts and their sign-off
parasitics. No class fails at either level or flat.

Fixes
-----

Synthesis against the 833 ps constraints did most of the work. The ``final_m1`` netlist had been
mapped for 943 ps, and its deepest paths carried RVT cells that repair had chosen at 943 ps. The new
slice netlist has 2% more cell area (1,806.7 against 1,771.3 um2 of standard cells at synthesis), and
after placement 11 paths were within 40 ps of failing. The swap of 104 cells on them left the worst at
+0.3 ps, and the LVT-only setup repair took it to +33.2 ps. At the later stages the swap only had to
keep margin:

.. list-table:: ``swap_slvt`` in the fast slice (flow log)
   :header-rows: 1

   * - Stage
     - Margin
     - Paths under it
     - Cells swapped, by class
     - Worst slack after the stage
   * - placement
     - 40 ps
     - 11
     - 104 (refresh pick 48, sum stage 33, parameter SRAM address 23)
     - +33.2 ps
   * - clock tree
     - 25 ps
     - 2
     - 18 (sum stage)
     - +22.9 ps
   * - global route
     - 20 ps
     - 0
     - 0
     - +13.4 ps (estimate)
   * - ECO, extracted
     - 5 ps
     - 0
     - 0
     - +26.3 ps

Sizing after each swap took some SLVT cells back, so the routed slice holds 66 SLVT cells of 15,617
(0.4%). The top needed none: its worst path before the ECO was +43.6 ps. In all, 264 of 70,261 cells
of the chip are SLVT (0.4%), far under the 28% cap at each level (``make own-checks-fast``, check
``slvt``). RVT cells are the hold delay cells alone, as planned: ``HB1xp67`` to ``HB4xp67``, 1,969 in
the slice and 1,246 at the top (check ``rvt``, which fails on any other RVT master and was shown
failing on a netlist with one stray ``INVx2_ASAP7_75t_R``, ``make slvt-share-over``). The macros kept
the base's places, and no clock latency or skew was set by hand.

.. list-table:: Trees, hold repair, power and drop (sign-off)
   :header-rows: 1

   * - Figure
     - final_m1 slice
     - fast slice
     - fast top
   * - clock latency at TT
     - 211 ps
     - 201 ps
     - 313 ps
   * - clock skew, port-register skew
     - 14.2 ps, 8.6 ps
     - 15.1 ps, 6.3 ps
     - 12.4 ps, 8.0 ps
   * - hold delay cells
     - 1,810
     - 1,969
     - 1,246 (final_m1 top 1,054)
   * - setup slack at SS, hold slack at FF
     - +28.1 ps at 943 ps, +6.3 ps
     - +29.2 ps at 833 ps, +6.6 ps
     - +44.5 ps at 833 ps, +7.6 ps
   * - power, sustained workload at the grade's clock
     - 41.1 mW
     - 43.1 mW
     - 194.1 mW
   * - static IR drop (limit 0.5% slice, 1.5% top)
     - 0.35%
     - 0.46%
     - 0.99%

Flat timing across both levels at 833 ps (``make own-checks-fast``): setup +29.0 ps and hold +6.6 ps
in the functional mode, +613.6 ps and +6.6 ps in shift. Scan shift passed through all 20 chains, and
no control output was unknown after reset, on RTL or netlists.

Findings on the way
-------------------

The testbench at 833 ps (``+period_ns=0.833`` in the fast design descriptions) failed ``reset_core``
on ``final_m1``'s RTL:

.. code-block:: text

   fail run/test=reset_core: BENCH FAIL stamp a26a2784 is not a count sampled in the last 12 ns (it
   was sampled 10.226 ns before the beat, releases at 1593.590 ns), in beat a26a2784...19e6 of the
   change sampled at edge 1913

The stamp was sampled 0.87 ns before the core reset was released. The crossing's toggle synchronizer
is reset with the core, so a toggle flipped just before the release looked like a new sample after
it. ``eco/fast.patch`` makes the core side follow the toggle without loading for three cycles after
its reset. With it the locked bench passes all 15 runs at 833 ps (``make bench-top-fast``) and the
mutants and coverage pass as before. The base, final and ``final_m1`` revisions keep the fault; their
bench runs at 943 ps never reach the phase that shows it.

The first fast top placed its change and south pins afresh, and sign-off's frozen check failed on 85
pins and 97 places in the pin order. The fast top's floorplan now replays the base top's pins. The
first fast slice failed sign-off's slew check on 20 pins of the scan-enable tree, which the
functional constraints hold constant, so the flow never saw their slew; the ECO now counts slew with
``scan_en`` free and repairs it. At the top, timing repair at placement took out the port buffer of
``rst_core_n``, a path bounded by the 833 ps max delay, and sign-off's port-buffer check failed. The
ECO now buffers any bare switching input. The floorplan check's scan tracer stopped on the fast
slice at a ``CKINVDCx16`` that repair had used as a data repeater; the check now counts clock
inverters as repeaters.

SRAM power at 1.2 GHz
---------------------

Sign-off takes the SRAM power stated at 1.06 GHz. ``make ir-scaled-fast`` ran the fast slice's power
and IR checks on a scratch configuration with every macro's power times 943/833 (4.53 and 6.79 mW):
the slice drew 46.0 mW and dropped 0.46%, within its 0.5% share. The worst node is the same as with
the locked figures. The top cannot be measured so, because a top run takes the slices' power only
from a whole slice run. Scaled by hand from its whole run (194.1 mW, of which 172.4 mW in the
slices), the top draws about 207 mW and drops about 1.06%, within 1.5%, and the two together about
1.52% of the 2%. That top figure is an estimate.

What remains
------------

The worst paths left are the slice's refresh pick (+29.0 ps, forward buffer to the sweep's captured
version) and the multiply and sum stages (+36 ps). SRAM timing rests on typical-only views with a
10% derate, so every path that an SRAM starts or ends is an estimate: the slice's SRAM paths have
+51.3 ps or more, the top's template read +102.9 ps. The synchronizers' mean time between failures at
833 ps is not stated, because the kit gives no resolution time constant.
