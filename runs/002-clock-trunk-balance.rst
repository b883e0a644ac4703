Clock trunk and tap balance
===========================

Netlist: synthesis at 39,576 to 40,840 cells (the RTL changed during the series); the last three
rows are on the 40,840-cell netlist of run 001 (``DESKEW_DEPTH`` = 4). Flow targets ``cts`` and
``clock-report``.

Cause
-----

The first tree run built the balanced ``clkbuf_16`` trunk (middle, quarter points, eighth points
and one tap per eighth, branches of 1,063 to 1,068 um, 531 to 536 um and 265 to 274 um), moved
every ``core_clk`` load onto the nearest tap, and handed the tree step the eight tap nets, the
ring clock and the 136 nets behind the clock gates by name (``-clk_nets``). The tree step then
built each listed net on its own. Gated branches were not balanced against the flops, and the
registers' clock arrival spread from 3.5 to 6.75 ns at the slow corner. The project's clock report
failed on that database:

::

    clock_report: tap spread 0.227 ns at slow, limit 0.150 ns at slow, FAIL
    clock_report: input register lane[0].u_lane.u_comma_aligner.current_word[15]$_DFF_PN0_ at -1.554 ns from the mean
    clock_report: port registers from -1.554 to +0.316 ns of the mean at slow, limit 0.300 ns (0.500 at macros), 276 over, FAIL

Handing the tree step the whole clock network, with the trunk under ``dont_touch``, kept the
trunk as built and balanced the gated branches. Each tap's tree was still built to its own
depth, from one level for the 32 lane-7 registers to four in the middle of the strip, so the
taps' register means lay between 3.10 and 5.39 ns, and lane 7's input registers arrived 2.0 ns
before the mean. The port delays, which count from the ideal clock edge before the tree, also
drew the tree builder into skewing the port registers by up to 0.45 ns.

Fix
---

* The tree step runs on the whole clock network. The trunk buffers and nets are under
  ``dont_touch`` and held ``FIRM``.
* The port delays are set aside for the tree step (``unset_input_delay`` and
  ``unset_output_delay`` in the trunk hook) and come back when the repair step reads the
  constraints with ``::clock_tree_built`` set.
* ``flow/clock_balance.tcl`` puts one ``clkbuf_8`` pad behind every tap, so that all taps drive
  the same load, then adds pads to the early taps until each tap's register mean is within
  0.15 ns of the latest. It runs after the tree and again on the global routes, because the
  routed clock wires drew the taps' means 0.44 ns apart after a balance on placement estimates.
* Branches over 600 um get a repeater at their midpoint, after the routed trunk showed a slew
  of 0.80 ns at the middle buffer against the limit of 0.75 ns.

The report was also run on the placed database, which has no tree, and failed as it should
(``clock_report: FAIL, found 0 timed taps``, exit 1).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tap spread at ss
     - Port registers at ss
     - Port registers at ff
     - Setup WNS after the tree
   * - taps by name (``-clk_nets``)
     - 0.227 ns
     - -1.554 to +0.316 ns, FAIL
     - not run
     - 0.736 ns
   * - whole network, no balance
     - 0.083 ns
     - -2.003 to +0.322 ns, FAIL
     - not run
     - 0.955 ns
   * - whole network, pads after the tree
     - 0.009 ns
     - -0.157 to +0.119 ns
     - -0.040 to +0.040 ns
     - 1.336 ns
   * - routed, pads after the tree only
     - 0.066 ns
     - -0.282 to +0.130 ns
     - -0.115 to +0.057 ns
     - routed 1.231 ns
   * - routed, pads again on the global routes
     - 0.080 ns
     - -0.169 to +0.159 ns
     - -0.052 to +0.067 ns
     - routed 1.050 ns

The clock latency is about 5.7 ns at the slow corner, of which 2.8 ns is the trunk. Signoff's
clocks check has not been run on this database.
