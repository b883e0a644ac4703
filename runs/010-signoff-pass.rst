Sign-off pass
=============

The whole sign-off was run again on the block rebuilt with ``scan_en`` free in the flow and the outline fixed (run 008, layout of commit ``7cce8aa``), with ``--record``. It took 67 minutes on 8 cores and ended in SIGNOFF PASS, with 29 checks passed and frozen, rebuilt, levels and faults not applicable.

::

    PASS  electrical   19 of 19 items passed, 680 s
    PASS  slack        45 of 45 items passed, 689 s
    PASS  clocks       16 of 16 items passed, 1081 s
    PASS  ir           2 of 2 items passed, 1134 s
    PASS  lvs          10 of 10 items passed, 2133 s
    PASS  drc          3 of 3 items passed
    figures: bench_samples_per_cycle=32 bench_readout_words_per_cycle=1 bench_trigger_latency_cycles=9
      synth_cells=40334 cell_area_um2=6.1677e+05 wire_length_um=3.9868e+06 power_mw=203.04
      setup_slack_ns=1.2329 hold_slack_ns=0.091402
    SIGNOFF PASS meridian_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack by mode and corner, from the sign-off timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - +1.233
     - +0.522
   * - func
     - tt_025C_1v80
     - +5.717
     - +0.258
   * - func
     - ff_n40C_1v95
     - +7.568
     - +0.157
   * - shift
     - ss_100C_1v60
     - +40.533
     - +0.304
   * - shift
     - tt_025C_1v80
     - +44.855
     - +0.134
   * - shift
     - ff_n40C_1v95
     - +46.639
     - +0.091

Static IR drop with the workload's activity and 10 mW per SRAM was 0.81% on VPWR and 0.76% on VGND against the 3% limit. The power of 203 mW rests on the SRAMs' assumed 10 mW each, so it and the drop are estimates.

The project's own checks on the same layout: scan shift through all nine chains, the four-state reset check on RTL, synthesized and routed netlists, the stage margins and the floorplan check passed. The RC correlation failed on the capacitance of the 500 longest nets (runs 006 and 009), so the block is not signed off as a whole.

What changed after this run: the fast corner's layer RC (commit ``c664856``, which affects only repair in the flow, since sign-off extracts its own parasitics), the reference of the RC correlation, and the hand-off views.
