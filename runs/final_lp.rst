Power respin (final_lp)
=======================

Release 1.3 showed the production slice drawing 4.20 mW of logic power at the sustained workload,
against 3.57 mW in the base slice, almost all of it in the clock network. This record gives the
causes, read from the release 1.3 layouts (rebuilt in this session with byte-identical DEFs), the
fixes in the ``final_lp`` revision, and the results.

Causes
------

Clock tree of the final slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both slices ran the same tree step with the same settings (``-max_skew 25``, ``-max_slew 50``, the
same buffer list and wire model). The tree builder keeps back about 40 ps for what legalizing and
routing may add, which already exceeds a 25 ps limit. Both logs say so::

  base   [INFO CTS-0911] ... 40 ps are kept back ..., which takes up the limit of 25 ps. A limit of about 51 ps leaves room.
  final  [INFO CTS-0911] ... 39 ps are kept back ..., which takes up the limit of 25 ps. A limit of about 50 ps leaves room.

With a limit it cannot meet, the builder spends buffers on skew as long as it finds a way. On the
base placement it stopped at 21.7 ps, on the final placement it went on to 11.6 ps with a seventh
level::

  base   Created 179 clock buffers.  Max level of the clock tree: 6.  Leaf buffers 155
         Latency 201.7 - 223.4 ps, skew 21.7 ps, largest slew at a register 50.1 ps, wire 7400 um
  final  Created 271 clock buffers.  Max level of the clock tree: 7.  Leaf buffers 227
         Latency 221.6 - 233.2 ps, skew 11.6 ps, largest slew at a register 46.6 ps, wire 7364 um

The same tree step on the final slice's own placement with ``-max_skew 40`` built 181 buffers and
20.6 ps of skew, and on the base placement it built the same 179 as before. ``make clock-trees``
compares the routed trees:

.. list-table::
   :header-rows: 1

   * - Routed slice
     - base
     - final_m2
   * - register sinks
     - 2,847
     - 2,965
   * - tree buffers, levels
     - 184, 6
     - 276, 7
   * - registers per leaf net, mean
     - 19.6
     - 14.3
   * - clock wire
     - 7,694 um
     - 7,456 um
   * - clock gates, distance to their registers' centre
     - 84, 2.5 um
     - 84, 2.6 um
   * - tree buffer power (sign-off, ``power/instances.tsv``)
     - 0.920 mW
     - 1.457 mW

The clock gates sit with their registers in both slices, and the wire is about the same. The extra
92 buffers and their level, drawing 0.54 mW, are the whole regression.

Hold delay cells
~~~~~~~~~~~~~~~~

``make hold-cells`` on the ``final_m1`` levels (the ``final_m2`` slices, and a top that the metal fix
left with the same cells) counted 1,810 delay cells in a slice and 1,054 at the top. Two causes run
through every class:

- The repair pads ends that meet hold narrowly, as its own allowance for coupling and variation,
  whenever its margin is 0 or a little above. At the final slice's global route no end failed, and
  543 cells went in for padding alone::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 1122 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 543 hold buffers.

  The SDC already holds 10 ps of hold uncertainty for those effects.
- The tree step repairs hold on placement estimates of the clock wires, and global routing moves the
  arrivals again, so both stages add cells for the same ends.

By class, with the path that carries the most delay cells:

.. list-table::
   :header-rows: 1

   * - Class
     - Slice
     - Top
     - Worst path
     - Why it is short
   * - scan shift
     - 958
     - 337
     - ``u_queue.g_entry[0].word_q[21]`` to ``dsp_data_q[28]/SI``, 3 cells
     - chains are stitched on the first, untimed placement, so neighbours in a chain land on
       different leaves and often on far branches of the tree
   * - SRAM inputs
     - 448
     - 373
     - ``u_staging.g_quarter[0].data_q[1]`` to ``u_param_ram`` ``wd_in[1]``, 3 cells
     - the SRAM clock pin takes the registers' latency, the macros ask 50 ps of hold, and 365 of the
       slice's cells sit on the parameter SRAM's write data, which comes straight from registers
   * - slice boundary
     - 292
     - 51
     - ``snp_rsp_data[4]`` to ``snp_data_q[4]``, 3 cells; at the top ``u_slice1/ans_data[24]`` to
       ``u_merge.answer[24]``, 2 cells
     - inputs arrive at the mean clock arrival with no minimum delay, and the port registers are
       clocked later than the mean; the slices' outputs reach the merge registers early
   * - top buses
     - 0
     - 83
     - ``chg_data[22]`` to ``u_ingress.change_data[22]``, 2 cells
     - the same input budget at the top's change bus, and the formatter's register to ``dec_data``
   * - other
     - 112
     - 210
     - ``u_port.answer_data[1]`` to ``ans_data[1]``, 2 cells; ``tod_count[0]`` to
       ``u_tod_cross.held_word[0]``
     - direct register transfers across leaves, and the padding above

The fixes
---------

``final_lp`` is ``final_m2``'s RTL (the three released patches) with a fourth patch, synthesized on its
own and laid out afresh at both levels in the base's outline, pins and pin order, with the settings
of ``flow/final_lp.tcl``.

- Tree: ``-max_skew 40``, a limit that the builder can meet.
- Scan: once the tree stands, the chains are stitched again in the order of a walk down the tree
  (registers of a leaf by nearest neighbour, then the nearest branch), with the same lengths, ports
  and output gates. No lockup element was needed, since every chain stays on one clock and the
  crossings between leaves of one tree are short.
- SRAM clocks: each SRAM's clock buffer is fed from one to four levels higher up the tree, one level
  at a time, while its inputs keep 10 ps of setup slack, until their hold slack reaches 15 ps.
- Hold margin: repair runs just under 0 (``-0.01`` ps), which turns the padding off, and the routed
  ECO gives every end still under 5 ps one delay cell where its setup slack allows. The top's floor
  is 10 ps: with 5 ps, the top passed sign-off at +4.4 ps, but flat timing failed by 1.5 ps at five
  of the change bus's port registers, since its mean clock arrival takes in the slices' registers.
- Vt: repair sizes among LVT cells, and RVT serves the hold delay cells alone, as in the fast grade.
- RTL (``eco/lp.patch``): the slice's per-row cold, pending, book-valid and parameter-valid flags,
  256 registers, took a clock every cycle (0.34 mW in the ``final_m2`` slice's power report, the
  largest ungated bank). A clock gate for each group of eight rows now clocks them only on reset or
  on a bump, pick or cold clear of a row in the group, the only edges that can change them.
- Spares: 15 clusters in a slice and 48 at the top, all unused, the top's reaching the channel
  cells, as in the fast grade.

Results
-------

Sign-off figures of the release 1.4 run for both revisions, which equal the development build's
(its DEFs came out byte for byte the same), and hold cell counts of ``make hold-cells`` on the
development build. Power is at the sustained workload and 943 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - final_m2 slice
     - final_lp slice
     - final_m2 top
     - final_lp top
   * - logic power (``power_mw`` less ``macro_power_mw``)
     - 4.195 mW
     - 3.313 mW
     - 4.309 mW
     - 4.025 mW
   * - clock part
     - 1.503 mW
     - 0.913 mW
     - 1.033 mW
     - 0.826 mW
   * - sequential part
     - 1.785 mW
     - 1.470 mW
     - 1.625 mW
     - 1.688 mW
   * - combinational part
     - 0.908 mW
     - 0.929 mW
     - 1.650 mW
     - 1.511 mW
   * - clock tree buffers, clock gates
     - 276, 84
     - 195, 92
     - 128, 36
     - 85, 36
   * - hold delay cells (hold buffers)
     - 1,810 (25)
     - 616 (72)
     - 1,054 (16)
     - 193 (101)
   * - of them scan shift
     - 958
     - 8
     - 337
     - 17
   * - of them SRAM inputs
     - 448
     - 364
     - 373
     - 0
   * - of them slice boundary and top buses
     - 292
     - 167
     - 134
     - 71
   * - of them other
     - 112
     - 77
     - 210
     - 105
   * - cell area
     - 2,334.6 um2
     - 2,264.2 um2
     - 1,059.4 um2
     - 995.9 um2
   * - setup slack at SS
     - +28.1 ps
     - +45.9 ps
     - +99.7 ps
     - +127.3 ps
   * - hold slack at FF
     - +6.3 ps
     - +5.5 ps
     - +6.4 ps
     - +8.9 ps
   * - static IR drop
     - 0.35%
     - 0.35%
     - 0.95%
     - 0.93%
   * - chip power
     -
     -
     - 184.9 mW
     - 181.1 mW

Both levels give SIGNOFF PASS, with the power goals met: slice logic power 3.31 mW (at most 3.65),
slice clock power 0.91 mW (at most 1.02, below the base's 0.97 mW), top logic power 4.03 mW (at most
4.30). The flag gates took 0.32 mW off the slice's sequential power, the tree 0.59 mW off its clock
power. ``make hold-cells`` counts 616 and 193 delay cells against targets of 905 and 527. Flat timing
of both levels is +45.7 ps setup and +3.2 ps hold, and every own check passes (scan shift through
all 4 and 20 chains, unknowns after reset, channels, drop 1.27% in all, floorplan and spares, SLVT
none, RVT only in the hold delay cells, abstracts and pin table equal to the base's). The routed
netlists of both levels are proved equal to the RTL (``make eq-routed``).

The SRAM leads: the four decision SRAMs of the slice took their clock two or three levels up and
the top's two SRAMs two levels up. The parameter SRAM kept its place, since one level up took its
inputs' setup slack under the 10 ps kept (13.0 ps before the move), and its write data keep most of
the slice's 364 SRAM-input cells. The restitched chains cross from one clock net to another 151 times
in a slice and 62 times at the top.

.. image:: pcu_slice_final_m2_clock.png
   :width: 360

.. image:: pcu_slice_final_lp_clock.png
   :width: 360

The clock wires of the ``final_m2`` slice (left) and the ``final_lp`` slice (right).

What was not done
-----------------

- Three other ideas were tried on the first ``final_lp`` slice and dropped. Leading whole groups of
  registers whose inputs failed hold (the SRAM lead applied to clock gates and leaves) cost 40 more
  delay cells in the slice and led no group at the top, whose hold misses appear only after global
  route. The tree's ``-useful_skew`` and ``-may_skew`` options built the same tree. Evening the tree
  after global route (``repair_clock_tree``) changed no hold count.
- A clock gate for each row, the first form of the RTL patch, took the slice to 3.47 mW of logic power
  but 1.09 mW of clock power, over the 1.02 mW goal: the 64 gates added sinks all over the ungated
  tree. One gate for each group of eight rows met both.
- Sign-off's mutant run on the ``final_lp`` slice kept one survivor beside the known ones:
  ``book_valid[row] <= 1'b1`` with its value stuck at 1. The testbench is locked, so it stays listed.
- The fast grade's SLVT swap (``flow/fast.tcl``) hands ``-slack_max`` its margin in seconds, while the
  command reads the SDC's unit, ps, so it swaps only on failing paths rather than on paths under the
  margin. The fast revision is released and was left as it is; ``final_lp`` uses no SLVT.
- The top's hold floor of 10 ps is set by the flat check's mean clock arrival, not by a measured
  coupling effect. The SDC's 10 ps hold uncertainty stands for coupling and variation at both levels.
