Layer RC correlation
====================

Blocks: the routed block of the flow as it stood before this change (64,733 nets, placed and
routed with the old set-up), and the same flow run again in ``build/rc/flow`` with the new set-up
on a later synthesis netlist (58,473 nets, 0 router violations). Check target ``rc-correlation``,
at the slow corner with the kit's max rules, about 3 minutes on 4 threads.

Definition
----------

The check used to remove the wires, run a second global route and estimate on it. That route's
lengths differed from the detailed route by -51% to +79% per net, so the figures measured the
second route more than the layer RC. The estimate is now the flow's own. The check runs
``estimate_parasitics -global_routing`` on ``grt.odb``, the global route stage whose guides the
router then follows, with the tool that wrote that database, and writes the estimate as SPEF.
OpenRCX extracts ``final.def``, and both SPEF files are timed on the routed netlist in one
session. The bounds are unchanged (10% on the 500 longest nets, 5% on the 100 worst setup paths).
The check fails when the two databases are of different runs. With ``grt.odb`` of a later run
against the earlier block, it stopped at once:

::

    rc_estimate: net clknet_1_1_0_core_clk_tap_1 not found in the global route
    rc_correlation: FAIL, the estimate exited with 1

Cause and fix
-------------

The set-up took both neighbours of every wire at minimum spacing, between full layers below and
above. On the flow's own global route that put the estimate a median 28.4% above extraction on
the long nets and 5.5% above on the worst paths. ``flow/tech/make_tech.py`` now takes one
neighbour at minimum spacing and leaves the other side open. Each side adds half the fringe and
the coupling from the kit's OpenRCX table at minimum spacing, or half the fringe of the table's
row without a neighbour. With two neighbours the rule gives the old values exactly. Resistance
still comes from the tables' resistance rows, and via resistance per cut from the kit's
technology LEF of each RC set.

.. list-table:: Max set, fF/um (fitted: extraction of the 500 longest nets of the rebuilt block over their routed lengths)
   :header-rows: 1

   * - Layer
     - Two neighbours
     - One neighbour
     - Fitted
     - Resistance, ohm/um
   * - met1
     - 0.219
     - 0.158
     - 0.182
     - 1.665
   * - met2
     - 0.187
     - 0.139
     - 0.146
     - 1.665
   * - met3
     - 0.239
     - 0.178
     - 0.185
     - 0.232
   * - met4
     - 0.191
     - 0.148
     - 0.147
     - 0.232
   * - met5
     - 0.231
     - 0.191
     - 0.169
     - 0.024

One neighbour reads about 6% below extraction on the routed lengths, and the global route runs
about 7% longer than the detailed route on these nets, so the two offset each other. On the
earlier block, neighbours one track apart put the estimate a median 10% low, and the layer below
alone 23% high with two neighbours and 14% low with one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second global route, two neighbours (earlier block)
     - Flow's estimate, two neighbours
     - Flow's estimate, one neighbour
     - Rebuilt with one neighbour
   * - nets outside 10%
     - 372 of 500
     - 451 of 500
     - 220 of 500
     - 234 of 500
   * - median net error
     - +18.5%
     - +28.4%
     - -2.8%
     - -1.9%
   * - paths outside 5%
     - 100 of 100
     - 62 of 100
     - 0 of 100
     - 0 of 100
   * - median, worst path error
     - +18.5%, +26.3%
     - +5.5%, +13.9%
     - +0.5%, +4.2%
     - +0.5%, +2.7%

From the report on the rebuilt block:

::

    Capacitance of the 500 longest nets, global-route estimate against extraction
      min -30.5%, median -1.9%, mean +3.8%, max +110.9%; 234 outside 10%
    Global-route length against routed length: min -24.7%, median +6.8%, mean +7.0%, max +60.0%; 229 outside 10%
      class                     nets  outside  median error  median length ratio
      70% or more on met1         45       19         +4.8%               +11.1%
      70% or more on met3         39       19         +4.0%                +5.8%
      70% or more on met5         84       81        +35.9%                +2.8%
      clock                       57       14         -1.2%                -1.9%
      SRAM pins                   32       19        +11.6%               +11.5%
    Delay of the 100 worst setup paths, global-route estimate against extraction
      min -1.7%, median +0.5%, mean +0.4%, max +2.7%; 0 outside 5%
    rc_correlation: FAIL, 234 of 500 nets outside 10% in capacitance, 0 of 100 paths outside 5% in delay

Open
----

The path bound is met, and the net bound is not, with any layer set-up. Per net the global route
differs from the routed length by -25% to +60%. On the rebuilt block it puts 25% more wire on met1
and met2 than the router does, and 9% to 32% less on met4 and met5. The met5 nets split in two groups.
Over the SRAMs, where the extraction has only the macro's abstract below, they extract at a median
0.13 fF/um and the estimate is 46% high (59 of 60 nets out). Elsewhere they extract at 0.26 fF/um
and the estimate is 21% low. Constants per layer fitted by least squares to this extraction would
still leave 177 of the 500 nets out (167 on the earlier block), so the row stays in
``signoff/pending`` with these figures.

Via resistance is not correlated. The check's extraction reads the flow's technology LEF, whose
cut layers have no resistance, so OpenRCX gives the vias none. With the kit's max technology LEF,
net resistance rose by a median factor of 1.76, and the paths stayed within 5% (median +0.4%,
worst +4.1%). Only the max set was correlated, and the min and nom sets follow the same rule
unchecked. The new values change placement, repair and synthesis, which read the same file. The
rebuilt block is a check of the set-up only, and its timing has not been reported or signed off.
