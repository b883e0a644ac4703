Release 1.2
===========

``make signoff THREADS=8 FLOW_CORES=8`` ran in a fresh clone of commit ``a5c879a`` beside the
locked limits, with an empty ``build/``. The commit holds run 024's record of the same layout. The
flow built the same final DEF as run 024 (``a811076107bfb0e4ad37afb3b4f34e85``), and the sign-off
command gave SIGNOFF PASS with the record check included:

::

    figures: ... cell_area_um2=6.301e+05 wire_length_um=4.0383e+06 power_mw=202.96 period_ns=11.428
      setup_slack_ns=1.5425 hold_slack_ns=0.053488 timed_endpoints=85475 exceptions=24 excepted_endpoints=38826 ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS meridian_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 024's. The port registers of ``core_clk`` lie 0.228, 0.131 and 0.083 ns
from the mean at ss, tt and ff, with the same lane 1 input register worst at each corner, and
every stage meets its setup margin (+1.960, +1.370, +1.440 and +1.540 ns).

The project's own checks (synthesis timing, floorplan, scan shift, the four-state reset check on
RTL, synthesized and routed netlists, and the stage margins) passed. The RC correlation failed at
both corners with the figures of run 024, and stands in ``signoff/pending``:

::

    rc_correlation: 101 nets that a later stage changed left out, listed in build/flow/port_eco_nets.txt
    rc_correlation: FAIL, 238 of 500 nets outside 10% in capacitance, 1 of 100 paths outside 5% in delay
    rc_correlation: FAIL, 187 of 500 nets outside 10% in capacitance, 33 of 100 paths outside 5% in delay

``make`` therefore ended with an error. The clock reports before and after routing, their
agreement and the hand-off views are not part of ``make signoff``. They were made with
``make clock-report``, ``make route-report`` and ``make handoff`` on run 023's last build, which has
the same final DEF, and the README and the integration notes give their figures.
