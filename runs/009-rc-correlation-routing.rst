Layer RC correlation against the routed layers
==============================================

Block: the routed block of run 008 (58,601 cells, 0 router violations), with its global route
stage ``grt.odb``. Each set-up below was routed again from that block's clock tree database, in a
copy of the flow under ``build/rc3``, through global route, repair, detailed route, fill and the
final views. The copy with the unchanged set-up reproduced the block's global route database
exactly, so the differences below come from the set-up alone. The check is ``rc-correlation`` at
the slow corner with the kit's max rules, and the bounds and the definition are unchanged.

Cause
-----

The earlier record put the misses down to the global route's lengths and layers. On this block the
per-net data do not bear that out. Over the 500 longest nets, the capacitance error does not follow
the error of the global-route length (correlation -0.01), but it does follow the extracted
capacitance per micron (correlation -0.68). Extraction gives these nets between 0.13 and
0.23 fF/um (10th to 90th percentile), on the same layers. Much of that spread is coupling to
neighbours, which takes 21% to 61% of a net's extracted capacitance, 0.03 to 0.12 fF/um. The
estimate prices every wire with one neighbour at minimum spacing. Which neighbours a wire gets is
decided by the detailed router, so a value per layer cannot follow it. Constants per layer fitted to
the extraction over the global-route lengths still leave 191 nets outside 10%.

One class is apart. 28 of the 500 nets run at least half their length on met5 across an SRAM, where
the extraction sees no metal below. They extract at a median 0.114 fF/um and the estimate is a
median 62% high, and all 28 miss. Of the other 472 nets, 208 miss, at a median error of -4.1%.

Set-ups tried
-------------

Global route layer adjustments (``flow/route_layers.tcl``) moved the global route's wire from met1
and met2 to the upper layers as the router does. At 0.5 on met1 and met2 (A), met1 went from 1.30
to 1.03 times the routed length and met4 from 0.63 to 0.85. With 0.5 on met1, 0.6 on met2 and 0.3
on met3 (B), met1, met2 and met4 came within 7% of the routed wire, and met3 went to 1.38. The
per-net lengths did not come closer in either (301 nets outside 10% before, 315 and 317 after).
Fewer nets missed mainly because the median moved towards zero. Scaling the present estimate by 1.05
alone gives 216 misses. B also left 5,782 tracks of global-route overflow and one path 14% high.

The router's own estimate mode, which forecasts OpenRCX from the kit's rules file on the global
routes, counts the neighbours that the global routes give each wire. It was tried with the flow repaired on it. It takes the net
misses to 171, and the SRAM class to 20 of 28 (median +15%), but the estimate reads path delay high.
Three paths then miss 5% (median +3.0%), and four with A (worst +16.3%). On the block as routed,
without repair on it, 49 paths missed. The mode is a command of that tool alone, and it takes one
rules file for both corners. It was not adopted.

Reference
---------

OpenRCX takes via resistance only from the cut layers of the technology LEF, because the kit's rules
files have none. The flow's technology LEF has no via resistance, so the check's reference had vias
of zero resistance, while the estimate charges each cut from the kit's LEF of the same corner. The
check now reads the kit's max technology LEF (``--tech-lef`` in ``signoff/own_checks.mk``). On the
500 longest nets the extracted resistance rose by a median factor of 1.57. The extracted capacitance
is unchanged to within 1e-6, and path delays rose by 0.13% (at most 0.42%). The check still stops on
a bad LEF:

::

    rc_correlation: FAIL, build/rc3/empty.tlef is missing or empty
    rc_correlation: reading /var/cache/meridian-build/flow/final.def
      [ERROR ODB-0289] LEF data from /work/main/constraints/func.sdc is discarded due to errors
    rc_correlation: FAIL, the session exited with 1, see /var/cache/meridian-build/rc3/check_bad/openroad.log

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Set-up as is
     - A (met1, met2 at 0.5)
     - B (met1 0.5, met2 0.6, met3 0.3)
     - Forecast by rules
     - Forecast by rules with A
   * - nets outside 10%
     - 236 of 500
     - 213 of 500
     - 208 of 500
     - 171 of 500
     - 168 of 500
   * - median net error
     - -3.4%
     - -0.4%
     - +0.6%
     - -3.9%
     - -1.4%
   * - nets whose length is outside 10%
     - 301
     - 315
     - 317
     - 314
     - 319
   * - global-route wire over routed, met1 to met5
     - 1.30, 1.59, 1.09, 0.63, 0.81
     - 1.03, 1.28, 1.31, 0.85, 0.84
     - 0.95, 1.07, 1.38, 0.98, 0.82
     - 1.30, 1.52, 1.11, 0.64, 0.81
     - 1.07, 1.27, 1.31, 0.86, 0.82
   * - paths outside 5%
     - 0 of 100
     - 0 of 100
     - 1 of 100
     - 3 of 100
     - 4 of 100
   * - median, worst path error
     - +1.8%, +4.0%
     - +1.2%, +4.5%
     - +0.7%, +14.0%
     - +3.0%, +5.6%
     - +2.6%, +16.3%
   * - global-route overflow, tracks
     - 2
     - 218
     - 5,782
     - 1
     - 220
   * - routed setup WNS at ss, hold WNS at ff
     - +0.906, +0.106 ns
     - +0.896, +0.112 ns
     - +1.138, +0.110 ns
     - +1.104, +0.106 ns
     - +1.240, +0.098 ns
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0

The first column is the check with the new reference. With the old one it gave the same nets and
paths at +1.9% median and +4.2% worst. The other columns were judged with the old reference, which
changes path delay by 0.4% at most. Routed timing is from ``route_report.tcl`` on
each copy, on the kit's rules at both corners.

From the report on the block as it stands:

::

    Capacitance of the 500 longest nets, global-route estimate against extraction
      min -29.9%, median -3.4%, mean +1.1%, max +112.9%; 236 outside 10%
    Delay of the 100 worst setup paths, global-route estimate against extraction
      min -0.6%, median +1.8%, mean +1.8%, max +4.0%; 0 outside 5%
    rc_correlation: FAIL, 236 of 500 nets outside 10% in capacitance, 0 of 100 paths outside 5% in delay

Open
----

No set-up met the net bound, so the flow is unchanged and the row stays in ``signoff/pending``. The
net bound needs an estimate that knows each wire's neighbours, and the only one at hand breaks the
path bound. The correlation was made on one block and at the slow corner only.

The generated layer RC file gives the fast corner the max set as well. Its log line reads
``layer RC: max max set``, because the timer's scene handles are not Tcl commands, so the file
matches the corner names against the handles and falls back to max. Hold repair at the fast corner
has therefore seen slow-corner wires. ``flow/tech/make_tech.py`` should take the scene's name
directly. It was left as it is here, because new technology files change every stage of the flow.
