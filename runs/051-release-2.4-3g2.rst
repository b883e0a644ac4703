Release 2.4 at 3.2 GS/s
=======================

``make signoff-3g2 THREADS=4 FLOW_CORES=4`` in a second clean clone of commit ``5036275`` (release
2.4), beside run 050 and with four jobs to keep the two within the machine's memory, with an empty
``build/`` (2 h 17 min). The flow built the same final DEF as run 050, and the sign-off command judged it
at 10 ns::

    SIGNOFF PASS meridian_acq_3g2: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC took 1,628 s, and the record check passed against run 037's figures. Synthesis timing, floorplan,
scan shift, the reset check and the stage margins at 10 ns (+2.129, +1.090, +1.280 and +0.880 ns
against 1.5, 1.0, 0.5 and 0) passed. The RC correlation failed as listed (222 and 188 of 500 nets, 0
and 3 of 100 paths), and the locked testbench at 10 ns (``make bench-grade``) passed 6 of its 12
runs, with trigger, decimation, record_limits, stop, readout and ring_reset failing on the ring
deadlines, as in ``signoff/pending``.

The ECO stages rebuilt the three revisions to the final DEFs of run 050, and each changed-net report
passed as there::

    SIGNOFF PASS meridian_acq_eco_deskew_quiet_3g2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS meridian_acq_eco_lane_hold_3g2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS meridian_acq_eco_level_crossed_3g2: 31 passed; not applicable: rebuilt, levels, faults

Every check ran in each, DRC included (1,755 s, 1,708 s and 1,789 s, 0 markers), and the record
checks passed their 18 items against runs 049, 045 and 041. Revision ``0x04`` gave setup +0.974 ns,
hold +0.064 ns and 221.9 mW, as run 049. The command exits with status 2 on the RC
correlation and the testbench at 10 ns.
