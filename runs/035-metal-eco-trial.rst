Metal-only ECO trial: revision 0x02 on release 2.1
==================================================

Block: the release 2.1 layout (final DEF ``bb763a5dd8be6eb0f9441b3b604e3a8b``, run 034) changed by
a metal-only ECO that was never released. The ECO sets the revision to ``0x02`` and, with the
function otherwise unchanged, has a NAND gate and a flop of the ring node taken over by spare cells,
so that the flow frees ties and uses spares of both kinds. Its files are kept in
``runs/035-metal-eco-trial/``: ``connections.txt``, ``rtl.patch`` (the revision's value),
``test.patch`` (the testbench's expected ID, in its four checks, and nothing else) and
``signoff.toml`` (from the kit's template).

To repeat it, copy that folder to ``eco/rev02/`` in a checkout of the release and run::

   make eco-signoff ECO=rev02 THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record
   make eco-signoff ECO=rev02 GRADE=3g2 THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record
   make eco-clock-report ECO=rev02 THREADS=8 FLOW_CORES=8

The first builds the release's layout in ``build/flow`` if it is not there. Here the release's
final views were copied from the run 034 build into a folder of their own, given as
``ECO_BASE``, so that no make rule could rebuild the base under the ECO.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Connections
   * - Revision bit 0 from 1 to 0
     - ``bit_tie[0].u_tie/HI`` leaves net ``_2813_``, and ``LO`` drives it
   * - Revision bit 1 from 0 to 1
     - ``bit_tie[1].u_tie/LO`` leaves net ``_2816_``, and ``HI`` drives it
   * - ``u_ring_node._0515_`` (``nand2_1``, ID read path) replaced
     - spare ``spare_18_nand2_1_1``, 3.6 um from it: ``A`` on ``u_ring_node._0067_``, ``B`` on ``u_ring_node._0068_``, ``Y`` drives ``u_ring_node._0069_``; the old gate's output is left open
   * - ``u_ring_node.read_upper[22]`` (``sdfrtp_1``) replaced
     - spare ``spare_18_sdfrtp_1_1`` on ``ring_clk``, 20.5 um from it: ``D`` on ``u_ring_node._0395_``, ``RESET_B`` on ``net14046``, ``Q`` drives ``u_ring_node.read_upper[22]``; the old flop keeps its place on its scan chain through the new net ``read_upper_22_scan``, and the spare's own chain successor (the old flop's ``SCD``) moves with its ``Q``, so the chain keeps its order

The stage took the nearest free spares of each kind, both from group 18, a ``ring_clk`` group.
Four tie pins were freed (``A`` and ``B`` of the gate, ``D`` and ``RESET_B`` of the flop). Fourteen
nets changed: ten routed again, ``read_upper_22_scan`` new, and three left without pins removed (the
two unused tie outputs and the spare flop's own chain net). The longest new wiring is 22.6 um on
the reset net.

Frozen figures
--------------

From the stage's comparison of the final DEF with the release's::

   metal_eco_def: cells added 0, removed 0, moved 0, resized 0, of 492644
   metal_eco_def: 62105 nets held, 0 differ, 0 lost, 0 unlisted new
   metal_eco_def: 10 clock trunk nets among the held nets, 0 differ
   metal_eco_def: fill changed on met4 within (1281.79, 311.03) (1344.75, 468.98) um

Detailed route: 0 violations on the changed nets. ``check_drc``: 120 violations on the patched
wiring, all of them in the release too (supply straps against the met5 keep-outs), none new. No new
wire within a non-default rule's spacing, and no antenna violation. The stage took 51 s, and the
fill, reports and GDS about three minutes more.

First attempt
-------------

The first list took over ``u_ring_node._0456_`` and ``u_ring_node.frame_here`` instead. The nearest
free spares then stood 92 and 101 um away (groups 20 and 24), and the flop's data net, driven by
``u_ring_node._0892_`` (a small gate), grew from 11 to 112 um. Its sign-off at 3.2 GS/s failed one
check, electrical::

   fail slew/func/ss_100C_1v60: 10 pins over; worst spare_24_sdfrtp_1_0/D 1.625 ns (at most 0.75), u_ring_node._0892_/Y 1.625 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ring_node._0892_/Y 29.56 fF (at most 26.56)

and the same in shift and capture mode and at tt. Every other check that it reached passed, frozen,
equiv and rtl among them; it was stopped before DRC. A spare ``buf_4`` could not mend it, since the
nearest one stood as far from the driver as the flop. The second list takes over a gate and a flop
of the same read path that stand beside group 18. A fix far from a group must count the new wire's
load on its driver, and may need a spare buffer in the driver's own group.

Clock before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 034)
     - After the ECO
   * - Taps at ss, tt, ff (ns)
     - 0.106, 0.066, 0.040
     - 0.106, 0.066, 0.040
   * - Port registers at ss (ns from the mean)
     - -0.220 to +0.164
     - -0.220 to +0.164
   * - Port registers at tt, ff
     - -0.100 to +0.100, -0.067 to +0.068
     - -0.100 to +0.100, -0.067 to +0.068

Sign-off
--------

The ECO's configuration (``signoff.toml`` here) includes the locked limits and the block's settings,
and its ``[frozen]`` table starts from the release's final DEF and keeps ports, base layers, clock
tree, pins, pin order and outline. At 2.8 GS/s, with ``--record`` so that the ECO's own record rows
exist (they are not kept in ``runs/signoff.csv``, since the trial is not released)::

   SIGNOFF PASS meridian_acq_eco_rev02: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 036)
     - Trial at 2.8 GS/s
   * - frozen: cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - frozen: nets routed again
     - 
     - 13
   * - equiv, rtl (against the patched RTL)
     - pass
     - pass
   * - bench, gatesim (with the test patch), coverage, mutants
     - pass
     - pass (99.5% lines, 97.3% branches; mutants 100% and 95%)
   * - Setup at ss, tt, ff (ns)
     - +2.403, +4.160, +4.436
     - +2.403, +4.160, +4.436
   * - Hold at ss, tt, ff (ns)
     - +0.436, +0.156, +0.064
     - +0.436, +0.156, +0.064
   * - Port registers, sign-off (ns)
     - 0.220
     - 0.220
   * - Power at tt (mW), IR drop
     - 204.6, 0.81%
     - 204.6, 0.81%
   * - DRC, LVS, antennas, router violations
     - clean
     - clean

The patched RTL, synthesized again as the ECO's reference netlist, has 41,317 cells against the
release's 41,351. The patched layout keeps the release's cells, and equiv proves it against that
netlist register by register.

At 3.2 GS/s the second list's run left the DRC deck out, to land within the session, since the
GDS is the one that the 2.8 GS/s run's DRC passed; every other check ran, with ``--record``::

   SIGNOFF PARTIAL meridian_acq_eco_rev02_3g2 (not signed off): 29 passed; not applicable: record; not run: drc, rebuilt, levels, faults

It gave setup +0.975 ns at ss (+2.748 tt, +3.247 ff), hold +0.064 ns at ff, 221.9 mW, IR 0.86%,
port registers within 0.220 ns, and the same frozen figures (0, 0, 0, 0 cells, 13 nets), against
run 037's +0.975, +0.064 ns, 221.9 mW. The DRC of the ECO at this grade was therefore not run; it
stays listed as not run.
