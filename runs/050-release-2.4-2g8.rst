Release 2.4 at 2.8 GS/s
=======================

``make signoff THREADS=8 FLOW_CORES=8`` in a clean clone of commit ``5036275`` (release 2.4), beside
the locked limits, with an empty ``build/``, started one minute before run 051 (2 h 9 min). The
flow built release 2.1's layout again, with the same final DEF as runs 034 and 036 to 049
(``bb763a5dd8be6eb0f9441b3b604e3a8b``), and the sign-off command judged it::

    SIGNOFF PASS meridian_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC took 1,526 s. The record check passed against run 036's figures. The project's own checks then
ran: synthesis timing, floorplan, scan shift (9 chains), the four-state reset check and the stage
margins (+3.557, +2.520, +2.710 and +2.300 ns after synthesis, placement, the tree and routing)
passed. The RC correlation failed as listed in ``signoff/pending``::

    rc_correlation: FAIL, 222 of 500 nets outside 10% in capacitance, 0 of 100 paths outside 5% in delay
    rc_correlation: FAIL, 188 of 500 nets outside 10% in capacitance, 62 of 100 paths outside 5% in delay

Make then judged each ECO in ``eco/``. The ECO stages rebuilt revision ``0x02``'s patched layout
(final DEF ``e6528e169277c4da548cbca353658071``), revision ``0x03``'s on it
(``00a58650c6b82a4124777a989aec4de0``) and revision ``0x04``'s on that
(``c6b736405eaef86930f9c900f0f0187b``, run 048), each with 0 cells added, removed, moved or resized.
The changed-net reports passed on the same nets as runs 048, 044 and 040::

    net_report: PASS, 42 nets, 0 failing, 12 with no timed path
    SIGNOFF PASS meridian_acq_eco_deskew_quiet: 31 passed; not applicable: rebuilt, levels, faults
    net_report: PASS, 15 nets, 0 failing, 3 with no timed path
    SIGNOFF PASS meridian_acq_eco_lane_hold: 31 passed; not applicable: rebuilt, levels, faults
    net_report: PASS, 31 nets, 0 failing, 10 with no timed path
    SIGNOFF PASS meridian_acq_eco_level_crossed: 31 passed; not applicable: rebuilt, levels, faults

Every check ran in each, DRC included (1,777 s, 1,743 s and 1,718 s, 0 markers), and the record
checks passed their 18 items against runs 048, 044 and 040. Revision ``0x04`` gave setup +2.402 ns
and hold +0.064 ns, and 204.6 mW at tt with the workload, as run 048. The command exits with status
2, because the RC correlation is among the project's checks that ``make signoff`` runs.
