Flow kit split
==============

The flow set-up that the chip's other blocks adopt unchanged moved out of ``flow/``, ``scripts/``, ``signoff/`` and the Makefile into ``flow_kit/``, as described in *sky130hd flow kit*. The layout of this block had to stay exactly as it was. ``make finish route-report placed-def THREADS=4 FLOW_CORES=4`` ran into an empty build folder at commit ``f8ad000``, before the split, and again into an emptied build folder after it.

The split changed what the flow reads in three places. Both SDCs source ``flow_kit/derates.tcl`` for the 5% OCV and the SRAM's 10% derate in place of their own lines, and synthesis is allowed to read in ``flow_kit/``. Without that permission synthesis only warns (SDC-002) and drops the derates, so its log was searched for SDC-002 and had none. The flow configuration takes the corners and libraries from ``flow_kit/corners.mk``. Its expanded settings (``CORNERS``, ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``, ``LIB_FILES``, ``DONT_USE_CELLS``, ``CTS_BUF_LIST``, ``LAYER_PARASITICS_FILE`` and the macro views) are the same as those of the old configuration. The stage rules, the clock report, the stage margin check and the synthesis timing take the block's names, hooks, clock and ports from make variables.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the split
     - After the split
   * - Synthesized netlist (md5)
     - ``258e7e52554bfb778a5c7054dcfc3cb5``
     - same
   * - Placed DEF (md5)
     - ``6a9ea9ee7a30bf4e0d37858f1a9da678``
     - same
   * - Final DEF (md5)
     - ``e49499ebd31d7bf9d7afa151a0d9a137``
     - same
   * - Final GDS (md5 with the write dates cleared)
     - ``eecb63089e61096aae11903e9570f283``
     - same
   * - Setup WNS at slow (ns)
     - +1.626
     - +1.626
   * - Hold WNS at fast (ns)
     - +0.085
     - +0.085
   * - Cells, without taps and fill
     - 57,742
     - 57,742
   * - Cell area (um2)
     - 626,208
     - 626,208
   * - Routed wire length (um)
     - 3,999,745
     - 3,999,745
   * - Stage margins (ns)
     - +1.960, +1.370, +1.490, +1.630
     - same
   * - RC correlation, outside the bounds
     - 253 of 500 nets, 2 of 100 paths
     - same

The final netlist, the final SDC and the SDC that the flow writes after reading the constraints (``1_synth.sdc``) are the same too. The GDS files differ in md5 because GDS stores the time of writing in every library and cell header. With those dates cleared the GDS after the split equals that of a second build at ``f8ad000``. The route report, both clock reports and the placement report are the same line for line, and the RC correlation gave the same figures and failed as in run 013::

    rc_correlation: FAIL, 253 of 500 nets outside 10% in capacitance, 2 of 100 paths outside 5% in delay

The clock report and the stage margin check were seen to fail on a wrong clock (``clock_report: FAIL, found 0 timed taps`` and ``stage_margins: FAIL, no no_clk period in constraints/func.sdc``). With no trunk taps named, the clock report measured the port registers alone and passed. The sign-off template, filled with this block's values, passes ``signoff validate``, and the unfilled template fails it at the first feed point.

After the rebase
----------------

The branch was then rebased onto ``64d6a06``, whose layout differs from run 013 by the min RC set and the met5 clearance over the SRAMs (run 015). The rebased branch and ``64d6a06`` itself were built from empty folders with the same command. Their synthesized netlists, placed and final DEFs (``bf0965a729d5d06b95c470cdba65913e``, ``0c922218fda163240bbaec0b7f8982d3``), final netlists, GDS without dates and route and placement reports are the same, and their SPEF files differ only in the ``*DATE`` line. The routed figures are setup +1.292 ns at slow, hold +0.068 ns at fast, 57,980 cells, 621,840 um2 of cells and 4,024,797 um of wire.

The hand-off writes its SDCs without any ``source``, and it stopped on the new line::

    handoff_write: FAIL: line still refers outside the constraints: source flow_kit/derates.tcl

It now takes in the kit file's commands. ``make handoff`` passed all its checks, and its LEF, netlist and three Liberty models equal those of ``64d6a06``. The delivered SDCs hold the same commands but for the SRAM derate's pattern (``*/sky130_sram_*`` with ``-quiet``).

Sign-off
--------

``make -n signoff`` runs the sign-off command for real, because the recipe line that calls it also calls make. Before the rebase it gave a whole sign-off of the split layout with the kit's derates. Every check passed except lock, because the branch still had the limits file from before they were locked again in commit ``f9337c3``. The figures match run 013 (setup +1.649 ns, hold +0.068 ns, IR drop 0.81%).

``bash .ci/run`` on the rebased branch, in the same build folder, ended with ``ci: 8 passed, 0 failed`` in 14 minutes. Its early sign-off passed the sdc, constrained and exceptions checks with the sourced derates.

``make signoff THREADS=4 FLOW_CORES=4`` then ran on the rebased branch. Sign-off passed 29 checks, lock among them, and failed one::

    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 1.3323, recorded as 1.6485 (within 0.229)

The recorded figure is that of run 013. The layout of run 015 moved the setup slack, and ``runs/signoff.csv`` has not been recorded again since. The layout is the same as that of ``64d6a06``, so its sign-off is expected to fail the same way, although it was not run there. The own checks passed but the two RC correlations, which gave the figures of run 015 (226 of 500 nets and 2 of 100 paths with the max set, 179 nets and 42 paths with the min set). The stage margins were +1.960, +1.370, +1.520 and +1.290 ns.

Not checked
-----------

The ECO round and the pictures were not run, and the hand-off was built only after the rebase. No block other than this one has been through the kit, so a block without SRAM macros, a clock trunk or scan is untried, and sign-off has not judged the SRAM derate in a block whose pattern matches nothing.
