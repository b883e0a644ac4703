Routed block
============

Netlist: the 40,840-cell netlist of run 001 (``DESKEW_DEPTH`` = 4) for the first route, and a
later synthesis of the changed RTL at 40,342 cells (9,003 registers) for the last. Flow targets
``cts``, ``finish``, ``route-report`` and ``routed-picture``, from the netlist to GDS in about
4.5 minutes on 8 threads with every report.

Cause
-----

The first routed database met setup and hold on extracted wires but broke 11 slew limits:

::

    bank[2].u_bank.u_sram/din0[11]          0.75    1.88   -1.13 (VIOLATED)
    hold33854/X                             0.75    1.41   -0.66 (VIOLATED)
    clock_trunk_middle/X                    0.75    0.80   -0.05 (VIOLATED)

Hold repair at global route had placed delay cells far from bank 2 and driven its data pins over
long wires, after the slew repair of that step had run. The trunk's middle buffer drove both
1.07 mm branches of the top level.

Fix
---

``flow/route_repair.tcl`` runs after global route: it balances the taps again, repairs slew and
load, repairs hold again, and then repairs antennas with a 30% margin. Branches of the trunk over
600 um get a repeater at their midpoint. The run was then repeated with the placement of run 003,
and again on each new netlist; the last column is the latest.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Last route
   * - setup WNS, TNS at ss (extracted, max RC)
     - 0.544, 0 ns
     - 1.390, 0 ns
   * - hold WNS at ff (extracted, min RC)
     - 0.070 ns
     - 0.118 ns
   * - slew, load and fanout violations
     - 11
     - 0
   * - global route overflow
     - 0
     - 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cells (no fill or taps), cell area
     - 64,825, 667,912 um2
     - 57,146, 605,187 um2
   * - utilization with macros
     - 48.8%
     - 47.8%
   * - tap spread at ss, ff
     - 0.047, 0.016 ns
     - 0.052, 0.021 ns
   * - port registers against the mean, ss
     - -0.299 to +0.181 ns
     - -0.186 to +0.157 ns
   * - port registers against the mean, ff
     - -0.120 to +0.071 ns
     - -0.062 to +0.043 ns

Detailed routing went from 3,194 violations to none in seven iterations. After the tree, setup
slack was 1.455 ns at ss against the stage margin of 0.571 ns, and hold 0.100 ns at ff. Placement
reached 1.238 ns against its margin of 1.143 ns. On the netlist before it, placement had reached
only 0.922 ns (on ``u_trigger.flag_event[31]`` and the decimator's partial sums), so that margin
follows the netlist closely. The SRAM timing rests on its typical view with 10% derate, so the
figures at the macros are estimates. Metal fill costs about 85 ps of setup slack at ss (0.903 ns
with fill and 0.988 ns without, on the earlier netlist). Signoff has not been run on this
database, and the routed netlist has not been checked for equivalence.
