Release 2.3 recorded at 3.2 GS/s
================================

The ECO of run 044 judged at the 3.2 GS/s grade, on the same build (checkout of ``75ebe64``). Run
044 had already patched the copies, synthesized them, built the patched layout and written the
changed-net report at both grades, so the sign-off command was run directly, as ``make eco-signoff
ECO=lane_hold GRADE=3g2`` would run it, to keep a second copy step from rewriting the patched RTL
under run 044's checks::

    signoff run eco/lane_hold/signoff.toml -j 4 -D grade=_3g2 -D "power_run=test=workload +period_ns=10.000" \
      -D build=build -D base=build/eco/level_crossed/flow --record --out build/signoff_eco_lane_hold_3g2/full

The first attempt, with ``-j 8``, was killed by the kernel for lack of memory after its IR check (a
13.2 GB process), while run 044's DRC and the fail-once runs of run 044 ran beside it. Every check
that it had reached had passed. It was run again on the same build with four jobs, beside the end
of run 044::

    figures: ... synth_cells=41254 die_area_um2=6.147e+06 core_area_um2=6.0285e+06 cell_area_um2=6.4577e+05
      wire_length_um=3.9668e+06 power_mw=221.91 period_ns=10 setup_slack_ns=0.97493 hold_slack_ns=0.063522
      timed_endpoints=85922 exceptions=24 excepted_endpoints=38864 max_delays_ns=60
    SIGNOFF PASS meridian_acq_eco_lane_hold_3g2: 30 passed; not applicable: rebuilt, levels, faults, record

Every check ran, DRC (2,004 s, 0 markers) and LVS included, and the record wrote 16 figures under
``meridian_acq_eco_lane_hold_3g2`` in ``runs/signoff.csv``.

Results
-------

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
     - +0.975
     - +2.749
     - +3.246
     - +0.436
     - +0.156
     - +0.064
   * - shift, capture
     - +20.447
     - +22.289
     - +22.565
     - +0.436
     - +0.156
     - +0.064

The worst setup path is release 2.1's, ``lane_data[1]`` into lane 0's comma aligner, and the routed
margin of 0 ns at 10 ns is met. The changed-net report of run 044 times the new paths at 10 ns too:
+1.547 ns for the worst path through the new cells at ss, from the REALIGN register to an aligner.
Power at tt with the workload at 10 ns is 221.9 mW (21.8 mW clock), and the static IR drop 0.86% on
``VPWR`` and 0.82% on ``VGND``. Frozen (16 nets routed again), equivalence, RTL, crossings, bench
(6.6 s of RTL simulation), gate-level simulation 24 of 24, coverage (99.5% and 97.5%) and mutants
(100% and 95%) gave the figures of run 044.

The patched testbench at 10 ns
------------------------------

``make eco-bench-grade ECO=lane_hold GRADE=3g2``, run in the working checkout on the committed
patches of ``75ebe64``, runs the patched testbench at the grade's period. 6 of the 12 runs pass
(workload, align, ring, core_reset, lane_errors, apply_reset). Trigger, decimation, record_limits,
stop, readout and ring_reset miss the locked cases' ring-action deadlines as in release 2.1, and
every error line in them is a ``bench late`` line. The new part of ring_reset passes there. The
core reset run passes again at 10 ns, because the lanes no longer lock before its second STATUS
read, and the bench measures the automatic APPLY's latency as 17 cycles at 10 ns. This stays in
``signoff/pending`` with the 10 ns testbench.
