Release 2.0 at 2.8 GS/s
=======================

``make signoff THREADS=8 FLOW_CORES=8`` in a fresh clone of commit ``900d6b6`` beside the locked
limits, with an empty ``build/``. The commit holds run 029's record of this grade. The flow built
the same final DEF as runs 028 to 030 (``d80f7ae1d4da5eebed83e5b9c8170c9b``), and the sign-off
command gave SIGNOFF PASS with the record check included:

::

    figures: ... synth_cells=41328 cell_area_um2=6.3782e+05 wire_length_um=3.9861e+06 power_mw=202.72
      period_ns=11.428 setup_slack_ns=2.8281 hold_slack_ns=0.032429 timed_endpoints=85520 ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS meridian_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 029's: setup +2.828, +4.131 and +4.377 ns at ss, tt and ff in functional
mode and +21.546 ns or more in shift and capture, hold +0.354, +0.079 and +0.032 ns in every mode,
202.7 mW at tt (17.8 mW of it the clock), IR drop 0.81% on ``VPWR`` and 0.76% on ``VGND``, port
registers within 0.216 ns of the mean, ``core_clk`` insertion 4.894 ns at ss, 49.3% utilization.

The project's own checks: synthesis timing, floorplan, scan shift and the four-state reset check
passed, and every stage met its margin at 11.428 ns:

::

    synthesis     15%   1.714   3.524  met
    placement     10%   1.143   2.710  met
    clock tree     5%   0.571   2.780  met
    routing        0%   0.000   2.850  met
    rc_correlation: FAIL, 237 of 500 nets outside 10% in capacitance, 2 of 100 paths outside 5% in delay
    rc_correlation: FAIL, 206 of 500 nets outside 10% in capacitance, 52 of 100 paths outside 5% in delay

The RC correlation stands in ``signoff/pending``, so ``make`` ended with an error. The clock reports
after the tree and after routing, the path classes and the hand-off views are not part of ``make
signoff``; they come from run 028's build, which has the same final DEF.
