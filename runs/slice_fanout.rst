Fanout limit in slice repair
============================

In slice-2 the worst slack fell from +11.0 ps after timing-driven global placement to -133.9 ps
(TNS -35.9 ns) after electrical repair, and timing repair then had to win it back. The flow set a
design fanout limit of 24, which we had added so that ``scan_en`` would get a buffer tree.

Cause
-----

The worst path after electrical repair ran from the dispatch register through the row decode into
the version registers of one instrument row. The decode output drives the data pins of 64 rows,
and the fanout limit split it into chains of weak buffers:

.. code-block:: text

   Startpoint: dsp_data_q[6]$_DFF_P_
   Endpoint: u_state.g_row[14].version_q[4]$_SDFF_PP0_
       22   15.1  189.2   87.7  330.9 ^ rebuffer332/Y (INVx1_ASAP7_75t_L)
       12    9.5   80.4   95.7  426.6 ^ fanout1250/Y (BUFx2_ASAP7_75t_R)
       20   17.7   81.7   46.1  790.7 ^ rebuffer620/Y (BUFx3_ASAP7_75t_L)
       24   18.2  143.8  115.5  987.5 ^ fanout1293/Y (BUFx2_ASAP7_75t_R)
                                -126.4   slack (VIOLATED)

The limit was not needed for ``scan_en``. Without it, the slew limit alone gives ``scan_en`` a tree
of 125 nets whose largest fanout is 48, and the floorplan check holds that at 64.

Fix
---

Slice-3 sets no fanout limit. Electrical repair then adds one buffer, and timing repair ends with
fewer cells and more slack.

.. list-table::
   :header-rows: 1

   * - Run
     - After electrical repair
     - After timing repair
     - Cells
     - Cell area (um2)
     - ``scan_en`` tree
   * - slice-2, limit 24
     - -133.9 ps
     - +47.0 ps
     - 12,162
     - 2,083.1
     - 177 nets, fanout 24
   * - slice-3, no limit
     - +20.9 ps
     - +50.1 ps
     - 11,765
     - 2,055.2
     - 125 nets, fanout 48

Worst paths at placement
------------------------

These are the paths that the RTL owners may want to look at before the clock tree.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``u_state.param_valid[34]`` to ``u_sweep.captured_version[4]``
     - +50.1
     - the sweep's pick over 64 instruments and the version read behind it
   * - ``u_enumerator.weight_q[10]`` to ``u_enumerator.s2_product[1][14]``
     - +51.6
     - an INT8 multiply in one stage, a chain of full adders with short wires
   * - decision SRAM ``rd_out`` to ``u_port.answer_data[65]``
     - +185.6
     - 239.8 ps of derated access, the four-SRAM select and the tag compare

The version write path of slice-2 shows that the 64-row decode is the slice's sensitive net. The
clock tree will add its buffers to the same rows, and a copy of the decode per row group in the
RTL would relieve it if it binds after the tree.
