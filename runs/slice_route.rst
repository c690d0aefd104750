Slice clock tree, hold and route
================================

The slice goes from its placed database through the clock tree (``flow/cts.tcl``), global route
(``flow/groute.tcl``), detailed route (``flow/droute.tcl``), fill and extraction
(``flow/final.tcl``) to the GDS (``flow/gds.py``) in about 80 seconds on eight threads. Repair runs
with both corners loaded, SS for setup and FF for hold, and the SRAMs' typical view serves in both.

Clock tree
----------

The tree is built from ``clk_core`` with LVT buffers, a 50 ps slew aim and a 25 ps skew bound at
SS. It has 214 buffers and reaches the 2,847 registers at 221 to 232 ps. Sign-off reads a skew of
15.3 ps, a largest clock-pin slew of 35.8 ps at TT (limit 60) and port registers within 6.1 ps of
the mean arrival (limit 30).

The five SRAM clock pins are taken off ``clk_core`` before the tree and joined to it afterwards,
so that the tree builder does not give them a macro tree of their own. In the first run we hung
each pin on the nearest leaf net. That added the 25 fF pin and up to 30 um of wire to a leaf that
already drove 25 registers, and at FF the SRAM's clock came 50 to 70 ps after its registers':

.. code-block:: text

   25   71.9   59.1   36.4  155.3 ^ clkbuf_leaf_21_clk_core/Y (BUFx8_ASAP7_75t_L)
                99.9   41.6  196.8 ^ g_decision[3].u_ram.u_macro/clk (fakeram_256x64)
                       50.0  249.6   library hold time
                             -43.0   slack (VIOLATED)

Now each SRAM gets a buffer of its own beside its clock pin, of the nearest ungated leaf's size
and fed from that leaf's input (``hang_sram_clocks`` in ``flow/clock.tcl``). The SRAM then sees
the latency of the registers around it. What hold repair still does at the SRAM inputs comes from
the macros' 50 ps hold time.

Hold
----

Three groups of endpoints miss hold at FF once the tree is in. The SRAM write data and address
miss by about 18 ps on average, because of the macros' hold time. The 180 registered inputs miss
by about 30 ps, because their budget allows an arrival at the mean clock edge and their registers
are clocked 20 ps after it. Scan chain hops between neighbouring flops miss by a few ps.

The platform bars the HB delay cells together with its tiny cells, so the first repairs used
BUFx2 and BUFx4 at two to four cells an endpoint. The flow now frees the HB cells for hold repair
alone.

.. list-table::
   :header-rows: 1

   * - Hold repair after the tree
     - Cells added
     - Utilization after
   * - margin 15 ps, SRAMs on leaf nets
     - 2,712 (repair stopped at its cap)
     - 58.0%
   * - margin 5 ps, SRAM buffers
     - 2,136
     - 55.9%
   * - margin 0, SRAM buffers
     - 1,881
     - 55.4%
   * - margin 0, SRAM buffers, HB cells
     - 1,103
     - 53.6%

Global route adds another 670 cells of hold padding at ends that meet hold narrowly. The final
slice has 14,136 cells at 55.3% utilization.

Sign-off findings on the routed slice
-------------------------------------

The first routed slice (slice-4) passed timing at sign-off and failed two items:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: _02976_ and inst:g_decision[0].u_ram.u_macro
        at 60.016 55.224 um, _03040_ and inst:g_decision[1].u_ram.u_macro at 72.048 55.224 um
   fail port_buffers: 2 ports meet logic with no buffer or pad between: dsp_valid, snp_rsp_valid

The decision SRAMs of each pair were stacked edge to edge. The lowest read pin of the upper macro
(``rd_out[0]``) lies 48 nm above its bottom edge, so the wire into it came within spacing of the
lower macro's M4 obstruction, and the router had no other way in. The floorplan now leaves 0.24 um
(five M4 pitches) between the stacked macros. The pin group still fits below them, with 9.96 um of
edge for 9.0 um of pins.

The two inputs drove gates directly. Placement now puts a buffer on every switching input that
does not already drive buffers alone. In the first try timing repair removed the two new buffers
again, so they are now kept from it. The first version of that
rule left inputs into registers and blocks bare, which the top then failed for ten ports
(`Top route <top_route.rst>`_).

The summary that the final stage printed in slice-4 came from a session without the extracted
parasitics (83 ps of setup slack against sign-off's 38). The stage now reads its own SPEF back
and reads the constraints after it, so that the port budgets count from the extracted mean clock
arrival.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Routing items
     - Port buffers
     - Cells
   * - slice-4
     - +37.9
     - +4.6
     - 2 failed
     - 2 failed
     - 13,574
   * - slice-5, stack gap, two input buffers
     - +46.3
     - +1.8
     - pass
     - pass
     - 14,079
   * - slice-6, every input buffered
     - +39.0
     - +7.3
     - pass
     - pass
     - 14,136

Slack figures are sign-off's. Slice-5 failed only the bench group, on a time-of-day reset fault
in the RTL that was mended before slice-6 (`Slice sign-off <signoff_pcu_slice.rst>`_).

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Slack (ps)
     - Cause
   * - ``u_enumerator.s2_product[13][9]`` to ``u_enumerator.s3_sum[19]``
     - +31
     - the sum of 16 signed products in one stage, a carry chain of 20 bits
   * - ``u_buffer.g_entry[2].row_q[1]`` to ``u_sweep.captured_version[3]``
     - +39
     - the sweep's pick over 64 instruments, which prefers those in the forward buffer, and the
       version read behind it
   * - ``u_enumerator.shift_q[2]`` to ``u_queue.g_entry[0].word_q[1]``
     - +41
     - squash shift, saturation and threshold compare into the write queue

These are the flow's own figures after extraction. Both enumerator paths are in the logic that the
final revision grows to 18 terms. If the sum stage binds there, splitting it into two adder
levels across ``s3`` costs one refresh cycle and no lookup latency.
