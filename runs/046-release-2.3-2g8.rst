Release 2.3 at 2.8 GS/s
=======================

``make signoff THREADS=8 FLOW_CORES=8`` in a clean clone of commit ``2bada50`` (release 2.3), beside
the locked limits, with an empty ``build/``, started at the same time as run 047 (1 h 36 min). The
flow built release 2.1's layout again, with the same final DEF as runs 034 and 036 to 045
(``bb763a5dd8be6eb0f9441b3b604e3a8b``), and the sign-off command judged it::

    SIGNOFF PASS meridian_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC took 1,608 s. The record check passed against run 036's figures. The project's own checks then
ran: synthesis timing, floorplan, scan shift (9 chains, 1,100 or 1,101 core flops and the ring
chain), the four-state reset check and the stage margins (+2.520, +2.710 and +2.300 ns after
placement, the tree and routing) passed. The RC correlation failed as listed in
``signoff/pending``::

    rc_correlation: FAIL, 222 of 500 nets outside 10% in capacitance, 0 of 100 paths outside 5% in delay
    rc_correlation: FAIL, 188 of 500 nets outside 10% in capacitance, 62 of 100 paths outside 5% in delay

Make then judged each ECO in ``eco/``. The ECO stages rebuilt revision ``0x02``'s patched layout
(final DEF ``e6528e169277c4da548cbca353658071``, runs 040 and 042) and revision ``0x03``'s on it
(``00a58650c6b82a4124777a989aec4de0``, run 044), each with 0 cells added, removed, moved or resized.
The changed-net reports passed on the same nets as runs 044 and 040::

    net_report: PASS, 15 nets, 0 failing, 3 with no timed path
    SIGNOFF PASS meridian_acq_eco_lane_hold: 31 passed; not applicable: rebuilt, levels, faults
    net_report: PASS, 31 nets, 0 failing, 10 with no timed path
    SIGNOFF PASS meridian_acq_eco_level_crossed: 31 passed; not applicable: rebuilt, levels, faults

Every check ran in both, DRC included (1,685 s and 1,684 s, 0 markers), and the record checks passed
their 18 items against runs 044 and 040. Revision ``0x03`` gave setup +2.403 ns and hold +0.064 ns,
and 204.6 mW at tt with the workload, as run 044. The command exits with status 2, because the RC
correlation is among the project's checks that ``make signoff`` runs.
