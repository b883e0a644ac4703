Release 2.1 recorded at 2.8 GS/s
================================

``make signoff THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
``2cc244d``, beside the locked limits, with an empty ``build/``. The flow built the layout of run
034 (final DEF ``bb763a5dd8be6eb0f9441b3b604e3a8b``, the same in run 037). The sign-off command's
first run was killed by the kernel for lack of memory about 22 minutes in, after its power check,
when a third sign-off (the ECO trial of run 035) had been started beside this run and run 037. That
trial run was stopped, and ``signoff run signoff/meridian_acq.toml -j 8 --record --out
build/signoff/full`` was run again on the same build, with two sign-offs at a time from then on::

    figures: bench_samples_per_cycle=32 bench_readout_words_per_cycle=1 bench_trigger_latency_cycles=9
      synth_cells=41351 cell_area_um2=6.4577e+05 wire_length_um=3.9638e+06 power_mw=204.59 period_ns=11.428
      setup_slack_ns=2.403 hold_slack_ns=0.063522 timed_endpoints=85904 exceptions=24 excepted_endpoints=38846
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
     - +2.403
     - +4.160
     - +4.436
     - +0.436
     - +0.156
     - +0.064
   * - shift, capture
     - +20.448
     - +22.289
     - +22.565
     - +0.436
     - +0.156
     - +0.064

Power at tt with the workload is 204.6 mW (release 2.0: 202.7), of which 118.8 mW is the SRAMs and
19.2 mW the clock. Static IR drop is 0.81% on ``VPWR`` and 0.77% on ``VGND``. The port registers lie
within 0.220 ns of the mean, and the ``core_clk`` insertion delay is 4.909 ns at ss. Sign-off counts
41,218 logic cells of 41,351 synthesized (the eight revision tie cells among them), 61,810 placed
cells and 49.5% utilization. Coverage is 99.5% of lines and 97.3% of branches, and the mutants 100%
and 95% in control logic, the known ``issued_valid`` survivor. The 120 markers that the router's
``check_drc`` reports on this layout (run 035) are shorts between the met5 power straps (``VPWR``
and ``VGND``) over the SRAM macros and the met5 routing obstructions that ``flow/route_layers.tcl``
puts over each macro to keep signal wires off met5 there, and sign-off's DRC deck passes them,
because an obstruction exists only in the database as a routing keep-out and is not drawn in the
GDS, so the deck, which checks drawn layers, sees only the straps, and they meet its rules.

The project's own checks after the command's first run: synthesis timing, floorplan (28 of 28),
scan shift (9 chains), the four-state reset check and the stage margins (+3.557, +2.520, +2.710,
+2.300 ns) passed. The RC correlation failed at both corners as listed in ``signoff/pending``: 222 of
500 nets and 0 of 100 paths at ss, 188 nets and 62 paths at ff.
