Release 2.0 recorded at 3.2 GS/s
================================

``make signoff-3g2 THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
``9f6c51f``, beside the locked limits, with an empty ``build/``. It built the same final DEF as
runs 028 and 029 and judged it at 10 ns under the name ``meridian_acq_3g2``:

::

    figures: bench_samples_per_cycle=32 bench_readout_words_per_cycle=1 bench_trigger_latency_cycles=9
      synth_cells=41328 cell_area_um2=6.3782e+05 wire_length_um=3.9861e+06 period_ns=10
      setup_slack_ns=1.4001 hold_slack_ns=0.032429 timed_endpoints=85520 exceptions=24 excepted_endpoints=38846
    SIGNOFF FAIL meridian_acq_3g2 (not signed off): 27 passed; failed: power, ir

The power check failed because its workload ran ``core_clk`` at the testbench's default of
11.428 ns while the functional mode signs off at 10 ns, and the IR drop check could not run
without that power:

::

    fail period/core_clk: the workload test=workload runs core_clk at 11.428 ns, and the mode func
      signs it off at 10 ns; pass the bench that period in power.workload

The configuration now passes ``+period_ns=10.000`` to the workload run at this grade
(``68d9e38``), and ``signoff run ... -D grade=_3g2 --only power,ir --record`` in the same clone
renewed the power figure: both checks pass, with 219.8 mW at tt (12.09 uJ over the 55 us workload)
and an IR drop of 0.86% on ``VPWR`` and 0.81% on ``VGND``.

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
     - +1.400
     - +2.900
     - +3.346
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

The project's own checks: synthesis timing at 10 ns (+2.096 ns against 1.5), floorplan, scan shift
and the four-state reset check at 10 ns passed. The stage margin check failed on the routed stage
as in run 029, and the RC correlation failed with the same figures as run 029 (237 of 500 nets,
2 of 100 paths at ss). The testbench at 10 ns was not yet part of this grade's checks.

The record file holds this grade's rows from this run and its power from the renewal, and the
2.8 GS/s grade's rows from run 029.
