Release 2.2 recorded at 3.2 GS/s
================================

The ECO of run 040 judged at the 3.2 GS/s grade, on the same build (checkout of ``cd7267e``). Run
040 had already patched the copies, synthesized them and built the patched layout, so the sign-off
command was run directly, as ``make eco-signoff ECO=level_crossed GRADE=3g2`` would run it, to keep
a second copy step from rewriting the patched RTL under run 040's checks::

    signoff run eco/level_crossed/signoff.toml -j 8 -D grade=_3g2 -D "power_run=test=workload +period_ns=10.000" \
      -D build=build -D base=build/flow --record --out build/signoff_eco_level_crossed_3g2/full

The first attempt was killed by the kernel for lack of memory after its IR check (a 13.9 GB
process), while run 040's DRC and the hand-off views of both revisions ran beside it. Every check
that it had reached had passed. It was run again alone on the same build::

    figures: ... synth_cells=41327 die_area_um2=6.147e+06 core_area_um2=6.0285e+06 cell_area_um2=6.4577e+05
      wire_length_um=3.9663e+06 power_mw=221.92 period_ns=10 setup_slack_ns=0.97498 hold_slack_ns=0.063522
      timed_endpoints=85922 exceptions=24 excepted_endpoints=38864 max_delays_ns=60
    SIGNOFF PASS meridian_acq_eco_level_crossed_3g2: 30 passed; not applicable: rebuilt, levels, faults, record

Every check ran, DRC (2,259 s, 0 markers) and LVS included, and the record wrote 16 figures under
``meridian_acq_eco_level_crossed_3g2`` in ``runs/signoff.csv``.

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

The worst setup path is release 2.1's, ``lane_data[1]`` into lane 0's comma aligner (run 037 gave
+0.975 ns), and the routed margin of 0 ns at 10 ns is met. The changed-net report of run 040 times
the new paths at 10 ns too: +5.204 ns into the flag at ss, and +2.713 ns for the worst path through
the ``trig_valid`` register's output. Power at tt with the workload at 10 ns is 221.9 mW (21.8 mW
clock), and the static IR drop 0.86% on ``VPWR`` and 0.82% on ``VGND``. Frozen, equivalence, RTL,
crossings, bench, gate-level simulation, coverage (99.5% and 97.3%) and mutants (100% and 95%) gave
the figures of run 040.

The patched testbench at 10 ns
------------------------------

``make eco-bench-grade ECO=level_crossed GRADE=3g2`` runs the patched testbench at the grade's
period, as ``make bench-grade GRADE=3g2`` does for the released RTL (run 037: 6 of 12 pass). Here 5
of the 12 runs pass (workload, align, ring, lane_errors, apply_reset). Trigger, decimation,
record_limits, stop, readout and ring_reset miss the locked cases' ring-action deadlines as in
release 2.1, and core_reset now fails as well::

    83357.3 ns ERROR STATUS 00000206 shows the lanes locked before level crossed could be checked

The new check of the second core reset needs a STATUS read after bit 0 falls and before the lanes
lock again. At 10 ns the core locks the lanes in fewer ring cycles, and the read comes after. The
check reports the case instead of passing it, so the flag after a core reset is not checked at 10
ns. This stays in ``signoff/pending`` with the 10 ns testbench.
