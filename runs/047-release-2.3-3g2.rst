Release 2.3 at 3.2 GS/s
=======================

``make signoff-3g2 THREADS=8 FLOW_CORES=8`` in a clean clone of commit ``2bada50`` (release 2.3),
beside the locked limits, with an empty ``build/``, started at the same time as run 046 (1 h 40 min).
The flow built the same final DEF (``bb763a5dd8be6eb0f9441b3b604e3a8b``), and the sign-off command
judged it at 10 ns::

    SIGNOFF PASS meridian_acq_3g2: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC took 1,622 s. The record check passed against run 037's figures. Synthesis timing, floorplan,
scan shift, the reset check and the stage margins at 10 ns (+1.090, +1.280 and +0.880 ns after
placement, the tree and routing) passed. The RC correlation failed as listed in ``signoff/pending``
(222 and 188 of 500 nets, 0 and 3 of 100 paths), and the locked testbench at 10 ns passed 6 of its
12 runs (workload, align, ring, core_reset, lane_errors, apply_reset), as in runs 037 and 043.

The ECO stages rebuilt revision ``0x02``'s and revision ``0x03``'s patched layouts (final DEFs
``e6528e169277c4da548cbca353658071`` and ``00a58650c6b82a4124777a989aec4de0``) with 0 cells added,
removed, moved or resized, and the changed-net reports passed (15 and 31 nets)::

    SIGNOFF PASS meridian_acq_eco_lane_hold_3g2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS meridian_acq_eco_level_crossed_3g2: 31 passed; not applicable: rebuilt, levels, faults

Every check ran in both, DRC included (1,690 s and 1,639 s, 0 markers), and the record checks passed
their 18 items against runs 045 and 041. Revision ``0x03`` gave setup +0.975 ns and hold +0.064 ns,
and 221.9 mW at tt with the workload, as run 045. The command exits with status 2, because of the
RC correlation and the testbench at 10 ns. ``make signoff-3g2`` runs the locked testbench at 10 ns on
the released RTL only; the patched testbench at 10 ns is ``make eco-bench-grade ECO=lane_hold
GRADE=3g2`` (run 045, 6 of 12).
