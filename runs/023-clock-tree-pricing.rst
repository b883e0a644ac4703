Clock tree priced by the extraction rules
=========================================

Block: release 1.1 (commit ``db9fe7a``) with the RTL and netlist unchanged, rebuilt from the clock
tree stage at commits ``32a5ca3`` to ``4d324f5``. The trials ran at ``FLOW_CORES=4``, and the
chosen one again at ``FLOW_CORES=8``, which gave the same clock figures to the picosecond. Every
routed figure is timed on OpenRCX's extraction, as sign-off times it.

Cause
-----

Release 1.1 met the port-register bound only through the clock ECO after routing (run 019),
because the clock report after the tree step put the port registers within -0.143 to +0.137 ns of
the mean at ss, and the routed and extracted tree put the input registers of lanes 0, 1, 6 and 7
0.2 to 0.34 ns early. Run 019 blamed the leaf nets, which the estimate priced on met3 and met4 and
the router laid on met1 and met2. Measuring each step of the estimate showed three causes, and the
leaf layers were the smallest of them:

- The router's estimate ignores ``set_wire_rc -clock``. It prices leaf nets as signal wires (the
  average of met2 and met3) and the nets above them on met3 and met4 by ``set_layer_rc``, so the
  kit's clock layers never reached the tree step.
- On that estimate, the nets of the taps' pads and of the first tree levels in the channels between
  the SRAMs came out 20 to 50% higher in capacitance once routed. They run 0.8 to 1.5 mm up the
  channels and detour round the macros, where met3 is blocked by the macro and met5 by the block's
  keep-out (``clock_pad_2_net_17719``: 963 um half-perimeter, 1,405 um routed). Each such stage was
  0.06 to 0.13 ns slower routed, while the compact trees of taps 0 and 1 were not.
- The tap balance on the global routes (``flow/route_repair.tcl``) misjudged the taps' means by up
  to 0.27 ns, with tap 0 the latest where it is among the earliest once extracted. It gave every
  tap but tap 0 one or two pads, which alone moved lanes 0 and 1 about 0.2 ns early.

Trials
------

Each trial rebuilt the clock tree, routing and extraction. "Rules" prices the tree step by the
max rules, through the router's forecast of extraction (the hook in ``tools/``). "Held" holds every
clock net to met3 and met4 with the router's per-net layer range. "Pads" keeps the tap balance on
the global routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage, ss
     - Routed, ss
     - Taps, tree stage / routed
     - Worst difference, beyond 0.1 ns
   * - Release 1.1 before its ECO (layer RC, pads)
     - -0.143 to +0.137 ns
     - -0.344 to +0.154 ns
     - 0.006 / 0.101 ns
     - not measured
   * - Layer RC, held, pads
     - -0.143 to +0.137 ns
     - -0.434 to +0.191 ns
     - 0.006 / 0.107 ns
     - not measured
   * - Rules, held, pads
     - -0.126 to +0.131 ns
     - -0.424 to +0.243 ns
     - 0.073 / 0.099 ns
     - not measured
   * - Rules, pads
     - -0.126 to +0.131 ns
     - -0.355 to +0.256 ns
     - 0.073 / 0.086 ns
     - not measured
   * - Layer RC, held
     - -0.143 to +0.137 ns
     - -0.353 to +0.241 ns
     - 0.006 / 0.105 ns
     - 0.314 ns, 174
   * - Layer RC
     - -0.143 to +0.137 ns
     - -0.272 to +0.229 ns
     - 0.006 / 0.095 ns
     - 0.235 ns, 174
   * - Rules, held
     - -0.126 to +0.131 ns
     - -0.288 to +0.230 ns
     - 0.073 / 0.088 ns
     - 0.256 ns, 153
   * - **Rules (chosen)**
     - **-0.126 to +0.131 ns**
     - **-0.228 to +0.201 ns**
     - **0.073 / 0.084 ns**
     - **0.183 ns, 124**

Holding the leaves on met3 and met4 made every trial worse, by 0.06 to 0.08 ns on the worst
register, so the router keeps choosing the clock's layers. No non-default rule was tried on the
tree. The trunk keeps its rule of twice the width and spacing, and the tree step its own on the
upper half of its levels.

Fix
---

The tree step and the tap balance after it price the wires by the slow corner's rules
(``tools/clock_estimate.tcl``, called from ``flow/clock_trunk.tcl`` and ``flow/cts_repair.tcl``),
and timing repair returns to the layer RC. The clock report after the tree uses each corner's rules.
The tap balance on the global routes and the port register clock ECO are gone.

The ECO on the routed design keeps its input hold step and gains a limit step. In the first full
build three pins of one long net came out at 0.787 ns of transition at ss, over the 0.75 ns limit,
and sign-off's electrical check failed on them (``signoff run --only slack,clocks,electrical``).
The limit step runs ``repair_design`` on the extracted wires at both corners. The hold step found no
input short of its margin at first, while the hand-off's timing models put the scan inputs at
-0.019 ns of hold at ff without a port driver. The step had loaded the slow, typical and fast
corners together, and the port budgets then count from a register that suits all three, which
showed 0.11 ns more hold at ff than a session with ff alone (``scan_in[1]``: +0.051 against
-0.058 ns). The hold step now loads ff alone, as sign-off times it, and found 47 inputs under its
0.04 ns margin: 41 lane inputs and 6 scan inputs, the worst ``scan_in[1]`` at -0.058 ns. Each got a
``buf_1`` (39) or ``dlygate4sd1_1`` (8). Placed beside the input buffer, a ``buf_1`` drove the
buffer's long wire with 1.6 ns of slew, so each delay cell now stands at the middle of the
buffer's loads. The routed report then shows no limit violation, setup +1.542 ns at ss and hold
+0.054 ns at ff.

Result
------

``make route-report`` on the layout of commit ``4d324f5``. The tree stage's figures are from
``make clock-report`` on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 022)
     - This layout
   * - Port registers from the mean, ss / tt / ff, routed
     - -0.112 to +0.155 / -0.059 to +0.088 / -0.038 to +0.057 ns, with the ECO
     - -0.228 to +0.201 / -0.131 to +0.094 / -0.083 to +0.058 ns, without
   * - Port registers from the mean at ss, tree stage
     - -0.143 to +0.137 ns
     - -0.126 to +0.131 ns
   * - Tap spread at ss, tree stage / routed
     - 0.006 / 0.101 ns
     - 0.072 / 0.084 ns
   * - ``core_clk`` insertion delay, ss / tt / ff
     - 5.285 / 2.932 / 1.939 ns
     - 4.790 / 2.669 / 1.766 ns
   * - ``ring_clk`` insertion delay, ss / tt / ff
     - 2.493 / 1.416 / 0.944 ns
     - 2.401 / 1.368 / 0.915 ns
   * - Buffers on clock nets (no inverters)
     - 1,294, with 35 of the ECO
     - 929
   * - Clock power at tt, default activity
     - 17.6 mW
     - 17.1 mW
   * - Setup at ss / hold at ff, routed report
     - +1.332 / +0.068 ns
     - +1.542 / +0.054 ns

Clock wires of ``core_clk`` by level, in um (``build/flow/clock_wires.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1: met1 / met2 / met3 / met4 / met5
     - This layout: met1 / met2 / met3 / met4 / met5
   * - Leaf nets
     - 46,606 / 53,781 / 12,252 / 4,669 / 824 (863 nets)
     - 46,798 / 56,678 / 13,415 / 4,395 / 442 (630 nets)
   * - Tree nets
     - 3,602 / 3,994 / 36,667 / 37,260 / 2,058 (458 nets)
     - 1,502 / 2,522 / 35,004 / 37,317 / 1,204 (342 nets)
   * - Trunk nets
     - 171 / 92 / 6,283 / 754 / 3 (18 nets)
     - 78 / 54 / 6,367 / 770 / 3 (18 nets)

Against the tree stage's estimate at ss, the extracted capacitance is 0.84 times the estimate on
the leaf nets, 1.13 times on the tree nets and 1.11 times on the trunk. The resistances include each
pin's via stack in both.

Agreement
---------

The clock report after the tree and the routed one agree at ff, and on the tap spread at every
corner (+0.012, +0.023 and +0.020 ns at ss, tt and ff). They do not agree within 0.1 ns on each
port register at ss (124 of 420 beyond, worst 0.183 ns) or at tt (7 beyond, worst 0.102 ns):

::

    clock_agreement: input register lane[1].u_lane.u_comma_aligner.current_word[1]$_DFF_PN0_ at -0.025 ns, routed -0.208 ns (-0.183)
    clock_agreement: output register u_trigger.ts_valid$_DFF_PP0_ at -0.032 ns, routed +0.141 ns (+0.173)
    clock_agreement: 420 port registers, worst difference 0.183 ns, 124 beyond 0.100 ns, FAIL

The 40 input registers of lane 1 come out 0.17 ns earlier than foretold, and the trigger and
timestamp output registers 0.12 to 0.17 ns later. The lanes of tap 1 hang from
``clock_pad_1_net_17718`` (1,560 um, 0.198 pF extracted against 0.213 pF foretold), and its pad and
leaf buffers ran 0.03 ns faster each than foretold. The trigger registers hang from tap 3 through
``clock_pad_3_net_17724`` (896 um, 0.156 pF against 0.119 pF) and ``clknet_1_1__f_core_clk_tap_3``
(1,182 um routed, 876 um half-perimeter, 0.225 pF against 0.149 pF), which climb the middle channel
and detour round the macros. Those two wires
and their kind in taps 2 to 5 make the difference. The other lanes, the readout and the remaining
registers agree within 0.1 ns.

Not checked in this run: the rest of sign-off, which runs 024 and 025 cover.
