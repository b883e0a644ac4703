Release 2.4 recorded at 3.2 GS/s
================================

The ECO of run 048 judged at the 3.2 GS/s grade, in a clean checkout of its own of commit
``356551d`` with an empty ``build/``, run beside run 048 with four jobs to keep the two within the
machine's memory: ``make eco-synth eco-net-report ECO=deskew_quiet THREADS=4 FLOW_CORES=4`` and then
``make eco-signoff ECO=deskew_quiet GRADE=3g2 THREADS=4 FLOW_CORES=4 SIGNOFF_FLAGS=--record``, which
ran::

    signoff run eco/deskew_quiet/signoff.toml -j 4 -D grade=_3g2 -D "power_run=test=workload +period_ns=10.000" \
      -D build=build -D base=build/eco/lane_hold/flow --record --out build/signoff_eco_deskew_quiet_3g2/full

Make rebuilt release 2.1's layout and those of revisions ``0x02`` and ``0x03`` as in run 048, and
the patched final DEF is the same, ``c6b736405eaef86930f9c900f0f0187b``::

    figures: ... synth_cells=41197 die_area_um2=6.147e+06 core_area_um2=6.0285e+06 cell_area_um2=6.4577e+05
      wire_length_um=3.9709e+06 power_mw=221.92 period_ns=10 setup_slack_ns=0.9735 hold_slack_ns=0.063522
      timed_endpoints=85922 exceptions=24 excepted_endpoints=38864 max_delays_ns=60
    SIGNOFF PASS meridian_acq_eco_deskew_quiet_3g2: 30 passed; not applicable: rebuilt, levels, faults, record

Every check ran, DRC (1,674 s, 0 markers) and LVS included, and the record wrote 16 figures under
``meridian_acq_eco_deskew_quiet_3g2`` in ``runs/signoff.csv``.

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
     - +0.974
     - +2.749
     - +3.436
     - +0.436
     - +0.156
     - +0.064
   * - shift, capture
     - +20.446
     - +22.289
     - +22.565
     - +0.436
     - +0.156
     - +0.064

The worst setup path at ss is release 2.1's, ``lane_data[1]`` into lane 0's comma aligner, 1 ps
below revision ``0x03``'s (+0.975 ns, run 045), and the routed margin of 0 ns at 10 ns is met. At tt
and ff the worst is ``rd_ready`` into the readout's output register. The changed-net report of run
048 times the new paths at 10 ns too: +1.317 ns for the worst path through the new cells at ss, from
lane 6's ``lane_marker`` register to ``quiet_count``. Power at tt with the workload at 10 ns is 221.9
mW, and the static IR drop 0.86% on ``VPWR`` and 0.82% on ``VGND``. The port registers lie within
0.221 ns of the mean at ss. Frozen (0 changes, 43 nets routed again), equivalence, RTL, crossings,
bench (12 of 12 runs at 11.428 ns), gate-level simulation 24 of 24, coverage (99.5% and 97.5%) and
mutants (100% and 95%, the quiet count's two mutants caught) gave the figures of run 048.

At 10 ns the patched testbench passes 6 of 12 runs (``make eco-bench-grade ECO=deskew_quiet
GRADE=3g2``, run 048), with core_reset and all 30 leads of the new check among them, and the six
runs of release 2.1's pending item failing on the ring deadlines.
