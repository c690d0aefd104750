Project checks beside sign-off
==============================

Sign-off does not trace scan chains, look for unknowns after reset, time the levels flat or judge
the utilization, SLVT, channel and drop-split targets. ``make own-checks`` runs our own checks for
these (``scripts/checks.mk``), each to the end even when an earlier one fails, and fails when any of
them fails or cannot run.

The checks read the placed levels until the final ones are named on the make command line:

.. code-block:: text

   make own-checks CHECK_SLICE_NETLIST=... CHECK_TOP_NETLIST=... CHECK_SLICE_DEF=... CHECK_TOP_DEF=... \
     CHECK_SLICE_SPEF=build/signoff/pcu_slice/parasitics/CORNER.spef \
     CHECK_TOP_SPEF=build/signoff/katydid_pcu/parasitics/CORNER.spef

``CORNER`` stands for SS or FF. Without the two SPEF variables, flat timing estimates the wires
from the placed DEFs and keeps the clocks ideal, and every figure it prints is marked as a
placement estimate. The lookup latency (at most 11 cycles) has no check here, because sign-off
already judges the bench's ``lookup_latency_cycles`` as a goal of the top. Its last bench run gave 9.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Method
   * - ``scan-shift-slice``, ``scan-shift-top``
     - every chain shifts a pattern out after exactly its length, with the inversion that the
       netlist gives it
     - ``scripts/scan_chains.py`` traces each chain from ``scan_in[n]`` to ``scan_out[n]`` through
       buffers, inverters and the slice copies. ``tb/scan_shift_tb.sv`` then holds ``scan_en`` at 1
       in the simulator and shifts a maximal-length sequence into every chain at once.
   * - ``reset-x-rtl``, ``reset-x-netlist``
     - ``dec_valid``, ``scan_out`` and each slice's ``ans_valid`` and ``snp_req_valid`` are never
       unknown once their clock's reset pin has risen
     - ``tb/reset_x_tb.sv`` starts from all unknown, holds both resets for their minimum length (8
       ``clk_core`` and 4 ``clk_tod`` cycles), drives 600 cycles of random changes of every kind with
       unknown data between them, and resets each clock alone in the middle of the traffic.
   * - ``flat-timing``
     - setup at SS and hold at FF, in ``func`` and ``shift``, WNS at least 0, with parasitics on
       every loaded net
     - ``scripts/flat_timing.tcl`` links both netlists, reads the top's SPEF and the slice's SPEF
       once for each copy (``-path``), and applies the top's SDC.
   * - ``check-targets``
     - utilization, SLVT at most 28% per level and over the chip, channels at most 10 um, slice drop
       plus top drop at most 2%
     - ``scripts/check_targets.py``. Utilization comes from the floorplan check of the placed levels,
       the SLVT share from the netlists, the channels from the top's DEF and the drops from the two
       sign-off reports.

Results on the placed levels
----------------------------

.. code-block:: text

   chains: 4, 2847 of 2847 flops
   scan_shift: PASS 4 chains, 813 shift cycles
   chains: 20, 12961 of 12961 flops
   scan_shift: PASS 20 chains, 813 shift cycles
   reset_x: PASS 11 outputs known over 640 cycles after reset, 147 beats
   reset_x: scan_out[18:0] FAIL unknown in 658 cycles, first at 7.6 ns (bits 1110011001100110011)
   flat_timing: func SS setup WNS +46.5 ps, TNS 0.0 ps, 0 failing endpoints, 0 loaded nets without parasitics, placement estimate
   flat_timing: func FF hold WNS -11.8 ps, TNS -5472.1 ps, 801 failing endpoints, 0 loaded nets without parasitics, placement estimate
   flat_timing: shift SS setup WNS +695.3 ps, TNS 0.0 ps, 0 failing endpoints, 0 loaded nets without parasitics, placement estimate
   flat_timing: shift FF hold WNS -11.8 ps, TNS -5472.1 ps, 801 failing endpoints, 0 loaded nets without parasitics, placement estimate
   PASS  utilization  pcu_slice: 50.6% of the free core (band 49 to 53%), 0 unplaced
   PASS  slvt         chip (4 slices and the top): 0 of 53709 cells, 0.0% (at most 28%)
   PASS  channels     u_slice0-u_slice1 9.792, u_slice2-u_slice0 9.816, u_slice1-notch 9.792, u_slice3-notch 5.400 um (at most 10 um)
   FAIL  drop         build/signoff/pcu_slice/report.json has no ir_drop_pct, so the drop is not measured

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Placed levels
     - Source
   * - slice chains
     - 4, every flop
     - 710, 710, 710 and 717 flops, in phase
     - placement
   * - top chains
     - 20, every flop
     - 16 through the slices, 512, 512, 513 and 36 flops of the top, in phase
     - placement
   * - flat setup WNS, ``func`` at SS
     - 0 ps
     - +46.5 ps
     - placement estimate, ideal clocks
   * - flat hold WNS at FF, both modes
     - 0 ps
     - -11.8 ps (801 endpoints)
     - placement estimate, ideal clocks, no hold repair yet
   * - slice utilization
     - 51% (band 49 to 53%)
     - 50.6%
     - placement, as the specification defines it
   * - SLVT share
     - 28%
     - 0% at both levels
     - placement
   * - widest channel
     - 10 um
     - 9.816 um
     - placement
   * - drop, slice plus top
     - 2%
     - not measured
     - no sign-off report yet

Every chain is in phase at its ends, because the stitching puts an inverter in front of
``scan_out`` where a chain has an odd number of flops. The worst flat hold paths end on the data
inputs of the slices' parameter SRAMs (50 ps of hold in its Liberty) from staging registers one
inverter away. The tree and hold repair are still to come at both levels, so this figure only says
that flat timing reaches those paths. The worst flat setup path in ``func`` runs from the last flop
of chain 3 in ``u_slice1`` through the top's buffers to ``scan_out[7]``, against the 470 ps output
budget of the top's SDC. It gives +46.5 ps, as the top's own placement run did on the slice's
timing view, so at this stage the view and the flat netlist agree on that path.

Unknown ``scan_out`` bits
-------------------------

On the RTL ``scan_out`` is tied to 0. On the stitched netlists, 11 of the 20 bits stay unknown
through the whole functional run: chains 0 and 1 of every slice and the three ``clk_core`` chains
of the top. Each of them ends on a register that reset does not load (a forward buffer word, an
enumerator sum, the beat pipe, ``dec_data[59]``), so in functional mode the port shows that
register's unknown content. Chains 2, 3 and 19 end on registers with a reset and pass. Either
ending those chains on reset registers or gating ``scan_out`` with ``scan_en`` at the port would
mend it. The row ``reset_unknowns`` in ``signoff/pending`` holds it.

Bad inputs
----------

Every check was seen to fail. The bad netlists and SPEFs were made in ``/tmp`` from the placed
levels and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift
     - slice netlist with ``SE`` of ``u_state.book_valid[40]`` tied to 0
     - ``chain 2 FAIL 51 of 96 bits wrong from edge 714 (netlist: 710 flops, in phase; simulated: no match)``
   * - scan shift
     - slice netlist with ``SE`` of the clock gate ``u_buffer.g_entry[1].u_gate.u_icg`` tied to 0
     - ``chain 0 FAIL 96 of 96 bits wrong`` and the same on chain 2
   * - scan shift
     - expected length of chain 0 raised to 711 in ``chains.svh``
     - ``chain 0 FAIL ... (netlist: 711 flops, in phase; simulated: 710 edges, in phase)``
   * - scan shift
     - chain 1 expected to invert
     - ``chain 1 FAIL 96 of 96 bits wrong ... (netlist: 710 flops, inverted; simulated: 710 edges, in phase)``
   * - scan shift
     - two flops' ``SI`` on one net
     - ``scan_chains: pcu_slice after ...param_valid[41]...: 0 scan endpoints``
   * - scan shift
     - a netlist path that does not exist
     - ``scan_chains: [Errno 2] No such file or directory``
   * - reset unknowns
     - RTL copy of ``pcu_slice.sv`` whose ``ans_valid`` keeps its value in reset
     - ``u_slice0.ans_valid FAIL unknown in 5 cycles, first at 7.6 ns``, and so for every slice
   * - reset unknowns
     - ``+core_reset_cycles=4`` on the RTL run
     - ``FAIL 8 of 11 outputs``, every slice output unknown for one cycle, because the reset reaches
       the slices four edges after the pin; 5 cycles and more pass
   * - reset unknowns
     - the placed netlists as they are
     - ``scan_out[18:0] FAIL`` (above)
   * - flat timing
     - the top's SPEF given for the slice copies
     - ``STA-1644`` in every session, then ``flat_timing: func SS gave no result``
   * - flat timing
     - the slice's SPEF cut to its first half of nets
     - ``25808 loaded nets without parasitics`` in every session; ``shift`` at SS would otherwise have
       passed at +757.4 ps
   * - flat timing
     - the placed levels as they are
     - hold ``-11.8 ps`` at FF (above)
   * - utilization
     - a floorplan log that does not exist
     - ``FAIL utilization could not run: [Errno 2] No such file or directory``
   * - SLVT
     - every third cell of the slice netlist renamed to its SLVT twin
     - ``FAIL slvt pcu_slice: 3921 of 11765 cells, 33.3%`` and ``chip ...: 29.2%``
   * - channels
     - top DEF with ``u_slice1`` moved 1.152 um east
     - ``FAIL channels u_slice0-u_slice1 10.944 ...``
   * - drop
     - reports with 0.45% and 1.62%
     - ``FAIL drop slice 0.45% and top 1.62%, 2.07% in all``; 0.45% and 1.40% pass
   * - drop
     - the sign-off reports as they are (bench runs only)
     - ``FAIL drop ... has no ir_drop_pct``

Not checked yet
---------------

Nothing here has run on routed levels or on sign-off's parasitics, so no figure above is final.
The scan shift runs without delays, so it proves the stitching, the scan enables and the clock
gates in shift mode, not shift timing, which flat timing covers in mode ``shift``. The slice's
netlist after global routing, with its clock tree and hold buffers, shifted all four chains as well,
so the tree's zero-delay buffers did not race the chains there. Hold in flat
timing only means something once both levels have their trees.
