Resolved hand-off constraints
=============================

The constraint files under ``constraints/`` take their port budgets from the sign-off command's own
Tcl file. They source ``/opt/signoff/sdc.tcl`` and give each budget as ``set_input_delay
{*}$core_outside -max 380 ...``, where ``at_mean_arrival`` picks, while the file is read, the
register clock pin nearest the mean clock arrival at the port registers. ``make handoff`` copied
these files unchanged into every hand-off folder. An integrator's timer stops at the ``source``
line, and where the file exists but the timer differs the budgets cannot be evaluated. None of
the budgets (380 ps, 330 ps, 470 ps, the fast grade's 416 ps, 3.1 ns and the shift mode's 4.0 ns)
nor their reference reached the chip, and the reference is far from the clock port. On the ``base_m1`` top at TT the
register that sign-off names for ``clk_core`` is clocked 238.9 ps after the port (sign-off run
``katydid_pcu_base_m1``, ``timing/func/TT/sta.tsv``).

Fix
---

The files under ``constraints/`` are unchanged, and the flow and sign-off go on reading them.
``make handoff-sdc`` writes resolved constraints for every revision, level, mode and corner to
``build/handoff_sdc/REVISION/LEVEL/LEVEL.MODE.CORNER.sdc``, and ``make handoff`` copies these six
files of a level into its folder instead of the sourcing ones. The generated README lists them as
the resolved constraints of the functional and the scan shift mode, names the file each was
written from, and no longer says that they source the sign-off file. A revision is one call of
``handoff_level`` for each level in ``flow/handoff.mk``, with the revision, the level, its results
folder and the folder of the slice views that its top is timed on.

There is one file for each corner, because sign-off times every corner in a session of its own and
names another register at each. The ``base_m1`` top shows it:

.. list-table:: Reference registers of the ``base_m1`` top, both modes (sign-off run ``katydid_pcu_base_m1``)
   :header-rows: 1

   * - Corner
     - ``clk_core``
     - ``clk_tod``
   * - SS
     - ``u_ingress.change_data[39]$_DFF_P_/CLK``
     - ``u_tod_cross.held_word[29]$_DFF_P_/CLK``
   * - TT
     - ``u_beat_pipe.g_stage[7].meta[1]$_DFF_P_/CLK``
     - ``u_tod_cross.held_word[26]$_DFF_P_/CLK``
   * - FF
     - ``u_template_store.g_written[4].bits[0]$_SDFFE_PP0P_/CLK``
     - ``u_tod_cross.held_word[26]$_DFF_P_/CLK``

How the files are written
-------------------------

Each level gets one OpenROAD session (``flow/handoff_rc.tcl``) that reads the routed DEF and
extracts it with the kit's rules and the via resistances of its ``setRC.tcl``. Then one session a
mode and corner (``flow/handoff_sdc.tcl``) reads the DEF, the corner's Liberty (at the top with
the slice views of the same revision), that extraction and, with ``clock_tree_built`` set, the
sourcing file. The timer's ``write_sdc`` writes the constraints back as it holds them, and
``scripts/resolved_sdc.py`` puts them under a three-line header with ``set_units -time ps
-capacitance fF``, one command a line.

What ``write_sdc`` writes was read line by line. Times are in ps and loads in fF, the units of the
first Liberty file. Every input and output delay carries ``-clock``, ``-reference_pin`` and
``-add_delay``. The clocks are propagated, every input has the ``BUFx2_ASAP7_75t_L`` driver with zero
input transitions (``sdc_without_drivers`` is unset, as sign-off reads the files), and the outputs
have their 5 fF load. The SRAM derates stand on ``get_lib_cells {fakeram_256x64/fakeram_256x64}``
and the like, and the case analysis on ``scan_en``, the reset and crossing bounds and their hold
false paths are all there. The timer writes an exception's objects as ``[list [get_cells {a}]
[get_cells {b}]]``, which the script merges into ``[get_cells {a b}]``.

Three things the first tries got wrong decided how the sessions run.

The layout tool takes another branch of the sign-off file than OpenROAD does. On the ``base_m1``
top with sign-off's parasitics it named ``u_beat_pipe.g_stage[6].payload[51]$_DFF_P_/CLK`` at SS and
``u_template_store.g_written[9].bits[11]$_SDFFE_PP0P_/CLK`` at FF, where sign-off names the registers
in the table above. The writer therefore runs in OpenROAD, as sign-off does.

The router's SPEF is not sign-off's extraction. On the base slice at TT the mean clock arrival is
149.88 ps on the router's SPEF and 147.86 ps on sign-off's, and OpenROAD named
``u_enumerator.issue_candidate[3]$_SDFFE_PP0P_/CLK`` on the first and ``ans_data[31]$_DFF_P_/CLK`` on
the second. The writer now extracts the DEF itself. Its SPEF equals sign-off's line for line but
the date, for the base and final slices and the final and ``base_m1`` tops, at all three corners.

With ``scan_en`` held at 1, OpenSTA passes no rising edge through the kit's clock gates. On the
``base_m1`` top in the shift mode at TT, OpenROAD with the kit's views named
``u_book_store.pending_row[12]$_DFFE_PP_/CLK`` and ``u_tod_reset_sync.stage1$_DFF_P_/CLK``, where
sign-off, which times through its own copies of those views, names the registers of the functional
mode. The writer holds the case analysis back until the file has been read and sets it afterwards,
and then names sign-off's registers. These three findings come from OpenROAD and layout-tool
sessions on the same inputs, run before the targets existed.

The check
---------

``make handoff-sdc-check`` (``scripts/check_handoff_sdc.py`` with ``scripts/check_handoff_sdc.tcl``)
takes every resolved file of every revision in ``flow/handoff.mk``. A file passes only when all of
the following hold.

- Every command is an SDC command and every bracket an object query. No Tcl variable, ``{*}`` or
  second command stands on any line.
- OpenSTA's ``sta`` reads it without a word, after the routed netlist (``6_final.v``), the corner's
  Liberty and the writer's extraction, in a session that never sources the sign-off file.
- The worst setup and hold slack of every port bus, the worst path of every endpoint that starts
  or ends at a port, and the constraints that the timer holds afterwards (written back and
  compared line by line) equal those of an OpenROAD session that reads the sourcing file with the
  sign-off file, on the same netlist, Liberty and parasitics.
- Where a finished sign-off run read the same DEF, a third session in ``sta`` on that run's
  netlist, Liberty and parasitics gives every port path the run's own slack (in ns to six places)
  with the resolved file, and the reference registers are the ones that the run named.

Both sides time with on-chip variation and with recovery, removal and clock gating checks, as
sign-off does. A missing file, a session that stops, or a report it cannot read fails the check.
Some lines of the last run follow.

.. code-block:: text

   handoff-sdc-check: PASS base pcu_slice shift ss: setup none timed, hold none timed as the sourcing constraints, reference clk_core u_buffer.g_entry[2].word_q[41]$_DFF_P_/CLK
   handoff-sdc-check: PASS base pcu_slice shift ss: 488 port paths as in sign-off run pcu_slice_base_m1 (build/signoff/pcu_slice_base_m1/timing/shift/SS), worst setup 5657.8560 ps, hold 31.2030 ps
   ...
   handoff-sdc-check: PASS final katydid_pcu func tt: setup 214.3422 ps, hold 16.4747 ps as the sourcing constraints, reference clk_core dec_data[75]$_DFF_P_/CLK, clk_tod u_tod_cross.held_word[30]$_DFF_P_/CLK
   handoff-sdc-check: PASS final katydid_pcu func tt: 560 port paths as in sign-off run katydid_pcu_final (build/signoff/katydid_pcu_final/timing/func/TT), worst setup 214.3420 ps, hold 16.4750 ps
   ...
   handoff-sdc-check: PASS, 90 passed, 0 failed

``make handoff-sdc-changed`` must see the check refuse two copies of the base slice's functional
file at TT, one with the first 470 ps input budget made 480 ps and one with the ``source`` line
put back, each for its own reason. It printed the lines below.

.. code-block:: text

   handoff-sdc-check: FAIL base pcu_slice func tt: the constraints read back differ, 1 such as 'set_input_delay 470.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {dsp_data[0]}]' gone and 1 such as 'set_input_delay 480.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {dsp_data[0]}]' new; 2 port paths differ
   handoff-sdc-check: FAIL base pcu_slice func tt: against sign-off run pcu_slice_base_m1, 2 of 480 port paths differ, first max/dsp_data_q[0]$_DFF_P_/D/dsp_data[0]/0.331834
   handoff-sdc-check: FAIL, 0 passed, 2 failed
   handoff-sdc-check: FAIL base pcu_slice func tt: build/checks/handoff_sdc_negative/sourcing.sdc is no plain SDC, line 5: source is not an SDC command
   handoff-sdc-check: FAIL, 0 passed, 1 failed
   handoff-sdc-changed: PASS, the check refused the changed budget and the sourcing line

Results
-------

Setup and hold are the worst port-path slacks in ps, from the sourcing file (original) and from the
resolved file. "Untimed" means that OpenSTA timed no port path with the kit's views (see below). The
sign-off column is the worst port-path slack of the named sign-off run at that mode and corner,
which the check matched path by path. All rows but ``base_m1`` come from the last run of ``make
handoff-sdc-check`` (``build/checks/handoff_sdc/summary.txt`` and ``figures.tsv``), and the sign-off
figures from the ``timing/MODE/CORNER/sta.tsv`` of the runs named. The two ``base_m1`` calls in
``flow/handoff.mk`` came after that run, so ``scripts/check_handoff_sdc.py`` was run once more on
those two cases alone (24 passed, 0 failed). The ``base_m1`` slice is the base slice, and its rows
equal the base's.

.. csv-table:: Worst port-path slacks (ps)
   :header: "Revision", "Level", "Mode", "Corner", "Setup, original", "Setup, resolved", "Hold, original", "Hold, resolved", "Sign-off run: setup, hold"

   "base", "``pcu_slice``", "func", "SS", "182.3817", "182.3817", "31.2033", "31.2033", "pcu_slice_base_m1: 182.3820, 31.2030"
   "base", "``pcu_slice``", "func", "TT", "278.2141", "278.2141", "17.7068", "17.7068", "pcu_slice_base_m1: 278.2140, 17.7070"
   "base", "``pcu_slice``", "func", "FF", "327.5326", "327.5326", "6.5012", "6.5012", "pcu_slice_base_m1: 327.5330, 6.5010"
   "base", "``pcu_slice``", "shift", "SS", "untimed", "untimed", "untimed", "untimed", "pcu_slice_base_m1: 5657.8560, 31.2030"
   "base", "``pcu_slice``", "shift", "TT", "5752.2191", "5752.2191", "17.7068", "17.7068", "pcu_slice_base_m1: 5752.2190, 17.7070"
   "base", "``pcu_slice``", "shift", "FF", "untimed", "untimed", "untimed", "untimed", "pcu_slice_base_m1: 5808.9180, 6.5010"
   "base", "``katydid_pcu``", "func", "SS", "134.2528", "134.2528", "28.6103", "28.6103", ""
   "base", "``katydid_pcu``", "func", "TT", "231.9676", "231.9676", "16.4747", "16.4747", ""
   "base", "``katydid_pcu``", "func", "FF", "284.6577", "284.6577", "6.5036", "6.5036", ""
   "base", "``katydid_pcu``", "shift", "SS", "894.2995", "894.2995", "untimed", "untimed", ""
   "base", "``katydid_pcu``", "shift", "TT", "909.4884", "909.4884", "untimed", "untimed", ""
   "base", "``katydid_pcu``", "shift", "FF", "916.9744", "916.9744", "untimed", "untimed", ""
   "final", "``pcu_slice``", "func", "SS", "181.3533", "181.3533", "51.0168", "51.0168", "pcu_slice_final: 181.3530, 51.0170"
   "final", "``pcu_slice``", "func", "TT", "274.9503", "274.9503", "30.8197", "30.8197", "pcu_slice_final: 274.9500, 30.8200"
   "final", "``pcu_slice``", "func", "FF", "324.3978", "324.3978", "15.1988", "15.1988", "pcu_slice_final: 324.3980, 15.1990"
   "final", "``pcu_slice``", "shift", "SS", "untimed", "untimed", "untimed", "untimed", "pcu_slice_final: 5677.0180, 51.0170"
   "final", "``pcu_slice``", "shift", "TT", "untimed", "untimed", "untimed", "untimed", "pcu_slice_final: 5769.2380, 30.8200"
   "final", "``pcu_slice``", "shift", "FF", "untimed", "untimed", "untimed", "untimed", "pcu_slice_final: 5820.1350, 15.1990"
   "final", "``katydid_pcu``", "func", "SS", "99.7246", "99.7246", "28.6102", "28.6102", "katydid_pcu_final: 99.7250, 28.6100"
   "final", "``katydid_pcu``", "func", "TT", "214.3422", "214.3422", "16.4747", "16.4747", "katydid_pcu_final: 214.3420, 16.4750"
   "final", "``katydid_pcu``", "func", "FF", "274.2414", "274.2414", "6.5036", "6.5036", "katydid_pcu_final: 274.2410, 6.5040"
   "final", "``katydid_pcu``", "shift", "SS", "894.2995", "894.2995", "untimed", "untimed", "katydid_pcu_final: 894.2990, 28.6100"
   "final", "``katydid_pcu``", "shift", "TT", "909.4884", "909.4884", "untimed", "untimed", "katydid_pcu_final: 909.4880, 16.4750"
   "final", "``katydid_pcu``", "shift", "FF", "916.9744", "916.9744", "untimed", "untimed", "katydid_pcu_final: 916.9740, 6.5040"
   "final_m1", "``pcu_slice``", "func", "SS", "181.3533", "181.3533", "51.0168", "51.0168", ""
   "final_m1", "``pcu_slice``", "func", "TT", "274.9470", "274.9470", "30.8227", "30.8227", ""
   "final_m1", "``pcu_slice``", "func", "FF", "323.8428", "323.8428", "14.6535", "14.6535", ""
   "final_m1", "``pcu_slice``", "shift", "SS", "untimed", "untimed", "untimed", "untimed", ""
   "final_m1", "``pcu_slice``", "shift", "TT", "untimed", "untimed", "untimed", "untimed", ""
   "final_m1", "``pcu_slice``", "shift", "FF", "untimed", "untimed", "untimed", "untimed", ""
   "final_m1", "``katydid_pcu``", "func", "SS", "100.3979", "100.3979", "28.6102", "28.6102", ""
   "final_m1", "``katydid_pcu``", "func", "TT", "213.9829", "213.9829", "16.4747", "16.4747", ""
   "final_m1", "``katydid_pcu``", "func", "FF", "273.2972", "273.2972", "6.5036", "6.5036", ""
   "final_m1", "``katydid_pcu``", "shift", "SS", "894.2995", "894.2995", "untimed", "untimed", ""
   "final_m1", "``katydid_pcu``", "shift", "TT", "909.4884", "909.4884", "untimed", "untimed", ""
   "final_m1", "``katydid_pcu``", "shift", "FF", "916.9744", "916.9744", "untimed", "untimed", ""
   "final_m2", "``pcu_slice``", "func", "SS", "181.3533", "181.3533", "51.0168", "51.0168", ""
   "final_m2", "``pcu_slice``", "func", "TT", "274.9470", "274.9470", "30.8227", "30.8227", ""
   "final_m2", "``pcu_slice``", "func", "FF", "323.8428", "323.8428", "14.6535", "14.6535", ""
   "final_m2", "``pcu_slice``", "shift", "SS", "untimed", "untimed", "untimed", "untimed", ""
   "final_m2", "``pcu_slice``", "shift", "TT", "untimed", "untimed", "untimed", "untimed", ""
   "final_m2", "``pcu_slice``", "shift", "FF", "untimed", "untimed", "untimed", "untimed", ""
   "final_m2", "``katydid_pcu``", "func", "SS", "99.6911", "99.6911", "28.6102", "28.6102", ""
   "final_m2", "``katydid_pcu``", "func", "TT", "213.9584", "213.9584", "16.4747", "16.4747", ""
   "final_m2", "``katydid_pcu``", "func", "FF", "273.1133", "273.1133", "6.3558", "6.3558", ""
   "final_m2", "``katydid_pcu``", "shift", "SS", "894.2995", "894.2995", "untimed", "untimed", ""
   "final_m2", "``katydid_pcu``", "shift", "TT", "909.4884", "909.4884", "untimed", "untimed", ""
   "final_m2", "``katydid_pcu``", "shift", "FF", "916.9744", "916.9744", "untimed", "untimed", ""
   "fast", "``pcu_slice``", "func", "SS", "129.7563", "129.7563", "29.9637", "29.9637", ""
   "fast", "``pcu_slice``", "func", "TT", "217.6088", "217.6088", "22.5330", "22.5330", ""
   "fast", "``pcu_slice``", "func", "FF", "268.1882", "268.1882", "12.2916", "12.2916", ""
   "fast", "``pcu_slice``", "shift", "SS", "untimed", "untimed", "untimed", "untimed", ""
   "fast", "``pcu_slice``", "shift", "TT", "5800.6089", "5800.6089", "22.5330", "22.5330", ""
   "fast", "``pcu_slice``", "shift", "FF", "5851.1893", "5851.1893", "12.2916", "12.2916", ""
   "fast", "``katydid_pcu``", "func", "SS", "44.4676", "44.4676", "26.3980", "26.3980", ""
   "fast", "``katydid_pcu``", "func", "TT", "152.5101", "152.5101", "14.3864", "14.3864", ""
   "fast", "``katydid_pcu``", "func", "FF", "212.3361", "212.3361", "7.6033", "7.6033", ""
   "fast", "``katydid_pcu``", "shift", "SS", "754.7030", "754.7030", "untimed", "untimed", ""
   "fast", "``katydid_pcu``", "shift", "TT", "779.5775", "779.5775", "untimed", "untimed", ""
   "fast", "``katydid_pcu``", "shift", "FF", "792.3462", "792.3462", "untimed", "untimed", ""
   "final_lp", "``pcu_slice``", "func", "SS", "210.2374", "210.2374", "31.5784", "31.5784", ""
   "final_lp", "``pcu_slice``", "func", "TT", "286.1382", "286.1382", "15.0795", "15.0795", ""
   "final_lp", "``pcu_slice``", "func", "FF", "329.2751", "329.2751", "5.7465", "5.7465", ""
   "final_lp", "``pcu_slice``", "shift", "SS", "untimed", "untimed", "untimed", "untimed", ""
   "final_lp", "``pcu_slice``", "shift", "TT", "untimed", "untimed", "untimed", "untimed", ""
   "final_lp", "``pcu_slice``", "shift", "FF", "untimed", "untimed", "untimed", "untimed", ""
   "final_lp", "``katydid_pcu``", "func", "SS", "127.2483", "127.2483", "30.6388", "30.6388", ""
   "final_lp", "``katydid_pcu``", "func", "TT", "226.6692", "226.6692", "16.7302", "16.7302", ""
   "final_lp", "``katydid_pcu``", "func", "FF", "277.4176", "277.4176", "9.1299", "9.1299", ""
   "final_lp", "``katydid_pcu``", "shift", "SS", "893.3534", "893.3534", "untimed", "untimed", ""
   "final_lp", "``katydid_pcu``", "shift", "TT", "909.2989", "909.2989", "untimed", "untimed", ""
   "final_lp", "``katydid_pcu``", "shift", "FF", "916.7604", "916.7604", "untimed", "untimed", ""
   "base_m1", "``pcu_slice``", "func", "SS", "182.3817", "182.3817", "31.2033", "31.2033", "pcu_slice_base_m1: 182.3820, 31.2030"
   "base_m1", "``pcu_slice``", "func", "TT", "278.2141", "278.2141", "17.7068", "17.7068", "pcu_slice_base_m1: 278.2140, 17.7070"
   "base_m1", "``pcu_slice``", "func", "FF", "327.5326", "327.5326", "6.5012", "6.5012", "pcu_slice_base_m1: 327.5330, 6.5010"
   "base_m1", "``pcu_slice``", "shift", "SS", "untimed", "untimed", "untimed", "untimed", "pcu_slice_base_m1: 5657.8560, 31.2030"
   "base_m1", "``pcu_slice``", "shift", "TT", "5752.2191", "5752.2191", "17.7068", "17.7068", "pcu_slice_base_m1: 5752.2190, 17.7070"
   "base_m1", "``pcu_slice``", "shift", "FF", "untimed", "untimed", "untimed", "untimed", "pcu_slice_base_m1: 5808.9180, 6.5010"
   "base_m1", "``katydid_pcu``", "func", "SS", "140.1872", "140.1872", "25.0000", "25.0000", "katydid_pcu_base_m1: 140.1870, 25.0000"
   "base_m1", "``katydid_pcu``", "func", "TT", "233.3653", "233.3653", "15.6965", "15.6965", "katydid_pcu_base_m1: 233.3650, 15.6970"
   "base_m1", "``katydid_pcu``", "func", "FF", "282.3043", "282.3043", "6.4801", "6.4801", "katydid_pcu_base_m1: 282.3040, 6.4800"
   "base_m1", "``katydid_pcu``", "shift", "SS", "892.5739", "892.5739", "untimed", "untimed", "katydid_pcu_base_m1: 892.5740, 25.0000"
   "base_m1", "``katydid_pcu``", "shift", "TT", "908.5593", "908.5593", "untimed", "untimed", "katydid_pcu_base_m1: 908.5590, 15.6970"
   "base_m1", "``katydid_pcu``", "shift", "FF", "916.3493", "916.3493", "untimed", "untimed", "katydid_pcu_base_m1: 916.3490, 6.4800"

On cores 12 to 14 with three sessions at a time, ``make handoff-sdc`` took 16 minutes for the
twelve levels (84 sessions) and ``make handoff-sdc-check`` 34 minutes. ``make handoff-sdc-changed``
takes 1.5 minutes, and ``make handoff`` 1 minute once the resolved files exist.

Not checked
-----------

Finished sign-off runs existed here for the base slice (``pcu_slice_base_m1``, which reads the base
slice's DEF), the final slice and top, and the ``base_m1`` top. The base top, ``final_m1``, ``final_m2``,
``fast`` and ``final_lp`` were compared with their sourcing files alone.

With the kit's Liberty views OpenSTA leaves port paths of the shift mode untimed, where sign-off
times them through its own copies of those views. At the tops it times only the reset bounds
there, and at the slices nothing at most corners. For those rows the comparison with the sourcing
file rests on the constraints read back and on the reset bounds. The sign-off comparison covered
the shift port paths of the base and final slices and of the final and ``base_m1`` tops.

The resolved files were read by OpenSTA alone, and by no other timer. The SPEF files of the
hand-off are still the router's. In two sessions of ``scripts/check_handoff_sdc.tcl`` run on them outside
the targets, the base revision's functional port slacks at TT came out at 273.92 ps setup and
17.64 ps hold for the slice (278.21 and 17.71 on sign-off's extraction), and at 232.84 and 16.87 ps
for the top (231.97 and 16.47).

Clean checkout
--------------

A fresh clone of commit fa48bc0, whose layouts ``make layouts`` had built, ran ``make -j 6 handoff``
(566 s, resolved files and folders of the seven revisions) and ``make handoff-sdc-check`` (1,005 s)
on cores 0 to 11. The check passed 102 of 102: the 84 resolved files against their sourcing
constraints, and 18 comparisons with the ``base_m1`` sign-off runs of that checkout, which cover the
base and ``base_m1`` slices and the ``base_m1`` top. ``make handoff-sdc-changed`` refused both bad
copies again (`Release 1.7 <release_1_7.rst>`_).

