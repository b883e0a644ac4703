First synthesis and the deskew depth
====================================

The first synthesis of the complete RTL, at ``DESKEW_DEPTH`` = 8, gave 37,479 cells (9,643 registers, 2,707,043 um2 with the SRAMs). Timed without wires at ss, the core clock kept 2.673 ns of setup slack against the 1.714 ns synthesis margin. The synthesis tool's own wire estimate showed two long paths: the 32-bit timestamp word counter (-0.273 ns) and the comma aligner's lock offset in every lane (-0.166 ns). Equivalence of the netlist to the RTL was proved.

Those two paths, the decimator's partial sums (a ripple of nine full adders, 8.6 ns of logic) and the write unit's shared rotation select (a buffer chain and a wire across the die to bank 3) were then restructured without any change at the ports. The deskew buffer was also changed so that it accepts any marker spacing once locked. These changes added about 3,000 cells, mainly eight separate rotators in the write unit (+1,460) and the split comma search in each lane (+430 a lane).

The depth was then chosen on the changed RTL, by synthesis at both ends of its range:

.. list-table::
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Slack by the synthesis estimate (ns)
   * - 4
     - 40,840
     - 9,003
     - 2,717,228
     - +0.10
   * - 12
     - 44,821
     - 11,135
     - 2,784,406
     - +0.38

Each step of the depth costs about 500 cells, so the depth that comes nearest the specification's 40,000 cells is the lowest, 4. The correctable skew follows from it: 2 words, or 80 unit intervals at 3.5 Gb/s. The block is still 840 cells over the estimate at that limit, so the planned size is corrected to about 41,000 cells and no logic was added or cut.

Cells by unit at depth 4:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
   * - ``lane_unit``
     - 8
     - 16,600
   * - ``sample_crossbar``
     - 1
     - 6,904
   * - ``write_unit``
     - 1
     - 4,862
   * - ``decimator``
     - 1
     - 3,408
   * - ``trigger_unit``
     - 1
     - 3,045
   * - ``deskew_buffer``
     - 8
     - 1,993
   * - ``readout_unit``
     - 1
     - 1,423
   * - ``config_regs``, ``status_regs``, ``ring_node``
     - 3
     - 2,252
   * - ``deskew_control``, ``sram_bank`` wrappers, top
     - 10
     - 353
