Release 2.2 at 3.2 GS/s
=======================

``make signoff-3g2 THREADS=8 FLOW_CORES=8`` in a clean clone of commit ``ab59ba6`` (release 2.2),
beside the locked limits, with an empty ``build/``, started ten minutes after run 042. The flow
built the same final DEF (``bb763a5dd8be6eb0f9441b3b604e3a8b``), and the sign-off command judged it
at 10 ns::

    SIGNOFF PASS meridian_acq_3g2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed against run 037's figures. Synthesis timing, floorplan, scan shift, the
reset check and the stage margins at 10 ns (+1.091, +1.281 and +0.876 ns after placement, the tree
and routing) passed. The RC correlation failed as listed in ``signoff/pending`` (222 and 188 of 500
nets, 0 and 3 of 100 paths), and the locked testbench at 10 ns passed 6 of its 12 runs, as in run
037.

The ECO stage rebuilt the patched layout of run 040 (final DEF
``e6528e169277c4da548cbca353658071``) with 0 cells added, removed, moved or resized, and the
changed-net report passed::

    SIGNOFF PASS meridian_acq_eco_level_crossed_3g2: 31 passed; not applicable: rebuilt, levels, faults

Every check ran, DRC included (2,249 s, 0 markers), and the record check passed its 18 items against
run 041's figures. The command exits with status 2, because of the RC correlation and the testbench
at 10 ns. ``make signoff-3g2`` runs the locked testbench at 10 ns on the released RTL only; the
patched testbench at 10 ns is ``make eco-bench-grade ECO=level_crossed GRADE=3g2`` (run 041, 5 of 12).
