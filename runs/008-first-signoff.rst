First full sign-off
===================

The whole sign-off ran on the routed block of run 004 (the 40,342-cell netlist of the frozen RTL, commit ``6b0f56d`` for the flow). It took 65 minutes on 8 cores, of which KLayout's DRC deck took 64 minutes on one. Verdict: SIGNOFF FAIL, with 27 checks passed and three failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - crossings
     - 8 of 9 items
     - A pending row for a chain that ended on a synchronizer's first stage no longer matched anything, because the stitch had been fixed
   * - electrical
     - 17 of 19 items
     - 268 ``SCE`` pins of scan flops and clock gates over the 0.75 ns slew limit, worst 1.191 ns in the bank 3 column
   * - record
     - error
     - ``runs/signoff.csv`` had no row yet

Everything else passed: bench, coverage, mutants, gate-level simulation, both equivalence checks, slack in both modes at every corner (setup +1.455 ns, hold +0.106 ns), clocks, placement, routing, antennas, grid, static IR drop (0.80% on VPWR and 0.75% on VGND against 3%), DRC and LVS.

::

    fail slew/func/ss_100C_1v60: 268 pins over; worst u_readout.bank_read[3].u_address_gate.u_gate/SCE 1.191 ns (at most 0.75)

Diagnosis
---------

The functional SDC holds ``scan_en`` at 0 by case analysis. The flow read the same SDC, so the timer saw ``scan_en`` as a constant and repair never buffered it for slew. Sign-off holds every net to the limit whatever its case.

Fix
---

``constraints/func.sdc`` leaves ``scan_en`` free when the flow sets ``FLOW_SCAN_FREE``, and ``flow/flow.mk`` sets it for every layout step. Repair then buffers the net, and the shift paths get hold repair at the fast corner. Sign-off and synthesis still read the case analysis. The stale pending row was removed, and the next run is recorded with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports)
     - Run 004
     - After the fix
   * - Placement setup WNS at ss
     - +1.238 ns
     - +1.540 ns
   * - Routed setup WNS at ss
     - +1.390 ns
     - +0.906 ns
   * - Routed hold WNS at ff
     - +0.118 ns
     - +0.106 ns
   * - Cells
     - 57,146
     - 58,601
   * - Limit violations
     - 0 (scan_en held constant)
     - 0
