Scan outputs held outside shift
===============================

The four-state check of the routed netlists (``make reset-x-netlist``) failed in the sign-off pass
of commit 1b5ade9:

.. code-block:: text

   reset_x: scan_out[18:0] FAIL unknown in 658 cycles, first at 7.6 ns (bits 1110011001100110011)

Eleven chains end on a register that reset does not load (a forward buffer word, an enumerator
product, a beat pipe stage, a ``dec_data`` bit), so in functional mode ``scan_out`` showed that
register's unknown content. The check watches every ``scan_out`` bit, and we kept it so.

Fix
---

The stitching (``flow/scan.tcl``, ``drive_scan_out``) now puts an ``AND2x2`` with ``scan_en`` in
front of every ``scan_out`` port buffer, named ``scan_out_hold_*``. While ``scan_en`` is 0 the port
is 0. Both chain tracers (``scripts/check_floorplan.tcl`` and ``scripts/scan_chains.py``) pass
through the gate's ``A`` input only, and the floorplan check also requires that every ``scan_out``
comes from such a gate whose ``B`` input is driven by ``scan_en`` through buffers.

The first top sign-off run after the fix failed ``constrained`` in shift mode:

.. code-block:: text

   fail endpoints/shift: 16 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[11], ...

The slice's timing model was written under the functional SDC, whose case analysis sets
``scan_en`` to 0, so the gate's output was constant and the model had no arc to ``scan_out``. The
views are now written with that case analysis lifted (``flow/views.tcl``). The slice's SS view then
has two ``rising_edge`` arcs from ``clk_core`` and a combinational arc from ``scan_en`` on each
``scan_out`` pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check, routed netlists
     - Commit 1b5ade9
     - After the fix
   * - four-state, ``scan_out``
     - 11 bits unknown for 658 cycles
     - all 11 watched outputs known over 640 cycles
   * - scan shift, slice
     - 4 chains pass
     - 4 chains, 2,847 flops, pass
   * - scan shift, top
     - 20 chains pass
     - 20 chains, 12,961 flops, pass
   * - slice sign-off, slack
     - +39.0 ps setup, +7.3 ps hold
     - +46.5 ps setup, +6.5 ps hold

The figures after the fix come from ``make reset-x-netlist scan-shift-slice scan-shift-top`` on the
routed netlists of the layout of commit e739786 and from the slice sign-off run of the same layout
(``--out build/signoff/slice_try1``). The failing figure before it is the run recorded in
`Project checks <own_checks.rst>`_, which stands as the check's failure without the fix.
