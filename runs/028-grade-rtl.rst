RTL for the 3.2 GS/s grade
==========================

Block: the RTL of release 1.2 with the changes below, synthesized and laid out at 10 ns with
``make finish route-report THREADS=8 FLOW_CORES=8`` at commit ``9f6c51f``, and each stage timed
again at both grades with ``make stage-margins`` and ``make path-classes``. The record runs 029 and
030 build the same layout from a clean checkout of that commit.

Changes
-------

Each change keeps the ports, the function and every latency of *Meridian-ACQ interface*. The
testbench's twelve runs, equivalence of the synthesized netlist, and sign-off's bench, coverage and
mutant checks pass on the merged RTL.

- Readout. The outcomes of a take and of a hold are kept as nets (``keep``), so that ``rd_ready``
  drives only the select of the port registers and the read pointer. Synthesis had folded it into
  the FIFO read mux and the pointer increment, 2.9 ns of logic after a pin that arrives 5.1 ns into
  the cycle.
- Write unit. The record's first address and word count are counted word by word during the record
  and stored with the descriptor, in place of two adders between the descriptor and the readout's
  ``issue_address`` and ``words_left``.
- Trigger. The compare stage registers only the above and below flags; the prefix of the last event
  moves to the next stage, ahead of the armed state, whose loop stays one multiplexer. The slope is
  applied as the crossing registers load, and each of the divider's differences is taken in two
  halves with both borrows prepared.

Tried and left out:

- Gating the clock of the ``rd_*`` registers and the read pointer by the take. Placement gave the
  ``rd_ready`` class +2.711 ns, but after the tree the two clock gates' clock pins stood 0.84 ns
  before the mean clock arrival, so the gates' enables, which ``rd_ready`` reaches, sat outside the
  300 ps bound for registers on port paths, and the flow's clock report failed them.
- A decimator whose first stage ends in carry-save rows and short carry chains. It took the sum tree
  class at placement from +0.804 to +2.096 ns but left the results class at +1.144 ns, and the
  locked testbench does not run the changed paths at a ratio of 8 or average at a ratio of 4. With
  the adder rebuild of run 027 the sum tree keeps +1.277 ns at placement without it.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin at 10 ns
     - Slack at 10 ns
     - Margin at 11.428 ns
     - Slack at 11.428 ns
   * - Synthesis
     - 1.500
     - +2.096
     - 1.714
     - +3.524
   * - Placement
     - 1.000
     - +1.280
     - 1.143
     - +2.710
   * - Clock tree
     - 0.500
     - +1.350
     - 0.571
     - +2.780
   * - Routed
     - 0
     - +1.420
     - 0
     - +2.850

Synthesis gave 41,336 cells and 9,364 registers (release 1.2: 40,860). Utilization is 47.8% after
placement and 48.3% routed, with 60,076 cells besides fill, tap and decap. The flow's routed report
has hold +0.032 ns at ff after the 50 ps uncertainty, no router or antenna violation and no limit
violation.

At 10 ns (3.2 GS/s), release 1.2 before the arrow and this build after it, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - Placement
     - Clock tree
     - Routed
   * - Lane pins to the lane units
     - 4.722 → 4.722
     - 3.473 → 3.645
     - 2.368 → 2.236
     - 2.011 → 2.067
   * - Lane units
     - 2.477 → 2.935
     - 0.337 → 1.471
     - 0.072 → 1.312
     - 0.653 → 1.636
   * - Deskew
     - 4.841 → 5.461
     - 2.021 → 2.476
     - 1.232 → 1.711
     - 1.470 → 1.930
   * - Crossbar
     - 5.119 → 5.252
     - 1.582 → 2.076
     - 0.205 → 1.367
     - 0.767 → 1.863
   * - Trigger compare, prefix and fire
     - 1.311 → 2.180
     - 0.311 → 1.387
     - 0.525 → 1.306
     - 0.658 → 1.699
   * - Trigger divider
     - 0.852 → 2.259
     - 0.620 → 1.736
     - 0.376 → 1.609
     - 0.723 → 1.818
   * - Trigger and timestamp pins
     - 3.147 → 3.103
     - 2.578 → 2.739
     - 2.358 → 2.178
     - 1.427 → 2.033
   * - Crossbar into the decimator's sum tree
     - 1.119 → 2.096
     - 0.128 → 1.277
     - 0.040 → 1.234
     - 0.114 → 1.504
   * - Decimator results and packer
     - 0.940 → 2.327
     - 0.279 → 1.478
     - 0.169 → 1.427
     - 0.437 → 1.794
   * - Write unit and bank clock gates
     - 3.731 → 4.233
     - 0.960 → 1.892
     - 1.021 → 1.284
     - 0.864 → 1.514
   * - Half-cycle SRAM reads
     - 3.968 → 3.968
     - 2.299 → 2.350
     - 2.583 → 2.501
     - 2.642 → 2.702
   * - Readout, ``rd_ready`` pin
     - 1.254 → 2.236
     - -0.017 → 1.572
     - 0.166 → 1.323
     - 0.206 → 1.422
   * - Readout logic
     - 0.532 → 2.236
     - -0.060 → 1.572
     - 0.166 → 1.323
     - 0.206 → 1.422
   * - Readout pins
     - 3.712 → 3.698
     - 2.894 → 3.139
     - 2.675 → 2.627
     - 2.261 → 2.627

At 11.428 ns (2.8 GS/s), release 1.2 before the arrow and this build after it, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - Placement
     - Clock tree
     - Routed
   * - Lane pins to the lane units
     - 6.150 → 6.150
     - 4.901 → 5.073
     - 3.796 → 3.664
     - 3.439 → 3.495
   * - Lane units
     - 3.905 → 4.363
     - 1.765 → 2.899
     - 1.500 → 2.740
     - 2.081 → 3.064
   * - Deskew
     - 6.269 → 6.889
     - 3.449 → 3.904
     - 2.660 → 3.139
     - 2.898 → 3.358
   * - Crossbar
     - 6.547 → 6.680
     - 3.010 → 3.504
     - 1.633 → 2.795
     - 2.195 → 3.291
   * - Trigger compare, prefix and fire
     - 2.739 → 3.608
     - 1.739 → 2.815
     - 1.953 → 2.734
     - 2.086 → 3.127
   * - Trigger divider
     - 2.280 → 3.687
     - 2.048 → 3.164
     - 1.804 → 3.037
     - 2.151 → 3.246
   * - Trigger and timestamp pins
     - 4.575 → 4.531
     - 4.006 → 4.167
     - 3.786 → 3.606
     - 2.855 → 3.461
   * - Crossbar into the decimator's sum tree
     - 2.547 → 3.524
     - 1.556 → 2.705
     - 1.468 → 2.662
     - 1.542 → 2.932
   * - Decimator results and packer
     - 2.368 → 3.755
     - 1.707 → 2.906
     - 1.597 → 2.855
     - 1.865 → 3.222
   * - Write unit and bank clock gates
     - 5.159 → 5.661
     - 2.388 → 3.320
     - 2.449 → 2.712
     - 2.292 → 2.942
   * - Half-cycle SRAM reads
     - 4.682 → 4.682
     - 3.013 → 3.064
     - 3.297 → 3.215
     - 3.356 → 3.416
   * - Readout, ``rd_ready`` pin
     - 2.682 → 3.664
     - 1.411 → 3.000
     - 1.594 → 2.751
     - 1.634 → 2.850
   * - Readout logic
     - 1.960 → 3.664
     - 1.368 → 3.000
     - 1.594 → 2.751
     - 1.634 → 2.850
   * - Readout pins
     - 5.140 → 5.126
     - 4.322 → 4.567
     - 4.103 → 4.055
     - 3.689 → 4.055


Clock
-----

The clock report after the tree puts the taps within 0.058 ns and the port registers within -0.152
to +0.126 ns of the mean at ss. Routed and extracted, the port registers lie within -0.121 to
+0.216 ns at ss, -0.080 to +0.135 ns at tt and -0.058 to +0.099 ns at ff, so the 300 ps bound holds
at every corner without a clock ECO. The taps spread 0.155 ns at ss, 0.101 ns at tt and 0.065 ns at
ff: the plan's 0.15 ns is missed by 5 ps at ss. The trunk's west half routes 0.17 ns slower than the
tree step's estimate and the east half 0.07 ns, with nearly the same wire lengths (1,176 and 1,170 um
from the quarter buffers, 583 and 558 um from the eighths), so the difference lies in the layers and
neighbours that the router gave them, which the estimate does not see. No fix was tried.

Per register, the routed clock agrees with the tree stage's within 0.1 ns at tt (worst 0.094) and ff
(0.067), and not at ss, where 72 of the 420 port registers differ by more (worst 0.132 ns, lane 0's
input registers). Release 1.2 had 124 beyond at ss, worst 0.183. The port registers keep 84 ps of
the 300 ps bound at ss, so the channel clock nets get no route of their own: run 023 held every
clock net to met3 and met4 and lost 0.06 to 0.08 ns in every trial.
