Release 2.1 layout: spare cells, revision tie cells, clock layers
=================================================================

Block: release 2.0 with the revision wrapper in the RTL (``6571327``), 64 spare groups placed after
global placement, the clock nets above the leaves routed on met4 and met5, and register hold
repaired in the input hold step on the extracted design. Built with ``make route-report
THREADS=8 FLOW_CORES=8`` in a scratch copy of ``162bca4``, then ``make stage-margins`` at both
grades, the CI steps ``placed-check``, ``check-floorplan`` and ``equivalence-placed``, and sign-off
with ``--only size,equiv,structure,crossings,placement,routing,antenna,grid,slack,clocks,electrical,constrained``.
A rebuild of the checkout gave the same final DEF (``bb763a5dd8be6eb0f9441b3b604e3a8b``).

Revision
--------

Synthesis keeps the eight ``conb_1`` cells of ``u_status.u_revision``, and each bit reaches the ring
node's read multiplexer as a net (bit 0 from ``HI``, bits 7:1 from ``LO``, one load each), so the
value is no longer folded into the read logic. The floorplan keeps them through the tie fanout
repair (``floorplan: 8 revision tie cells kept``), and placement puts each within 1.8 to 10.1 um of
the ring node read multiplexer gate that it feeds (x = 1,213 to 1,337 um, y = 354 to 386 um). The testbench
runs ``ring``, ``ring_reset`` and ``apply_reset`` pass on the RTL; CI's equivalence of the placed
netlist passes.

Spare cells
-----------

Three attempts were needed before the spares placed as planned:

- The first took all 9,470 registers as control registers, because the database escapes the
  brackets of bus names (``offset\[5\]``) and the bus width was never found.
- The second stopped the scan stitching (``ODB-0372``: the spare flop's ``SCD`` sat on a dont_touch
  tie net). The scan data pin is now left for the stitching.
- The third passed the flow but failed CI's placed check: 4,608 supply pins of the spares were
  unconnected until the clock tree step. The spare step now ends with ``global_connect``.

The spare report on the routed database::

   1152 spares created in 64 groups; 0 missing, 0 moved or resized, 0 not fixed in the layout
   area: spares 10169.8 um2 of 645768.1 um2 of standard cells (1.57%), fill, decap and tap cells left out
   utilization: 48.47% with the spares, 48.30% without
   power: 0.584 mW for 1152 spare cells at typical, default activity

It counted one spare flop as used, whose chain output crosses a long wire through slew buffers; the
report now follows chain buffers eight deep (``173ec44``). The functional netlist gives 45.2% starting
utilization (450,752 um2 of cells, CI's floorplan check).

.. list-table:: Distance from control registers to the nearest group (um)
   :header-rows: 1

   * - Unit
     - Registers
     - Median
     - Worst
   * - lane units
     - 656
     - 46.4
     - 159.9
   * - ``u_config``
     - 853
     - 27.6
     - 71.5
   * - ``u_status``
     - 345
     - 34.3
     - 73.5
   * - ``u_ring_node``
     - 83
     - 43.1
     - 66.6
   * - ``u_trigger``
     - 186
     - 54.8
     - 239.1
   * - ``u_write``
     - 175
     - 35.6
     - 438.6
   * - ``u_readout``
     - 144
     - 130.2
     - 500.2
   * - ``u_decimator``
     - 62
     - 35.8
     - 70.2
   * - ``u_deskew_control``
     - 15
     - 20.5
     - 43.2

The worst readout and write unit registers, 380 to 500 um from a group, are bank flags and clock
gates in the channel between the macro rows, which the groups keep out of, and bank 6's landing
and capture flags in the north band above banks 6 and 7, where the clustering put no group. A fix
there would take spares from the channel's ends or from the north band's nearest group. This is
listed as a weakness of the release.

Clock taps, second attempt
--------------------------

.. list-table::
   :header-rows: 1

   * - Routed figure
     - Release 2.0 (run 028)
     - This layout
   * - Tap spread at ss, tt, ff (ns)
     - 0.155, 0.101, 0.065
     - 0.106, 0.066, 0.040
   * - Port registers at ss (ns from the mean)
     - -0.121 to +0.216
     - -0.220 to +0.164
   * - Port registers at tt, ff
     - -0.080 to +0.135, -0.058 to +0.099
     - -0.100 to +0.100, -0.067 to +0.068
   * - Tree stage against routed at ss: registers beyond 0.1 ns, worst
     - 72, 0.132
     - 47, 0.133
   * - Same at tt, ff
     - within 0.1 ns
     - 0 and 0 (worst 0.088 and 0.062)
   * - Taps at the tree stage against routed at ss, tt, ff (ns)
     - 0.058 to 0.155
     - 0.061 to 0.106, 0.032 to 0.066, 0.018 to 0.040
   * - ``core_clk`` insertion at tt (ns)
     - 2.726
     - 2.728

The taps now meet the plan's 0.15 ns at every corner. The register hold step found +0.044 ns at ff
before its repair and changed nothing: the write unit path of run 033 did not come back in this
placement, so the step's repair of register paths is in place but unexercised here.

Timing and size
---------------

.. list-table::
   :header-rows: 1

   * - Stage slack (ns)
     - 10 ns, release 2.0
     - 10 ns
     - 11.428 ns
   * - Synthesis (margin 1.5 / 1.714)
     - +2.096
     - +2.129
     - +3.557
   * - Placement (margin 1.0 / 1.143)
     - +1.280
     - +1.090
     - +2.520
   * - Clock tree (margin 0.5 / 0.571)
     - +1.350
     - +1.280
     - +2.710
   * - Routing (margin 0)
     - +1.420
     - +0.880
     - +2.300

Every stage meets its margin at both grades. The routed slack at 10 ns fell by 0.54 ns: the worst
paths are now lane 0's inputs, which carry 2.8 ns of delay cells. The hold repair after the tree
found 885 endpoints under its margin where release 2.0 found 485, and the layout holds 1,672 hold
cells against 1,343. The cause inside the tree was not traced further. Flow report: setup +1.053 ns
at ss, hold +0.064 ns at ff, 0 router and antenna violations, 61,810 cells, 48.5% utilization.

The sign-off subset passed every check it ran (size, structure, equiv, crossings, placement,
antenna, grid, electrical, slack, clocks, constrained; routing had not finished when this was
written). CI's steps on the placed design pass: 28 of 28 floorplan and scan checks (9,492 of 9,492
flops chained, the 128 spare flops among them) and equivalence of the placed netlist.
