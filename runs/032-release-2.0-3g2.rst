Release 2.0 at 3.2 GS/s
=======================

``make signoff-3g2 THREADS=8 FLOW_CORES=8`` in a fresh clone of commit ``900d6b6`` beside the
locked limits, with an empty ``build/``. The commit holds run 030's record of this grade under the
name ``meridian_acq_3g2``. The flow built the same final DEF as runs 028 to 031, and the sign-off
command judged it at 10 ns and gave SIGNOFF PASS with the record check included:

::

    figures: ... synth_cells=41328 cell_area_um2=6.3782e+05 wire_length_um=3.9861e+06 power_mw=219.79
      period_ns=10 setup_slack_ns=1.4001 hold_slack_ns=0.032429 timed_endpoints=85520 ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS meridian_acq_3g2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 030's, with its power renewed at 10 ns: setup +1.400, +2.900 and +3.346 ns
at ss, tt and ff in functional mode and +21.546 ns or more in shift and capture, hold +0.354,
+0.079 and +0.032 ns in every mode, 219.8 mW at tt with the workload at 10 ns (20.3 mW of it the
clock), IR drop 0.86% on ``VPWR`` and 0.81% on ``VGND``, port registers within 0.216 ns of the mean,
``core_clk`` insertion 4.894 ns at ss.

The project's own checks: synthesis timing, floorplan, scan shift and the four-state reset check at
10 ns passed, and every stage met its margin at 10 ns:

::

    synthesis     15%   1.500   2.096  met
    placement     10%   1.000   1.280  met
    clock tree     5%   0.500   1.350  met
    routing        0%   0.000   1.420  met
    rc_correlation: FAIL, 237 of 500 nets outside 10% in capacitance, 2 of 100 paths outside 5% in delay
    rc_correlation: FAIL, 206 of 500 nets outside 10% in capacitance, 8 of 100 paths outside 5% in delay

The testbench at 10 ns failed 6 of its 12 runs (trigger, decimation, record_limits, stop, readout
and ring_reset), each on ``bench late`` errors only, the ring-action deadlines that the locked cases
set in core words for 11.428 ns. The workload run passed at 10 ns with 32 samples and one readout
word per cycle and a trigger latency of 9 cycles. Both misses stand in ``signoff/pending``, so
``make`` ended with an error.
