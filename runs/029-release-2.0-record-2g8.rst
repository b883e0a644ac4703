Release 2.0 recorded at 2.8 GS/s
================================

``make signoff THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
``9f6c51f``, beside the locked limits, with an empty ``build/``. The flow built the layout of run
028 (final DEF ``d80f7ae1d4da5eebed83e5b9c8170c9b``, the same in runs 028 and 030), and the
sign-off command judged it at the specification's 11.428 ns:

::

    figures: bench_samples_per_cycle=32 bench_readout_words_per_cycle=1 bench_trigger_latency_cycles=9
      synth_cells=41328 cell_area_um2=6.3782e+05 wire_length_um=3.9861e+06 power_mw=202.72 period_ns=11.428
      setup_slack_ns=2.8281 hold_slack_ns=0.032429 timed_endpoints=85520 exceptions=24 excepted_endpoints=38846
    SIGNOFF PASS meridian_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - func
     - +2.828
     - +4.131
     - +4.377
     - +0.354
     - +0.079
     - +0.032
   * - shift, capture
     - +21.546
     - +22.260
     - +22.506
     - +0.354
     - +0.079
     - +0.032

Power at tt with the workload is 202.7 mW (release 1.2: 203.0), of which 118.8 mW is the assumed
10 mW of each SRAM with their Liberty's share and 17.8 mW the clock. Static IR drop is 0.81% on
``VPWR`` and 0.76% on ``VGND``. The port registers lie within 0.216 ns of the mean (sign-off's
largest, on ``u_readout.stopping``), and the ``core_clk`` insertion delay is 4.894 ns at ss.
Sign-off counts 41,328 logic cells and 60,076 placed cells, at 49.3% utilization.

The project's own checks after the command: synthesis timing, floorplan, scan shift and the
four-state reset check passed. The stage margin check failed on the routed stage with "report
missing": the stage's SPEF was named by an absolute path, which no rule makes in a clean build.
Fixed in ``934d43a``; run again in this clone, it passed with +3.524, +2.710, +2.780 and
+2.850 ns against 1.714, 1.143, 0.571 and 0 ns. The RC correlation failed as listed in
``signoff/pending``: 237 of 500 nets outside 10% in capacitance and 2 of 100 paths outside 5% in
delay at ss.
