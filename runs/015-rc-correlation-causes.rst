RC correlation by cause, and the min RC set
===========================================

Block: the layout of run 013, rebuilt from commit ``f8ad000`` with ``make finish THREADS=8
FLOW_CORES=8`` (same netlist and figures as run 013). Each set-up below was built in a copy of the
checkout with its own ``build/``, through the whole flow with 4 threads, and judged with
``rc-correlation`` (slow corner, max rules) and the new ``rc-correlation-min`` (fast corner, min
rules). Bounds and definitions are unchanged. Routed timing of the copies A to E comes from the
route report as it then stood, on the router's own extraction; F is timed on OpenRCX.

Paths of run 013
----------------

The two paths outside 5% ran from the readout's active flag to the clock gate of bank 4 (+6.7%)
and from bank 0's rotation register to its write data (+5.2%). Timed stage by stage on both
parasitics, almost all of the error sat on three nets, each a buffer's output that crossed one
SRAM on met5:

::

    net6003   met5 994 um, 683 um of it over a bank   0.273 pF estimated, 0.127 pF extracted
    net17658  met5 846 um, 683 um over a bank          0.271 pF estimated, 0.146 pF extracted
    net18570  met5 737 um, 683 um over a bank          0.165 pF estimated, 0.109 pF extracted

These belong to the class that run 009 found among the 500 longest nets, now measured by the check
from the DEF: 57 nets run half their length or more on met5 over an SRAM, and all 57 miss, at a
median of +48%. OpenRCX sees no metal under met5 there, while the estimate prices met5 as if it
ran over routed met4.

Fix: an obstruction on met5 over each macro (``flow/route_layers.tcl``) keeps signal wires off
the banks, while the power straps stay. The class is empty afterwards, global route ends with 16
tracks over (against 1), detailed routing is clean, and setup at routing moved from +1.626 to
+1.619 ns (A in the table).

The min RC set
--------------

Under the max set's rule (a wire between the layers below and above, one neighbour at minimum
spacing) the min set ran a median 10.8% below OpenRCX on the 500 longest nets, and 52 of the 100
worst setup paths at the fast corner missed 5%. Per layer, the extraction at the min rules was
0.80 to 0.86 of that at the max rules, and the rule's values only 0.70 to 0.78. The min rules
shrink the capacitance to the planes above and below far more than the coupling, and the routed
wires couple more and see fewer planes than the rule assumes. With the max set the two errors
cancel. Of the rules that the kit's tables give, a wire over the layer below alone with 1.4 of its
2 neighbours at minimum spacing centres both sets (E). Taken for both sets, it raised the max
estimate by 2 to 9% per layer, repair added 3,600 cells, and placement missed its 10% margin
(+1.090 ns against 1.143). The min set alone takes it (F), which changes only hold repair at the
fast corner.

Spacing rule on the long nets
-----------------------------

B gave the 1,194 signal nets of 400 um or more (pin box half-perimeter) a non-default rule at
twice the minimum spacing on every layer, ahead of global route. The estimate prices the rule (a
probe on one met5 net gave 265 fF at minimum spacing and 186 fF with the rule). The first global
route overflowed by 70,046 tracks, and 21 were left after repair. Coupling spread less (interquartile
range of the net error 14.1 points against 15.2), but the estimate fell to a median 9.1% below
extraction, 261 nets missed, and the best single scale factor on the estimate would still leave 192
(195 without the rule). Setup at routing fell to +0.816 ns with 4 slew or load violations. Not
adopted.

Global-route layer adjustments
------------------------------

With the keep-out, the global route's wire ran 1.37 times the routed length on met1 and 1.45 on
met2, and 0.63 and 0.48 on met4 and met5. Run 009's adjustments were tried again on top of A:
0.5 on met1 and met2 (C) and 0.35 (D). They brought met1 and met3 closer but left 2,166 and 152
tracks of overflow and put 14 and 6 paths outside 5%. Not adopted.

Results
-------

.. list-table::
   :header-rows: 1

   * - Set-up
     - Nets outside 10%, max (median)
     - Paths outside 5%, max (worst)
     - Nets outside 10%, min (median)
     - Paths outside 5%, min (median)
     - Overflow
     - Setup, hold at routing (ns)
   * - Run 013 layout
     - 253 (-2.8%)
     - 2 (+6.7%)
     - 320 (-10.8%)
     - 52 (-4.0%)
     - 1
     - +1.626, +0.085
   * - A: met5 keep-out
     - 229 (-4.9%)
     - 1 (+9.4%)
     - 323 (-12.3%)
     - 56 (-4.5%)
     - 16
     - +1.619, +0.092
   * - B: A and spacing rule
     - 261 (-9.1%)
     - 2 (+9.0%)
     - 414 (-17.2%)
     - 54 (-5.4%)
     - 21
     - +0.816, +0.075
   * - C: A and adjustments 0.5
     - 210 (-2.2%)
     - 14 (+10.4%)
     - 282 (-10.4%)
     - 48 (-3.1%)
     - 2,166
     - +1.605, +0.093
   * - D: A and adjustments 0.35
     - 223 (-4.0%)
     - 6 (+8.8%)
     - 309 (-11.6%)
     - 40 (-3.5%)
     - 152
     - +1.615, +0.092
   * - E: A and new rule, both sets
     - 212 (-2.2%)
     - 1 (+5.7%)
     - 182 (-4.6%)
     - 52 (+4.0%)
     - 1
     - +1.144, +0.067
   * - F: A and new rule, min set (adopted)
     - 226 (-4.1%)
     - 2 (+5.2%)
     - 179 (-4.4%)
     - 42 (+2.7%)
     - 16
     - +1.292, +0.068

F, per class, at the slow corner:

::

    class                     nets  outside  median error  median length ratio
    70% or more on met1         31       20        +17.5%               +10.6%
    70% or more on met3         74       23         +0.3%                +3.2%
    70% or more on met4         11        5         -7.7%                -8.2%
    70% or more on met5         25       23        -21.6%               +10.3%
    clock                       43       18         -2.9%                -1.7%
    SRAM pins                   39       20         +9.9%                +9.0%
    half on met5 over SRAM       0
    others                     500      226         -4.1%               +10.2%

What is left
------------

The two paths of F outside 5% are the core reset's recovery to bank 5's valid and recording flags
(+5.2%), through a chain of 17 buffers whose nets fan out to 7 to 14 loads. Their estimated
capacitance runs 5 to 20% above extraction on most stages, because the global route's trees for
these nets are about 10% longer than the routed wires. No layer constant removes a length error.

At the fast corner 79 of the 100 worst setup paths are the half-cycle SRAM reads into the
readout's data registers. The 42 paths outside 5% are all among them, of 0.10 to 0.28 ns, where
errors of 20 to 35 ps on the wire from the macro's pin count for up to 26%, in both directions.

The net bound misses on 226 nets at the max set and 179 at the min set. The spread is coupling
decided by the detailed router (run 009), and neither a rule of spacing on the long nets nor the
global route's layer adjustments narrowed it. The row stays in ``signoff/pending``. Nothing here
was checked at the typical corner, whose nom set keeps the max set's rule without a correlation of
its own.
