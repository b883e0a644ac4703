RC correlation
==============

Before detailed routing, the flow times the design on an estimate of its wires: placement and
repair use a resistance and capacitance per micron on the layers that ``set_wire_rc`` names, and
global route repair uses ``estimate_parasitics -global_routing`` on the routed layers. Both take the
layer and via RC that the technology set-up writes into ``layer_rc.tcl`` at build time, one set a
timing corner. This document gives those values, how they come from the kit, how the project
checks them against OpenRCX on the routed block, and what the check shows.

Layer and via RC by set
-----------------------

The slow corner (ss, 1.60 V, 100 C) takes the max set, the fast corner (ff, 1.95 V, -40 C) the
min set, and the typical corner the nom set. Capacitance is per micron of a minimum-width wire,
resistance per micron of that wire and per via cut.

.. list-table::
   :header-rows: 1

   * - Layer
     - C min (fF/um)
     - C nom (fF/um)
     - C max (fF/um)
     - R min (ohm/um)
     - R nom (ohm/um)
     - R max (ohm/um)
   * - met1
     - 0.138
     - 0.143
     - 0.158
     - 0.937
     - 1.238
     - 1.665
   * - met2
     - 0.118
     - 0.118
     - 0.139
     - 0.937
     - 1.238
     - 1.665
   * - met3
     - 0.149
     - 0.161
     - 0.178
     - 0.127
     - 0.171
     - 0.232
   * - met4
     - 0.124
     - 0.128
     - 0.148
     - 0.127
     - 0.171
     - 0.232
   * - met5
     - 0.146
     - 0.155
     - 0.191
     - 0.014
     - 0.019
     - 0.024

.. list-table:: Via resistance per cut (ohm)
   :header-rows: 1

   * - Set
     - mcon
     - via
     - via2
     - via3
     - via4
   * - min
     - 1.6
     - 2.0
     - 0.5
     - 0.5
     - 0.012
   * - nom
     - 9.3
     - 4.5
     - 3.41
     - 3.41
     - 0.38
   * - max
     - 23
     - 15
     - 8
     - 8
     - 0.891

Placement estimates route signal nets on met2 and met3 and clock nets on met3 and met4.

Derivation from the kit
-----------------------

Each set comes from the kit's OpenRCX rules file of the same name
(``libs.tech/openlane/rules.openrcx.sky130A.SET.calibre``) and the cell library's technology LEF
of the same corner (``sky130_fd_sc_hd__SET.tlef``). The set-up reads the table of each metal for one
wire context, takes the coupling and fringe capacitance at the layer's minimum spacing (pitch less
width in the LEF), and adds the lone fringe of the table's widest spacing for the sides without a
neighbour:

    C = N (Cc + Cf / 2) + (2 - N) Cf,lone / 2

where N is the number of neighbours at minimum spacing, out of two. The wire context and N differ
by set, because the correlation below chose them:

.. list-table::
   :header-rows: 1

   * - Set
     - Wire context (table)
     - N
   * - max, nom
     - between the layers below and above (``Metal n OVER n-1 UNDER n+1``)
     - 1
   * - min
     - over the layer below alone (``Metal n OVER n-1``)
     - 1.4

met5 has no layer above and always takes the second table. Wire resistance is the table's
``RESOVER`` value of the metal. Via resistance comes from the ``RESISTANCE`` of each cut layer in
the technology LEF, because the rules files have none. OpenRCX takes via resistance from the LEF
alone, so the check's reference reads the kit's LEF of the corner as well.

Check against OpenRCX
---------------------

``make rc-correlation`` (slow corner, max set) and ``make rc-correlation-min`` (fast corner, min
set) run on the routed block and its global route stage:

1. The 500 longest nets are taken from the final DEF, by routed length. Nets that the ECO on the
   routed design changed (``build/flow/port_eco_nets.txt``, about 100 input and repaired nets) are
   left out, because the global route stage does not have them. Pins of the final DEF that the
   estimate lacks are counted, those nets aside, and more than 100 fail the check as an estimate
   of another run.
2. The tool that routed the block reads the global route database at the corner, sources
   ``layer_rc.tcl``, and writes the estimate with ``estimate_parasitics -global_routing``. It also
   measures each net's global-route length per layer.
3. OpenRCX extracts the final DEF with the kit's rules of the set.
4. Each net's total capacitance, pins included, is compared. It must lie within 10% of extraction.
5. The 100 worst setup paths on the estimate are timed again, start and end point alike, on the
   extraction. Each path's delay must lie within 5%.

The report also gives the global-route length against the routed length per layer, each layer's
capacitance fitted to the extraction over routed lengths, and the nets by class, so that a miss
can be traced to length, layer or context.

The flow's own reports after routing (``route-report`` and the routed clock report) time the
block on OpenRCX's extraction, with the cut resistance of the kit's nominal LEF, as sign-off does.
The router's own extraction gave 8% more capacitance from the same rules (812 against 750 pF in
total on the layout of run 013), and put the lane 0 input registers 0.165 ns closer to the mean
clock arrival than sign-off found (run 016).

Results on the signed-off run
-----------------------------

Run 025, ``make signoff`` from a clean checkout of release 1.2, with the 101 nets that the ECO on
the routed design changes left out. Run 022, on release 1.1, gave 226 and 179 nets and 2 and 44
paths outside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Max set, slow corner
     - Min set, fast corner
   * - Nets outside 10%
     - 238 of 500
     - 187 of 500
   * - Net error, min, median, max
     - -32.2%, -3.5%, +97.5%
     - -33.8%, -3.7%, +85.5%
   * - Paths outside 5%
     - 1 of 100
     - 33 of 100
   * - Path error, median, worst
     - +1.1%, +5.5%
     - +0.4%, +18.2%
   * - Wire capacitance of the 500 nets, estimate against extraction
     - -3.4%
     - -3.7%

Both bounds miss, and ``rc_correlation`` stays in ``signoff/pending``.

Nets that miss, and why
-----------------------

Coupling to neighbours is 21 to 61% of a long net's extracted capacitance, and which neighbours a
wire gets is decided by the detailed router (run 009). A constant per layer cannot follow that:
even the best scale factor on the estimate leaves about 190 of the 500 nets outside 10%. A rule of
twice the spacing on the 1,194 nets longer than 400 um narrowed the spread by one point of its
interquartile range, cost 0.8 ns of setup slack, and was not adopted (run 015).

Nets on met5 miss most, at a median of -22%: met5 runs over dense met4 and the power straps, and
its extracted capacitance per micron is 40% above the rule's. Nets on met1 run 17% high, because
the global route's wire on met1 is 1.37 times the routed length.

Nets that crossed an SRAM on met5 ran a median 48% above extraction, since OpenRCX sees no metal
under them there. Signal wires are kept off met5 over the banks since run 015, and that class is
empty.

At the slow corner the one path outside 5% runs through the crossbar (+5.5%, 6.8 ns). In run 022
the two were the core reset's recovery to two flags of bank 5 (+5.2%), through 17 buffers whose
nets, with 7 to 14 loads each, are about 10% longer in global route than routed. At the fast
corner 67 of the 100 worst setup paths are the half-cycle SRAM reads into the readout's data
registers, and 32 of the 33 paths outside 5% are among them, of 0.11 to 0.52 ns, where errors of
20 to 35 ps on the wire from the macro's pin count for up to 18%. The other is a scan output
(-9.9%).

Not correlated
--------------

- The nom set and the typical corner. The nom set keeps the max set's rule.
- Hold paths, at either corner.
- The placement estimate (``set_wire_rc``), which sets placement and the repair after the clock tree. The clock tree step itself prices its wires by the max rules (run 023), and ``make route-report`` compares its clock with the routed one.
- Other blocks. The rule and its neighbour counts were chosen on this block alone.
