Sign-off from a clean checkout
==============================

``make signoff THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ``fb01ae7`` with an empty ``build/``. It rebuilt the technology set-up, synthesis and the flow to GDS in about four minutes, then ran the whole sign-off (62 minutes, most of it KLayout's DRC deck on one core) and the project's own checks. This layout differs from that of run 010 by the fast corner's layer RC in repair (commit ``c664856``).

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed, 1999 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_cycle=32 bench_readout_words_per_cycle=1 bench_trigger_latency_cycles=9
      synth_cells=40334 cell_area_um2=6.1252e+05 wire_length_um=3.9929e+06 power_mw=202.75
      setup_slack_ns=1.236 hold_slack_ns=0.039718
    SIGNOFF PASS meridian_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in that clone, because the locked limits are compared only where the checkout stands beside them. It passed in run 010 and passes in CI. The figures were recorded with ``--record`` into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 012
   * - Setup slack (ns)
     - +1.233
     - +1.236
   * - Hold slack (ns, shift mode at ff)
     - +0.091
     - +0.040
   * - Cell area (um2)
     - 616,773
     - 612,521
   * - Wire length (m)
     - 3.987
     - 3.993
   * - Power (mW, estimate)
     - 203.0
     - 202.7
   * - Static IR drop, VPWR and VGND
     - 0.81%, 0.76%
     - 0.81%, 0.76%

Hold in shift mode lost 51 ps because hold repair at ff now sees the minimum RC, as it should, and so adds fewer delay cells. It still passes.

The project's own checks on this layout: scan shift through all nine chains, the four-state reset check on RTL, synthesized and routed netlists, the floorplan and scan check, and the stage margins (+2.451, +1.550, +1.820 and +1.170 ns against 1.714, 1.143, 0.571 and 0 ns) passed. The RC correlation failed as in run 009: 254 of the 500 longest nets outside 10% in capacitance (median -3.3%), and 0 of the 100 worst paths outside 5% in delay (median +1.4%, worst +4.9%).
