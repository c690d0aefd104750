Top clock tree and route
========================

The top is laid out on the routed slice's views: its abstract LEF and one timing model for each of
SS, TT and FF, each written in a session of its own from a constraint set without driving cells.
The stages are those of the slice (`Slice route <slice_route.rst>`_), with signals on M2 to M7 and
the M8 and M9 mesh of the floorplan.

Clock tree
----------

The timing models give the slice's clock pin an insertion delay of 167 to 226 ps at SS (100 to
141 ps at FF), and the tree balances the top's registers and its two SRAMs against it. At FF the
slice clock pins are reached after 89 ps and the top's registers after 212 to 246 ps, so a
register inside a slice and one in the top see about the same edge. Sign-off counts only the
top's own registers in its skew figures. ``clk_tod`` has its own tree of 36 sinks with 4 ps of
skew. The book and template SRAMs get a buffer of their own beside their clock pins, as in the
slice.

Buffers over the slices
-----------------------

The first global route of the top (top-4) added 2,808 buffers on 2,671 nets that enter or cross the
slices, which took the top from 6,622 to 9,926 cells. The router's repair buffered them against
crosstalk from neighbouring wires, which no limit of the specification or sign-off asks about,
and the slew limits at the slice pins (320 ps in the views) were far from binding. That repair is
off now (``tools/hooks/settings.tcl``), and the global route adds 386 cells, nearly all for hold.

Ports
-----

The first sign-off pass of the top (top-6) failed one electrical item:

.. code-block:: text

   fail port_buffers: 10 ports meet logic with no buffer or pad between: rst_core_n, rst_tod_n, scan_in[10], ...

The reset pins went straight into their synchronizers' first flops, and the slices' scan inputs
straight into the slice pins. Placement now buffers every switching input whose net does not
already drive buffers alone, at both levels.

Hold at the time-of-day inputs
------------------------------

After that fix the top met hold by 5.5 ps on routed estimates and missed by 1.3 ps on its own
extraction:

.. code-block:: text

   fail hold/func/FF: -0.001774 ns (at least 0), tod_count[29] to u_tod_cross.held_word[29]$_DFF_P_/D;
        2 of 4001 endpoints miss, by 0.00261 ns in all

The held word is clocked through the sample clock gate, and its inputs have a budget that allows
an arrival at the mean clock edge. A routed ECO stage (``flow/eco.tcl``) now extracts the routed
top, repairs hold to a 5 ps margin on the extracted wires, and routes the touched nets again. At
the slice it finds nothing to repair and passes the database through.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Port buffers
   * - top-4, crosstalk buffering on
     - 9,926
     - +87.7 (flow)
     - +6.8 (flow)
     - not run
   * - top-6, crosstalk buffering off
     - 7,130
     - +81.4
     - +1.7
     - 10 failed
   * - top-7, every input buffered
     - 7,075
     - +90.4
     - -1.8
     - pass
   * - top-8, routed ECO
     - 7,171
     - +90.4
     - +9.2
     - pass

Figures are sign-off's unless marked as the flow's own extraction.

Supply
------

Top-8 passed every check that we ran but the static drop, at 183 mW (each slice 40.7 mW):

.. code-block:: text

   fail drop/VDD: 6.8804 % (at most 1.5), 48.2 mV at u_slice3 (247.104, 50.757)
   fail drop/VSS: 7.6 % (at most 1.5), 53.2 mV at u_slice3 (247.104, 50.373)

Sign-off takes M8 and M9 at 0.4 ohm a square, so the mesh of 1.6 um straps on a 25 um pitch had
about 6 ohm a square for each rail. It also draws a slice's current from the middle of each of
its M6 pins, and in top-8 the nearest M7 strap crossed slice S3's pins 6.3 um from there, which
alone dropped 11 mV along the 0.288 um pins. Three changes brought the drop under the limit:

- the mesh uses the widest straps that the LEF allows, 2 um at the 1 um spacing that wide metal
  must keep, one pair every 6 um, with via arrays capped at 6 by 6 cuts;
- the M7 pitch is 11.072 um, a ninth of the slot step, so that a VSS and a VDD strap pass 0.4 um
  either side of the middle of every slice;
- the bumps stand in columns 49.824 um apart over the middles of the slices, on rows that give
  S2 and S3 two bumps of each rail below the notch, and each bump feeds its straps every 2 um
  under its pad.

.. list-table::
   :header-rows: 1

   * - Step
     - Drop VDD
     - Drop VSS
   * - top-8: 1.6 um straps every 25 um, bumps on a 50 um grid
     - 6.88%
     - 7.60%
   * - 2 um straps every 6 um
     - 2.82%
     - 3.34%
   * - M7 pairs over the slice middles
     - 1.79%
     - 2.27%
   * - bump columns over the slice middles
     - 1.31%
     - 1.89%
   * - rows moved 5 um south, feed points every 2 um (top-9)
     - 1.36%
     - 1.45%

The top's own cells next to S3 see about 1 mV, so the mesh itself is not the limit. What is left
lies between the M7 pair and the middle of the pins. The bump pads are taken as 16 um across,
which the package drawing must confirm, and the margin to 1.5% is small.

Decision pins on the notch
--------------------------

The router ends every run with 258 markers, two on each of the 129 decision pins on the notch's
inner edges, against the area outside the die. Sign-off's routing check passes the same layout
with no marker, and OpenROAD's checker finds none in a window of 20 um around the notch corner,
so we take them as the router's own view of the L-shaped die.

Global route keeps the cuts beside S0 and S1 within capacity (two gcell edges over the adjusted
capacity, with free tracks left), as at placement (`Top cuts <top_cuts.rst>`_).

Worst paths
-----------

The top has 66 ps of setup slack at SS after the ECO (the flow's extraction). The worst path runs
from a slice's last scan flop through the slice's model and across the top to ``scan_out[3]``,
which the functional mode times against the 0.47 ns budget of a core port. The next is the
snapshot server's round-robin pick (``u_book_store.last_served``) into the book SRAM's address, at
75 ps. Slice paths are timed here through the slices' models, so flat timing across the boundary
is left to the project's own check.
