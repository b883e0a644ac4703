Synthesis at 10 ns and the adder rebuild
========================================

Block: the release 1.2 RTL, synthesized and laid out to the global route at the 3.2 GS/s grade's
constraints (core clock 10 ns) in a scratch build at ``FLOW_CORES=8``, first as synthesis stood
(commit ``417eae8``) and then with hand-written adders rebuilt (commit ``9dbcc42``). Placement is
judged on the placement estimate, the clock tree on the tree step's own report, the global route on
the route step's repair report.

Cause
-----

Synthesized at 10 ns, the netlist met its 15% margin by 0.13 ns and placement missed its 10% by
0.30 ns. The worst placed paths were ripple chains of ``fa_1`` cells of about 1 ns each at ss:
six levels of carry-save rows from a crossbar output to the decimator's half sums, and six to
eight carry cells in the decimator's pair sums and the readout's issue address. Synthesis keeps
adders and carry-save rows that the RTL writes out by hand as plain logic, and the RTL's
``prefix_adder`` and the decimator's ``carry_save`` rows are written that way.

::

    u_crossbar.out_samples[194]/Q  0.94
    u_decimator._5956_/SUM (fa_1)  2.62    _5957_/SUM  3.72   _5959_/SUM  4.93
    u_decimator._5980_/SUM (fa_1)  6.11    _5981_/SUM  7.21   _6517_/SUM  8.25
    u_decimator.sum_half_save[1][2]/D   required 8.95, slack 0.70

Fix
---

Synthesis now rebuilds adders and long chains as its own adders (``tools/synth.tcl``).
Equivalence with the RTL passes.

.. list-table::
   :header-rows: 1

   * - Figure at 10 ns
     - Release 1.2 layout (run 026)
     - Resynthesized
     - With adders rebuilt
   * - Synthesized cells
     - 40,860
     - 43,013
     - 41,526
   * - Synthesis slack (margin 1.5 ns)
     - +0.532
     - +1.630
     - +1.549
   * - Placement slack (margin 1.0 ns)
     - -0.060
     - +0.704
     - +0.804
   * - Clock tree slack (margin 0.5 ns)
     - +0.040
     - +0.819
     - +0.714
   * - Global route slack
     - 
     - +0.948
     - +0.632
   * - Utilization after placement
     - 
     - 47.7%
     - 47.8%

Placement still misses by 0.2 ns, on the decimator's quad sums (+0.80), ``rd_ready`` to
``rd_data`` (+0.84), the trigger divider's set-up (+0.96) and the trigger compare (+1.06). The
RTL changes of the following runs take these on.

The clock tree stage's figures above are the tree step's own report. Timed again on the layer RC
alone, the same database read +0.947 ns, and +0.701 ns on the slow corner's extraction rules: the
repair after the tree prices wires by the rules, since the router's default estimate model keeps
following them once the tree step has read them, and not by the layer RC as the hook's comment
said. The comment and the hook's message now say so, and the stage margin check times the clock
tree stage on the rules.
