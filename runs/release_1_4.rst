Release 1.4
===========

Release 1.4 is commit b9f7dea (tag ``v1.4``). A fresh clone of it beside the locked files, with a
plain ``build/`` and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--release`` in 176 minutes (10,567 s)
and then ``make handoff`` in the same checkout in 35 seconds. The sign-off run rebuilt the six
revisions at both levels to GDS, judged the twelve configurations and ran every own check on each
revision. Its last line was ``signoff: every configuration and check passed``. The hand-off rebuilt no stage: it
copied the views of all six revisions, ``final_lp`` among them, and every pin table equalled the
base's. The run took longer than release 1.3's 99 minutes because of the sixth revision and because
a CI run went beside it.

``final_lp``, ``final_m2`` and ``fast`` ran with the release bars at both levels, as did every slice.
The base, final and ``final_m1`` tops carry the time-of-day fault, which ``signoff/pending`` lists, and
ran without the bars, as in release 1.3. Each ended in SIGNOFF OPEN with the fault as its only open
item.

.. code-block:: text

   SIGNOFF PASS pcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final_m2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN katydid_pcu (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; no...
   SIGNOFF PASS pcu_slice_final_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN katydid_pcu_final (not signed off): 27 passed; open: bench, coverage, mutants, gates...
   SIGNOFF OPEN katydid_pcu_final_m1 (not signed off): 26 passed; open: bench, coverage, mutants, ga...
   SIGNOFF PASS katydid_pcu_final_m2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS katydid_pcu_fast: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS katydid_pcu_final_lp: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: katydid_pcu is open on the listed time-of-day fault alone
   signoff: katydid_pcu_final is open on the listed time-of-day fault alone
   signoff: katydid_pcu_final_m1 is open on the listed time-of-day fault alone
   handoff-pins: PASS, final_lp pcu_slice has the base's pin table
   handoff-pins: PASS, final_lp katydid_pcu has the base's pin table

.. image:: katydid_pcu_final_lp_routed.png
   :width: 420

The ``final_lp`` top as routed, with its four slices.

The layouts of the five older revisions came out byte for byte as in this session's first build,
which ran on commit f51975d, whose flow and sources are release 1.3's (``v1.3``), and both
``final_lp`` levels as in the development build. A checkout of ``v1.3`` passes sign-off's lock check
against the locked files of this release. It was not rebuilt on its own in this session.

Figures of the run
------------------

Power is at each revision's sustained workload and clock. Logic power is ``power_mw`` less
``macro_power_mw``, and its clock, sequential and combinational parts are sign-off's figures, as
``make power-parts`` printed them in this run.

.. list-table:: From each configuration's report of the release run
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Static IR drop
     - Power
     - Logic power
     - Clock / sequential / combinational
   * - ``pcu_slice``
     - +46.5 ps
     - +6.5 ps
     - 0.36%
     - 40.5 mW
     - 3.57 mW
     - 0.97 / 1.70 / 0.90 mW
   * - ``pcu_slice_final``
     - +28.1 ps
     - +6.4 ps
     - 0.35%
     - 41.1 mW
     - 4.20 mW
     - 1.50 / 1.78 / 0.91 mW
   * - ``pcu_slice_final_m1``
     - +28.1 ps
     - +6.3 ps
     - 0.35%
     - 41.1 mW
     - 4.20 mW
     - 1.50 / 1.78 / 0.91 mW
   * - ``pcu_slice_final_m2``
     - +28.1 ps
     - +6.3 ps
     - 0.35%
     - 41.1 mW
     - 4.20 mW
     - 1.50 / 1.78 / 0.91 mW
   * - ``pcu_slice_fast`` (833 ps)
     - +29.2 ps
     - +6.6 ps
     - 0.46%
     - 43.1 mW
     - 4.29 mW
     - 1.21 / 2.02 / 1.06 mW
   * - ``pcu_slice_final_lp``
     - +45.9 ps
     - +5.5 ps
     - 0.35%
     - 40.3 mW
     - 3.31 mW
     - 0.91 / 1.47 / 0.93 mW
   * - ``katydid_pcu``
     - +134.3 ps
     - +6.5 ps
     - 0.93%
     - 182.4 mW
     - 4.31 mW
     - 1.03 / 1.62 / 1.65 mW
   * - ``katydid_pcu_final``
     - +99.7 ps
     - +6.5 ps
     - 0.95%
     - 184.9 mW
     - 4.30 mW
     - 1.03 / 1.62 / 1.65 mW
   * - ``katydid_pcu_final_m1``
     - +100.4 ps
     - +6.5 ps
     - 0.95%
     - 184.9 mW
     - 4.30 mW
     - 1.03 / 1.62 / 1.65 mW
   * - ``katydid_pcu_final_m2``
     - +99.7 ps
     - +6.4 ps
     - 0.95%
     - 184.9 mW
     - 4.31 mW
     - 1.03 / 1.63 / 1.65 mW
   * - ``katydid_pcu_fast`` (833 ps)
     - +44.5 ps
     - +7.6 ps
     - 0.99%
     - 194.1 mW
     - 4.82 mW
     - 1.17 / 1.88 / 1.77 mW
   * - ``katydid_pcu_final_lp``
     - +127.3 ps
     - +8.9 ps
     - 0.93%
     - 181.1 mW
     - 4.03 mW
     - 0.83 / 1.69 / 1.51 mW

.. code-block:: text

   configuration               total   macros    logic    clock      seq     comb  (mW)
   pcu_slice                  40.515   36.945    3.570    0.968    1.701    0.901
   pcu_slice_final            41.141   36.946    4.195    1.503    1.785    0.908
   pcu_slice_final_m1         41.141   36.946    4.195    1.503    1.785    0.908
   pcu_slice_final_m2         41.141   36.946    4.195    1.503    1.785    0.908
   pcu_slice_fast             43.119   38.829    4.290    1.205    2.021    1.063
   pcu_slice_final_lp         40.258   36.946    3.313    0.913    1.470    0.929
   katydid_pcu               182.408  178.101    4.307    1.032    1.622    1.652
   katydid_pcu_final         184.909  180.605    4.304    1.031    1.623    1.650
   katydid_pcu_final_m1      184.910  180.606    4.304    1.031    1.623    1.650
   katydid_pcu_final_m2      184.915  180.606    4.309    1.033    1.625    1.650
   katydid_pcu_fast          194.107  189.285    4.822    1.167    1.885    1.771
   katydid_pcu_final_lp      181.097  177.072    4.025    0.826    1.688    1.511

Mutants with the release bars, at which the slice's own bench does not count: 

.. code-block:: text

   pcu_slice (and final, final_m1, final_m2, fast):
     all      96.667 % (at least 85), 29 of 30 caught
     note: survivor 21 (all): u_port.access_lookup stuck at 1
   pcu_slice_final_lp:
     all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     note: survivor 19 (all): pcu_slice_state.sv:101: the value after 'book_valid[row] <= 1'b1;'
           stuck at 1, in the logic of u_state.book_valid
     note: survivor 21 (all): pcu_decision_port.sv:154: u_port.access_lookup stuck at 1
   katydid_pcu_final_m2, fast and final_lp:
     note: survivor 29 (all): pcu_refresh_sweep.sv:137: u_slice2.reset_n_q stuck at 1 ..., in the logic
           of u_slice2.u_sweep.last_pick

Survivor 19 is new with the flag gates. Reading the RTL, its flops now take a clock only when a row of
their group changes, so the mutant can set a row's ``book_valid`` only on another row's change, and
it shows only where that row also has a committed parameter set but no book yet. No run was made to
confirm this, and the locked testbench has no such case, so the survivor stays listed.

Own checks and proofs
---------------------

Every revision's own checks passed. Flat timing across both levels:

.. code-block:: text

   base      func SS setup WNS +42.9 ps; func FF hold WNS +3.4 ps
   final     func SS setup WNS +27.6 ps; func FF hold WNS +6.4 ps
   final_m1  func SS setup WNS +27.6 ps; func FF hold WNS +6.4 ps
   final_m2  func SS setup WNS +27.6 ps; func FF hold WNS +6.4 ps
   fast      func SS setup WNS +29.0 ps; func FF hold WNS +6.6 ps
   final_lp  func SS setup WNS +45.7 ps; func FF hold WNS +3.2 ps

Hold delay cells by class (``make hold-cells`` in this run):

.. code-block:: text

   class                     final_m1/slice    final_m1/top      fast/slice        fast/top  final_lp/slice    final_lp/top
   scan_shift                           958             337             886             305               8              17
   sram_inputs                          448             373             814             366             364               0
   enumerator_other                      49               0              28               0              12               0
   other                                 59             210              23             254              64              98
   slice_boundary                       292              51             214             100             167               0
   sum_stage                              4               0               4               0               1               0
   change_bus_input                       0              72               0             125               0              67
   decision_output                        0               6               0              96               0               4
   merge_to_decision                      0               5               0               0               0               7
   unattributed                           0               0               0               0               0               0
   total                               1810            1054            1969            1246             616             193

``final_lp`` holds 616 and 193 delay cells, against targets of 905 and 527, and 72 and 101 hold
buffers besides. The ``final_m2`` levels hold ``final_m1``'s counts.

``make eq-routed`` proved all twelve routed netlists against their RTL, and ``eq-routed-broken`` saw
the proof refuse a slice with one gate swapped. ``power-parts-missing`` saw the power table refuse a
report without its clock figure, and ``hold-cells-negative`` saw the count check refuse the
``final_m1`` slice against ``final_lp``'s target of 905.

CI
--

``make ci`` through ``.ci/run``, on a fresh clone of the release commit with an empty home folder,
beside this run and at the lowest scheduling priority, passed 17 of 17 steps in 1,162 s. CI now runs
the ``final_lp`` top's bench and coverage as well.

What was not done
-----------------

The DRC deck read a sample of each die's windows, as sign-off draws them. SRAM timing and power rest
on the macros' typical-only views. The clock tree statistics come from the development build, whose
layouts this run reproduced.
