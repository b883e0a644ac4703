Release 2.1 recorded at 3.2 GS/s
================================

``make signoff-3g2 THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
``2cc244d``, beside the locked limits, with an empty ``build/``. The flow built the layout of run
034 (final DEF ``bb763a5dd8be6eb0f9441b3b604e3a8b``), judged at 10 ns::

    figures: bench_samples_per_cycle=32 bench_readout_words_per_cycle=1 bench_trigger_latency_cycles=9
      synth_cells=41351 cell_area_um2=6.4577e+05 wire_length_um=3.9638e+06 power_mw=221.92 period_ns=10
      setup_slack_ns=0.97502 hold_slack_ns=0.063522 timed_endpoints=85904 exceptions=24 excepted_endpoints=38846
    SIGNOFF PASS meridian_acq_3g2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at 10 ns is +0.975 ns at ss (release 2.0: +1.400), +2.748 at tt and +3.247 at ff; hold is
+0.436, +0.156 and +0.064 ns in every mode; shift and capture keep +20.448 ns at ss. The lower
setup slack comes from the lane inputs, which carry more hold delay in this layout (run 034). Power
at tt is 221.9 mW with the workload at 10 ns, of which 21.8 mW is the clock. Static IR drop is 0.86%
on ``VPWR`` and 0.82% on ``VGND``. The port registers lie within 0.220 ns of the mean.

The project's own checks: synthesis timing, floorplan, scan shift, the four-state reset check and
the stage margins at 10 ns (+2.129, +1.090, +1.280, +0.880 ns against 1.5, 1.0, 0.5 and 0) passed.
The RC correlation failed at both corners (222 nets and 0 paths at ss, 188 nets and 3 paths at ff),
and the testbench at 10 ns failed six of its twelve runs on the locked cases' ring deadlines, as in
release 2.0 (``signoff/pending``).
