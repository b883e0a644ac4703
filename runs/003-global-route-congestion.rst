Global route congestion in the south band
=========================================

Netlist: synthesis at 39,576 to 40,840 cells; the RTL changed during the series, and the last
three rows are on the 40,840-cell netlist. Flow targets ``grt`` and ``place-report``.

Cause
-----

With a placement density of 0.5 and layer adjustments of 0.45, 0.35 and 0.10 (met1, met2, met3
and up), global routing ended 2,290 tracks over capacity:

::

    met1            627470        153626           24.48%             8 /  0 / 1229
    met2            694422        169266           24.38%             0 /  5 / 288
    met3            700436        200043           28.56%             1 /  0 / 560
    met5            108228          9118            8.42%             1 /  0 / 201
    Total          2821156        622004           22.05%            10 /  6 / 2290

The congestion map put almost all of it in the middle of the south band (x 1,750 to 2,500 um,
y 0 to 480 um), beside the crossbar, decimator and write unit, and 87% of it horizontal. The
cell density there was 40 to 50%, both ends of the band held almost no cells, and met4 and met5
were 13% and 8% used. The shortage was local, at the cells' pins on met1 and met2, not in the
long horizontal tracks.

Fix
---

Each fix was judged at global route, before any detailed routing:

.. list-table::
   :header-rows: 1

   * - Placement
     - Adjustments met1, met2, met3 and up
     - Overflow (tracks)
   * - density 0.5
     - 0.45, 0.35, 0.10
     - 2,290
   * - density 0.4
     - 0.45, 0.35, 0.10
     - 2,236
   * - density 0.4
     - 0.30, 0.30, 0
     - 119
   * - density 0.4, routability mode
     - 0.30, 0.30, 0
     - 119
   * - density 0.4, one site of padding
     - 0.30, 0.30, 0
     - 6
   * - density 0.4, two sites of padding
     - 0.30, 0.30, 0
     - 122 (the channel between the bank rows filled)
   * - density 0.35, one site of padding
     - 0.30, 0.30, 0
     - 7
   * - density 0.4, one site of padding
     - 0.20, 0.20, 0
     - 0
   * - density 0.5, one site of padding
     - 0.20, 0.20, 0
     - 2 over the adjusted capacity, none over the tracks

Density 0.4 cut the overflow little and stretched the reset tree, so that placement missed its
margin by 3 ns (a recovery path through 50 buffers). The flow keeps density 0.5, adds one site of
padding on each side of every cell in global placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``),
and sets the adjustments to 0.20 on met1 and met2 and 0 above, in ``flow/route_layers.tcl``.

On the latest netlist (40,342 cells) global routing ended with no overflow. On the netlist before
it, the same settings left 2 tracks over the derated capacity on 2 gcell edges near the lane pins
at (2,567, 41) um; the router noted that all of them had free tracks, and detailed routing ended
with no violation. Nothing was tried against the crowding under the lower banks' data pins, which
is the tightest spot in several runs.
