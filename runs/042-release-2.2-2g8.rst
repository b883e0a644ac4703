Release 2.2 at 2.8 GS/s
=======================

``make signoff THREADS=8 FLOW_CORES=8`` in a clean clone of commit ``ab59ba6`` (release 2.2), beside
the locked limits, with an empty ``build/``. The flow built release 2.1's layout again, with the same
final DEF as runs 034 and 036 to 041 (``bb763a5dd8be6eb0f9441b3b604e3a8b``), and the sign-off
command judged it::

    SIGNOFF PASS meridian_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed against run 036's figures. The project's own checks then ran: synthesis
timing, floorplan (28 of 28), scan shift (9 chains, 1,100 or 1,101 core flops and 686 ring flops),
the four-state reset check and the stage margins (+2.519, +2.709 and +2.304 ns after placement, the
tree and routing) passed. The RC correlation failed as listed in ``signoff/pending``::

    rc_correlation: FAIL, 222 of 500 nets outside 10% in capacitance, 0 of 100 paths outside 5% in delay
    rc_correlation: FAIL, 188 of 500 nets outside 10% in capacitance, 62 of 100 paths outside 5% in delay

Make then judged the ECO in ``eco/``. The stage rebuilt the same patched layout as run 040 (final DEF
``e6528e169277c4da548cbca353658071``), with 0 cells added, removed, moved or resized, 62,095 nets and
the 10 clock trunk nets held, and the changed-net report passed on the same 31 nets::

    SIGNOFF PASS meridian_acq_eco_level_crossed: 31 passed; not applicable: rebuilt, levels, faults

Every check ran, DRC included (2,214 s, 0 markers), and the record check passed its 18 items against
run 040's figures. The command exits with status 2, because the RC correlation is among the
project's checks that ``make signoff`` runs.
