Port register clock and input hold ECO
======================================

Block: the layout of release 1.0 (final DEF ``0c922218fda163240bbaec0b7f8982d3``), repaired at
commit ``b01a1f0``. Every figure here is timed on OpenRCX's extraction of the routed design, as
sign-off times it.

Cause
-----

The flow's routed clock report put 90 of the ``core_clk`` port registers more than 0.3 ns before
the mean clock arrival at ss, from -0.344 to +0.154 ns. Those more than 0.2 ns early are the 160 input
registers of lanes 0, 1, 6 and 7, which hang from 30 leaves of taps 0, 1, 6 and 7, 1 to 17 on
each leaf. The trigger and timestamp registers lay between +0.047 and +0.136 ns and the readout
registers between +0.040 and +0.095 ns, so none of them needed a change. Each leaf sits two or three levels below its tap, close to the trunk,
while the leaves that climb to the middle of the strip are one or two levels deeper.

The tree step balances its leaves on the estimate, which routes clock wires on met3 and met4. The
leaf nets are routed on met1 and met2, whose resistance is about seven times higher
(``clknet_leaf_6_core_clk_tap_0``: 48 um on met1, 81 um on met2, nothing above). The estimate
therefore shrinks the spread that the leaf wires add. Timed on the placement estimate, the same
routed tree puts lane 0's input registers 0.107 ns early, against 0.344 ns on the extraction, and
the clock report after the tree step (``make clock-report``) finds the port registers within
-0.143 to +0.137 ns at ss. No report before routing shows the offset, so the fix is judged on the
routed design.

Fix
---

Two scripted ECO stages now run between detailed routing and fill (``flow/port_clock_eco.tcl``,
``flow/port_hold_eco.tcl``), each on OpenRCX parasitics of the database before it, and the fill
starts from their result (``FLOW_ROUTED``).

The clock step groups the port registers that sit more than 0.2 ns before the mean at ss by the
leaf that drives them. Each group gets a clock buffer of its own, the smallest that keeps its clock
pins within 120 ps of transition at tt, and a delay cell ahead of it where the buffer alone leaves
the group more than 0.1 ns early. It chose 26 ``clkbuf_4``, 3 ``clkbuf_8`` and 1 ``clkbuf_16``
buffers and 5 ``clkbuf_1`` delay cells. The buffers first took ``clkbuf_1`` and ``clkbuf_2`` sizes
for their delay, which left clock pins at 358 ps of transition at tt, and sign-off's clocks check
failed on 113 pins. The transition bound and the delay cell replaced that choice.

The hold step times the block as the delivered timing models do, without a port driver, and puts
a delay cell behind the input buffer of each input that has less than 0.04 ns of hold at ff, the
smallest that gives 0.04 ns with 0.5 ns of setup left. Three inputs
had: ``lane_data[173]`` (+0.017 ns), ``scan_in[0]`` (+0.026 ns) and ``scan_in[5]`` (-0.004 ns),
and each took a ``buf_1``.

The clock report also counts every register on a port path now, with the scan ports of the core
chains, where it took only the worst path's register of each port before. It finds the 420
registers that sign-off finds, and reports tt as well.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 017)
     - After the ECO
   * - Port registers from the mean, ss (flow's clock report)
     - -0.344 to +0.154 ns, 90 beyond 0.3 ns
     - -0.112 to +0.155 ns, none beyond
   * - Same at tt
     - not reported
     - -0.059 to +0.088 ns
   * - Same at ff
     - -0.125 to +0.059 ns
     - -0.038 to +0.057 ns
   * - Sign-off's ``port_skew``, ss / tt / ff
     - 0.344 / 0.190 / 0.125 ns
     - 0.155 / 0.088 / 0.057 ns
   * - Trunk tap spread at ss
     - 0.101 ns
     - 0.101 ns
   * - Routed report, setup at ss / hold at ff
     - +1.292 / +0.068 ns
     - +1.292 / +0.068 ns
   * - Cells
     - 57,980
     - 58,018

Sign-off's timing checks (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)
passed on the repaired layout, with a clock-pin transition of at most 130.6 ps at tt. The flow's
clock report and sign-off agree on the worst register at every corner. The ECO stages take about
ten minutes, most of it in the three extractions.

Not done: a tree step that sees the leaf wires before routing. The ECO depends on the routed
database, so a change of placement or routing moves its groups, and it must run again, as the
flow does.
