Release 1.1
===========

``make signoff THREADS=8 FLOW_CORES=8``, without ``--record``, ran in a fresh clone of commit
``db9fe7a`` beside the locked limits, with an empty ``build/``. The commit holds run 021's record
in ``runs/signoff.csv``, the port ECO of run 019, capture mode (run 020) and the RC correlation's
list of the nets that the ECO changes. It rebuilt the technology set-up, synthesis and the flow to
GDS, with the final DEF of runs 019 and 021 (``0664fc09f6496a8a4cb389eec95053d1``), ran the whole
sign-off and then the project's own checks, in 85 minutes.

::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=6.2213e+05 wire_length_um=4.0253e+06 power_mw=202.55 period_ns=11.428
      setup_slack_ns=1.3323 hold_slack_ns=0.067514 timed_endpoints=85475 exceptions=24 excepted_endpoints=38826 ...
    SIGNOFF PASS meridian_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 021's. Sign-off timed the functional, shift and capture modes at ss, tt and
ff. The worst setup slack is +1.332 ns (functional, ss) and the worst hold slack +0.068 ns (ff, the
same path in every mode). The ``core_clk`` port registers lie at most 0.155, 0.088 and 0.057 ns
from the mean at ss, tt and ff, and the clock pins' transition at tt is at most 130.6 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Synthesis timing, floorplan and scan targets (28 items)
     - pass
   * - Scan shift through the nine chains
     - pass
   * - Four-state reset check on RTL, synthesized and routed netlists
     - pass
   * - Stage margins
     - pass: +1.960, +1.370, +1.520, +1.290 ns against 1.714, 1.143, 0.571, 0
   * - RC correlation, max set at ss
     - fail: 226 of 500 nets outside 10% (median -4.1%), 2 of 100 paths outside 5% (median +1.1%, worst +5.2%)
   * - RC correlation, min set at ff
     - fail: 179 of 500 nets outside 10% (median -4.4%), 44 of 100 paths outside 5% (worst +25.8%)

Both correlation runs left out the 71 nets that the ECO changed and found 18 other pins of the
final DEF that the global-route estimate lacks. The 44 paths that miss at ff are all half-cycle
reads from an SRAM's ``dout1`` into the readout, of 0.10 to 0.28 ns, two more than in run 017.
The RC correlation stays in ``signoff/pending`` with these figures.

``make handoff`` ran on the same final DEF in the development build. Every view and check passed in
the three modes, and the timing models without a port driver give hold at ff of +0.038 ns on the
scan inputs and +0.049 ns on the lanes. CI (``bash .ci/run`` in a fresh clone with an empty
``HOME``) passed 8 of 8 on ``db9fe7a`` in 18.5 minutes.
