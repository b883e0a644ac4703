Clock nets above the trunk held to met4 and met5 (trial)
========================================================

Block: the release 2.0 layout rebuilt from the clock tree stage in a scratch clone of ``b56dec6``,
with one change in ``flow/route_layers.tcl``: ``set_routing_layers -clock met4-met5``, which holds
every clock net that reaches no register or macro clock pin (the trunk, the taps' pads and the tree
levels above the leaves) to met4 and met5 in global and detailed routing. The tree stage and its
report are those of run 028, since the setting acts from the global route on. ``make -i
route-report THREADS=8 FLOW_CORES=8``.

Cause
-----

Routed, the release 2.0 trunk's west half came out 0.17 ns slower than the tree step's estimate
and its east half 0.07 ns, with nearly the same wire lengths, so the taps spread 0.155 ns at ss
against the plan's 0.15 ns (run 028). The router chose the trunk's layers net by net. On met5, at
about a tenth of met3's resistance, a horizontal trunk segment depends far less on the layer it
gets.

Result
------

.. list-table::
   :header-rows: 1

   * - Routed figure
     - Release 2.0 (run 028)
     - Trial
   * - Tap spread at ss, tt, ff (ns)
     - 0.155, 0.101, 0.065
     - 0.108, 0.071, 0.045
   * - Port registers at ss (ns from the mean)
     - -0.121 to +0.216
     - -0.140 to +0.184
   * - Port registers at tt, ff
     - -0.080 to +0.135, -0.058 to +0.099
     - -0.076 to +0.119, -0.053 to +0.086
   * - Registers differing from the tree stage's report by over 0.1 ns at ss
     - 72 (worst 0.132)
     - 37 (worst 0.134)
   * - Setup at ss, 10 ns
     - +1.438
     - +1.334
   * - Hold at ff, flow's routed report
     - +0.032
     - -0.004
   * - ``core_clk`` insertion at tt
     - 2.726
     - 2.741

The layer range meets the tap bound at every corner and brings the port registers and the tree
stage's report closer, so it answers the channel clock nets' question better than a rule or a
reserved track would have to. It also moved one hold path of the write unit at ff
(``bank_write[4].bank_address[1]`` to ``address_register[1]``) to -0.004 ns, which the flow's hold
repair before routing did not see and the ECO's hold step, which works on the inputs alone, does not
repair. It is not in release 2.0, whose records were made before this trial; taking it needs the
ECO's hold step to repair register paths too, and new record and release runs.
