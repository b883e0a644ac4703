Clock offset of the lane input registers
========================================

Block: the layout of run 013, rebuilt from commit ``f8ad000``. Sign-off's clocks check
(``signoff run --only clocks``) found the lane 0 input register ``current_word[31]`` 0.408 ns
before the mean clock arrival at ss, and the flow's routed clock report 0.243 ns, on the same
layout and with the same method (the rising-edge arrival midway between early and late, against
the mean over every register).

Cause
-----

The flow's clock report, run on sign-off's own SPEF, gives exactly sign-off's figures:

::

    sign-off  port_skew/func/ss_100C_1v60/core_clk: 0.40786 ns, ...current_word[31]$_DFF_PN0_/CLK at 5.123, mean 5.531
    flow      clock_report: mean clock arrival 5.532 ns at slow
    flow      clock_report: input register lane[0].u_lane.u_comma_aligner.current_word[31]$_DFF_PN0_ at -0.408 ns from the mean

So the two differ in their parasitics alone. The flow extracted the routed block inside the router,
with the kit's max rules, and sign-off with OpenRCX and the same rules. On the whole block the
router's extraction gave 812 pF and OpenRCX 750 pF, with no via resistance in either. Sign-off also
gives each cut its nominal resistance, which adds little. The extra capacitance delays the long
clock branches to the middle of the strip more than the short ones that the lane registers hang
from, so the router's extraction pulled the mean towards the lane registers (5.813 against
5.532 ns) and hid 165 ps of their offset.

Fix
---

The flow now extracts the routed block with OpenRCX (``flow/extract.tcl``), with the kit's rules
of each corner and the cut resistance of the kit's nominal LEF, and the route report, the routed
clock report, the ECO step and the hand-off SPEF read that. On the layout of run 013 the route
report then reads setup +1.647 ns and hold +0.068 ns, against sign-off's +1.649 and +0.068, and
the clock report -0.408 to +0.128 ns at ss with 78 port registers beyond 300 ps.

The lane registers themselves
-----------------------------

The early registers hang from leaves of taps 0, 1 and 6, all of whose loads are lane input
registers, close to the trunk. The tap balance pads each tap's mean up to the latest, but within a
tap the tree step leaves these leaves 0.3 to 0.4 ns ahead of the branches that climb to the middle
of the strip. A balance of the leaves on the global-route estimate would not see them: that
estimate puts the lane 0 register ``current_word[31]`` 0.093 ns early with the slow corner alone,
and 0.039 ns late with both corners loaded as the flow's session has them, while on the extraction
of the same layout (run 015, F) lane 0's input registers sit 0.34 ns early. Run 011 tried such a step on the estimate and did not adopt it.

Not done: an ECO after routing that pads the early leaves on OpenRCX's figures. The item stays
open with its figure from the signed-off run.
