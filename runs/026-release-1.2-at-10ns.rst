Release 1.2 timed at 10 ns
==========================

Block: release 1.2 (commit ``a5c879a``), its synthesized netlist and its placed, clock tree and
routed databases from run 023's build (same final DEF as runs 024 and 025), timed again without a
new build at the 3.2 GS/s grade's constraints (``constraints/func_3g2.sdc``, core clock 10 ns,
everything else as the 2.8 GS/s grade). The classes come from ``make path-classes`` at commit
``cb52182``; the synthesized netlist is timed without wires, placement and the clock tree on the
placement estimate (the clock tree priced by the slow extraction rules, as the tree step and its
repair price it), the routed design on the slow corner's OpenRCX extraction.

Result
------

The routed block of release 1.2 would meet 10 ns with +0.114 ns, but no earlier stage keeps its
margin of 15, 10 and 5% of the period:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin at 10 ns
     - Worst slack
     - Worst path
   * - Synthesis
     - 1.500
     - +0.532
     - ``u_write.descriptor_pre_words[0]`` to ``u_readout.words_left[9]``
   * - Placement
     - 1.000
     - -0.060
     - ``u_write.descriptor_pre_words`` to ``u_readout.words_left[9]``
   * - Clock tree
     - 0.500
     - +0.040
     - ``u_crossbar.out_samples`` to ``u_decimator.sum_half_save``
   * - Routed
     - 0
     - +0.114
     - ``u_crossbar.out_samples`` to ``u_decimator.sum_half_save[0][6]``

With the layer RC alone in place of the extraction rules, the clock tree stage reads +0.127 ns.

Classes
-------

Worst setup slack of each class in ns, at 10 ns and, for comparison, at 11.428 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - Placement
     - Clock tree
     - Routed
     - Routed at 11.428
   * - Lane pins to the lane units
     - 4.722
     - 3.473
     - 2.368
     - 2.011
     - 3.439
   * - Lane units
     - 2.477
     - 0.337
     - 0.072
     - 0.653
     - 2.081
   * - Deskew
     - 4.841
     - 2.021
     - 1.232
     - 1.470
     - 2.898
   * - Crossbar
     - 5.119
     - 1.582
     - 0.205
     - 0.767
     - 2.195
   * - Trigger compare, prefix and fire
     - 1.311
     - 0.311
     - 0.525
     - 0.658
     - 2.086
   * - Trigger divider
     - 0.852
     - 0.620
     - 0.376
     - 0.723
     - 2.151
   * - Trigger and timestamp pins
     - 3.147
     - 2.578
     - 2.358
     - 1.427
     - 2.855
   * - Crossbar into the decimator's sum tree
     - 1.119
     - 0.128
     - 0.040
     - 0.114
     - 1.542
   * - Decimator results and packer
     - 0.940
     - 0.279
     - 0.169
     - 0.437
     - 1.865
   * - Write unit and bank clock gates
     - 3.731
     - 0.960
     - 1.021
     - 0.864
     - 2.292
   * - Half-cycle SRAM reads
     - 3.968
     - 2.299
     - 2.583
     - 2.642
     - 3.356
   * - ``rd_ready`` to the readout
     - 1.254
     - -0.017
     - 0.166
     - 0.206
     - 1.634
   * - Readout logic
     - 0.532
     - -0.060
     - 0.166
     - 0.206
     - 1.634
   * - Readout pins
     - 3.712
     - 2.894
     - 2.675
     - 2.261
     - 3.689

Causes
------

The lane pins, the trigger and readout pins and the half-cycle SRAM reads keep more than 1.4 ns at
every stage, so neither the port budgets nor the falling-edge SRAM reads limit the grade, and the
lanes' 2 mm from their pins to the first register leave 2.0 ns at 10 ns once routed.

The short classes are logic depth. Resynthesized at 10 ns without other change (run 027), the
decimator's carry-save rows and the readout's address arithmetic came out as ripple chains of six
to eight ``fa_1`` cells, about 1 ns each at ss, because synthesis keeps adders that the RTL writes
out by hand as plain logic. The half sums of sixteen samples pass six full-adder levels in one
cycle, and ``rd_ready`` first decides the FIFO's pop and then picks the word, through a buffer
tree of fanout 15.

Unchecked: hold, the clock figures and the fast corner were not timed at 10 ns on this layout.
