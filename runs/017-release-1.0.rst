Release 1.0
===========

``make signoff THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``623ab7c`` beside the locked limits, with an empty ``build/``. The commit holds the met5 keep-out
over the SRAMs and the min set's wire context (run 015), the flow's reports on OpenRCX's extraction
(run 016) and the flow kit (run 014). It rebuilt the technology set-up, synthesis and the flow to
GDS, ran the whole sign-off and then the project's own checks, in 79 minutes on a machine
that was also running CI and a second sign-off. The final DEF
(``0c922218fda163240bbaec0b7f8982d3``) is the one that runs 014 and 015 built from the same
commits.

``--record`` takes the ``record`` check out of the run, so this run did not compare its figures
with ``runs/signoff.csv``. At ``623ab7c`` that file still held run 013's figures, and a plain
``make signoff`` of that commit fails the ``record`` check on ``setup_slack_ns`` (1.3323 ns
measured against 1.6485 ns recorded, outside the 2% tolerance). The record of this run was
committed as ``9d61668``, which changes only ``runs/`` and the two pictures in ``doc/``. That
commit is release 1.0, and run 018 is its plain sign-off.

Results
-------

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS meridian_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    stage_margins: PASS, every stage meets its margin
    scan_shift: PASS, 9 chains shift 80 bits or more with exactly their length
    rc_correlation: FAIL, 226 of 500 nets outside 10% in capacitance, 2 of 100 paths outside 5% in delay

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 017
   * - Setup slack at ss, functional mode
     - +1.649 ns
     - +1.332 ns
   * - Hold slack at ff, both modes
     - +0.068 ns
     - +0.068 ns
   * - Setup slack in shift mode at ss
     - +21.8 ns
     - +21.273 ns
   * - Stage margins: synthesis, placement, clock tree, routing
     - +1.960, +1.370, +1.490, +1.630 ns
     - +1.960, +1.370, +1.520, +1.290 ns
   * - Port registers, earliest against the mean at ss, tt, ff
     - 0.408, 0.206, 0.121 ns
     - 0.344, 0.190, 0.125 ns
   * - Cell area, wire length
     - 626,208 um2, 4.00 m
     - 621,840 um2, 4.02 m
   * - Static IR drop, VPWR and VGND
     - 0.81%, 0.77%
     - 0.81%, 0.77%
   * - Power, workload at tt
     - 202.4 mW
     - 202.4 mW
   * - Drawn mutants that survive
     - 4 (27, 101, 105, 113)
     - 3 (27, 101, 105), control 18 of 20 caught
   * - RC correlation at ss: nets, paths outside
     - 253 of 500, 2 of 100 (worst +6.7%)
     - 226 of 500, 2 of 100 (worst +5.2%)
   * - RC correlation at ff: nets, paths outside
     - not run
     - 179 of 500, 42 of 100

Setup at routing fell by 0.32 ns against run 013, because hold repair at the fast corner now sees
the min set's larger capacitance and put in different hold buffers, on the core reset's tree among
others. Every stage still meets its margin. The routed report of the flow reads +1.290 ns against
sign-off's +1.332 ns on the same extractor, and the difference is sign-off's own reading of the
constraints.

Open
----

``rc_correlation`` fails at both corners and stays in ``signoff/pending`` with these figures.
Sign-off passes its 500 ps limit for the port registers, but the lane 0 input registers miss the
plan's 300 ps at ss. Mutants 27, 101 and 105 survive (a missing reset on a register loaded every
clock); mutant 113 is killed by the core reset run since commit ``bb384f0``. CI (``bash .ci/run``
in a fresh clone with an empty ``HOME``) ended with ``ci: 8 passed, 0 failed`` in 21 minutes
beside this run.
