Meridian-ACQ integration notes
==============================

Meridian-ACQ is a flat hard block on sky130hd, 4,274.57 x 1,438.05 um, that sits as a strip between the SerDes receivers to the south and the timebase and host bridge to the north. It contains eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and 61,810 standard cells besides fill, tap and decap cells, 1,152 of them spare cells. The block comes in two speed grades from one layout. It runs a core clock of 87.5 MHz in the 2.8 GS/s grade or 100 MHz in the 3.2 GS/s grade, and a ring clock of 20 MHz in both. The function of every port is specified in *Meridian-ACQ interface*, section "Ports".

Unless a run is named, the figures below come from the hand-off views of revision ``0x04`` (release 2.4) at both grades, built with ``make eco-handoff ECO=deskew_quiet`` and ``make eco-handoff ECO=deskew_quiet GRADE=3g2``. The sign-off figures come from its ECO record runs, run 048 for the 2.8 GS/s grade and run 049 for the 3.2 GS/s grade. Both passed all 30 of their checks. Revision ``0x04`` is a metal-only change on the layout of revision ``0x03`` (release 2.3), which is a metal-only change on that of revision ``0x02`` (release 2.2), itself a metal-only change on the layout of release 2.1 (commit ``2df51d1``, run 034). That layout is built at the 3.2 GS/s constraints. The block is not signed off as a whole, because the project's RC correlation misses its bounds (runs 006, 009, 015, 017, 022, 025, 036 and 037), and at 10 ns the testbench misses ring deadlines that were set for 11.428 ns (run 049, and *Meridian-ACQ*, section "Open"). Timing at the SRAMs rests on the macro's typical-only Liberty with a 10% derate, so every figure that involves the macros is an estimate.

Views
-----

The chip integrates revision ``0x04``. ``make eco-handoff ECO=deskew_quiet`` builds its views of the 2.8 GS/s grade into ``build/eco/deskew_quiet/handoff/``, and ``make eco-handoff ECO=deskew_quiet GRADE=3g2`` builds those of the 3.2 GS/s grade into ``build/eco/deskew_quiet/handoff_3g2/``. Both start from the patched layout in ``build/eco/deskew_quiet/flow/``. The command first builds it from revision ``0x03``'s patched layout in ``build/eco/lane_hold/flow/``, which it builds from revision ``0x02``'s in ``build/eco/level_crossed/flow/``, which it builds in turn from release 2.1's layout in ``build/flow/``. ``make handoff`` and ``make handoff GRADE=3g2`` still build the views of release 2.1 (revision ``0x01``) from the final database and GDS that ``make finish`` leaves in ``build/flow/``, into ``build/handoff/`` and ``build/handoff_3g2/``.

The GDS, LEF, netlist, SPEF and Liberty models of a revision are the same in both folders, apart from the date line of each SPEF. The functional constraints belong to one grade, and those of the 3.2 GS/s grade are derived from ``constraints/func_3g2.sdc``. The shift and capture constraints are the same for both grades. Take every view from the folder of the grade that you integrate. Each view is rebuilt only when the content of its inputs changes and is checked as it is written, each timing model against the budgets of its folder's grade. ``make handoff-check HANDOFF_DIR=build/eco/deskew_quiet/handoff`` repeats every check on the views of revision ``0x04``, and ``make handoff-check GRADE=3g2 HANDOFF_DIR=build/eco/deskew_quiet/handoff_3g2`` on those of the 3.2 GS/s grade. Without ``HANDOFF_DIR`` it checks the views of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``meridian_acq.gds``
     - Final layout with metal fill and the SRAM layouts merged. Pin shapes stand on the pin datatype (16) and on the drawing datatype (20), with labels on datatype 5
   * - ``meridian_acq.lef``
     - Abstract with every signal pin, the ``VPWR`` and ``VGND`` feed points, antenna areas on every signal pin, and obstructions on li1 and met1 to met5 over the whole outline
   * - ``meridian_acq_CORNER.lib``
     - Timing model of the folder's grade at ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``, on that corner's extracted parasitics. Its header and its ``comment`` attribute mark it as an estimate
   * - ``meridian_acq.v``
     - Routed netlist without fill, tap and decap cells. It keeps the antenna diodes, which the layout contains, and has no supply pins
   * - ``meridian_acq_CORNER.spef``
     - Parasitics with coupling, extracted with the PDK's OpenRCX rules at max, nominal and min RC for ss, tt and ff
   * - ``meridian_acq_MODE_CORNER.sdc``
     - The block's constraints for functional (``func``), scan shift (``shift``) or scan capture (``capture``) mode at one corner, with the port delays resolved against that corner's clock arrival. The functional files carry the folder's grade. They source nothing
   * - ``meridian_acq_spares.txt``
     - Map of the spare cells: instance, cell, centre in um, the clock of each spare flop, and its group. In release 2.1's views it lists every spare, tie cells included, and is written only when the routed database holds every spare where it was created. In the views of a metal-only revision it lists the 1,088 spares without their tie cells, adds each spare's state (``free`` or ``used``) and, for a used spare, the function that it serves (``level_flag``, for example), and ends with the free cells of each group by kind and the count of used and free spares. It is written only when every spare is found in the patched layout and the spares in use are exactly those that the ECO stages of the revision and of the revisions below it report

Each timing model is written in a session that loads only its own corner, because with several corners loaded every model takes the slow corner's clock-to-output. The constraints for the models are the grade's functional ones without ``set_driving_cell``, so that the port driver's delay is not counted into the arcs and again at the top. ``scan_en`` is left free, so that ``scan_en`` and ``scan_in`` have arcs. ``test_mode`` is held at 0 and is the only port without an arc. The models include the clock insertion delay of each clock port and the block's own derates (5% on cells and wires, 10% on the SRAMs). A derate that you apply to the block's cell at the top therefore counts on top of these.

No port arc of the models passes through an SRAM, because every port meets a register inside the block. The minimum period and pulse width of ``core_clk`` in the models include the macros' paths, and are estimates like every timing figure of the macros.

Metal-only changes
------------------

The block's base layers hold 64 groups of spare cells for changes of its control logic, 54 on ``core_clk`` and 10 on ``ring_clk``. Each group has two ``sdfrtp_1`` flops on their group's clock tree and on the scan chains, two each of ``nand2_1``, ``nor2_1``, ``inv_2`` and ``mux2_1``, one each of ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``xnor2_1``, ``buf_4``, ``dlygate4sd3_1`` and ``diode_2``, and a ``conb_1`` that ties every input (``RESET_B`` high, the others low). In release 2.1 their outputs are open, apart from the flops' scan chain. The map in the views gives each one and, in the views of revisions ``0x02`` to ``0x04``, its use. The ID register's bits 7:0 are the block's revision, driven by eight tie cells (``u_status.u_revision.bit_tie[N].u_tie``) whose ``HI`` or ``LO`` output carries the bit, so a new revision is a change of metal alone.

A metal-only change of this block is made and judged in its own folder ``eco/NAME/``, beside the released RTL and scripts, which stay as they are. You write the RTL patch, the matching test patch if the ID or another checked value changes, and the list of connection changes. ``make eco-signoff ECO=NAME`` applies the patches to copies, synthesizes the patched RTL, applies the list to the released routed database on spare cells with every other wire held, and runs the ECO's own sign-off configuration, which keeps the release's base layers, pins, pin order, outline and clock tree and proves the layout equal to the patched RTL. ``GRADE=3g2`` judges it at the 3.2 GS/s grade. The connection list and the stage are described in *sky130hd flow kit*, section "Metal-only ECO", and *Metal-only ECOs* gives the folder's layout. Its final views (``final.gds``, ``final.def``, ``final.v``) stand in ``build/eco/NAME/flow/``. ``make eco-handoff ECO=NAME`` builds the hand-off views of the patched layout, with its spare map, into ``build/eco/NAME/handoff/`` by the same rules and checks as ``make handoff``, and ``GRADE=3g2`` builds those of the 3.2 GS/s grade into ``build/eco/NAME/handoff_3g2/``. A chip-level ECO that uses the block's spares needs the block's views again, because its netlist, SPEF and timing models change, while its LEF and pins stay.

Revision 0x02
~~~~~~~~~~~~~

Revision ``0x02`` (release 2.2) is the change ``level_crossed`` on release 2.1's base layers. A chip that stays on release 2.2 takes its views from ``make eco-handoff ECO=level_crossed`` and ``make eco-handoff ECO=level_crossed GRADE=3g2``, which build them into ``build/eco/level_crossed/handoff/`` and ``build/eco/level_crossed/handoff_3g2/``. Its ID register reads ``0x4D41_0002``. STATUS bit 22 is a new core sticky flag, level crossed, which ``trig_valid`` sets, which CLEAR and the core reset clear, and which a ring reset keeps. Revision ``0x01`` reads the bit as 0. The flag and its timing against a CLEAR are specified in *Meridian-ACQ interface*, sections "Registers" and "Where requests meet". No port, pin, abstract, outline or power connection changes.

The change uses 13 spares of groups 15, 18, 28, 45, 46 and 47, three flops and ten gates, and moves the tie connections of ID bits 0 and 1. The ECO stage added, removed, moved or resized no cell, and found the 62,095 nets that the connection list does not name, the clock trunk among them, wired as released. It changed 36 nets, routing 31 of them again and removing 5, and redrew the metal fill on met2 to met5 around them. The spare map of the views marks the 13 spares as used, names the function of each, and ends with 13 spares used and 1,075 free of 1,088. Every view of both grades passed its checks as it was written, and again with ``make handoff-check``.

A chip-level ECO that takes a chip from release 2.1 to revision ``0x02`` needs these views. The table compares them with the views of release 2.1, file by file, and holds for both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Against release 2.1
   * - ``meridian_acq.lef``
     - Identical
   * - ``meridian_acq.gds``
     - The wires of the changed nets and the fill around them differ. Cells, pins and outline are as released
   * - ``meridian_acq.v``
     - The same 61,810 cells and eight macros. The 13 spares and two revision tie cells connect differently, with 13 new nets (among them ``u_status.level_sticky``, ``u_status.snapshot[152]`` and ``u_status.view[152]``) and 5 nets fewer
   * - ``meridian_acq_CORNER.spef``
     - 61,862 nets against 61,853, with 746.3, 687.2 and 613.8 pF in all at ss, tt and ff against 745.6, 686.5 and 613.2 pF
   * - ``meridian_acq_CORNER.lib``
     - The clock-to-output of ``trig_valid`` is later by 0.213 ns at ss, 0.108 ns at tt and 0.064 ns at ff (ideal clock edge, 10 fF), because the first new buffer loads its register. Every other arc and the minimum period of ``core_clk`` moved by 0.012 ns or less, the most on ``ring_in_data[6]`` at ss. ``ts_fraction[1]`` and ``ts_fraction[2]`` gained up to 0.5 fF of pin capacitance
   * - ``meridian_acq_MODE_ss_100C_1v60.sdc``
     - The ``ring_clk`` mean folded into the port delays moved from 2.070 to 2.072 ns
   * - ``meridian_acq_MODE_tt_025C_1v80.sdc``
     - The ``core_clk`` mean moved from 2.728 to 2.727 ns and the ``ring_clk`` mean from 1.184 to 1.185 ns
   * - ``meridian_acq_MODE_ff_n40C_1v95.sdc``
     - Identical
   * - ``meridian_acq_spares.txt``
     - The map of revision ``0x02`` described under "Views", with 13 spares in use

Revision 0x03
~~~~~~~~~~~~~

Revision ``0x03`` (release 2.3) is the change ``lane_hold`` on revision ``0x02``'s patched layout, which its folder names in ``base``. It keeps release 2.1's base layers and revision ``0x02``'s level crossed flag. Its ID register reads ``0x4D41_0003``. No port, pin, register field, abstract, outline or power connection changes.

Two things change for a host. Every lane's comma aligner holds its lock and candidate offset clear until the core is configured. After a core reset, LANE_STATUS and STATUS bit 2 (all lanes locked) therefore read 0 until the automatic APPLY, or after a refused one a later valid APPLY, has executed, and no comma or marker sent before then counts. Revisions ``0x01`` and ``0x02`` lock on commas that arrive while the core waits for its configuration, and can then report a deskew error on a legal link. A deskew error also no longer restarts the deskew's count of words without a marker (its quiet count). Markers that arrive while the deskew is locked do not restart it either, so after an error found late the deskew can open a round on a marker that follows the misplaced one by fewer than ``DESKEW_DEPTH`` words, which revision ``0x04`` mends. The behaviour is specified in *Meridian-ACQ interface*, sections "Alignment", "Deskew" and "Registers".

The change uses six spare gates and no spare flop: an ``inv_2``, a ``nand2_1`` and a ``buf_4`` of group 24, which put ``realign | ~configured`` on the lanes' aligners, and a ``nor2_1``, an ``inv_2`` and a ``nand2_1`` of group 20, which restart the deskew's quiet count. It moves the tie connection of ID bit 0 from ``LO`` back to ``HI``. The ECO stage made 21 connection changes and freed 9 tie pins. It added, removed, moved or resized none of the layout's 492,644 cells, fill, tap and decap cells included, and found the 62,117 nets that the connection list does not name, the clock trunk among them, wired as in revision ``0x02``. It changed 15 nets, 6 of them new, routed all 15 again and removed none, and redrew the metal fill around them, which changed on met2 and met4. The spare map of the views marks the six spares as used, names the function of each, and ends with 19 spares used and 1,069 free of 1,088. Every view of both grades passed its checks as it was written, and again with ``make handoff-check``.

A chip-level ECO that takes a chip from revision ``0x02`` to revision ``0x03`` needs these views, and one from release 2.1 needs them too. The table compares them with the views of revision ``0x02``, file by file, and holds for both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Against revision ``0x02``
   * - ``meridian_acq.lef``
     - Identical
   * - ``meridian_acq.gds``
     - The wires and vias of the changed nets on met1 to met4 and the fill on met2 and met4 differ, all within x = 1,298 to 1,619 um and y = 261 to 435 um. Cells, pins, labels, met5 and outline are as in revision ``0x02``
   * - ``meridian_acq.v``
     - The same 61,810 cells and eight macros. The six spares, the tie cell of ID bit 0, two buffers below the REALIGN register's first buffer (``rebuffer18497`` and ``rebuffer18500``) and two gates of the quiet count (``u_deskew_control._085_`` and ``u_deskew_control._087_``) connect differently, with 6 new nets (``lane_realign``, ``lane_realign_gated``, ``lane_realign_n`` and ``u_deskew_control.quiet_no_marker``, ``quiet_all_locked`` and ``quiet_clear``) and none removed
   * - ``meridian_acq_CORNER.spef``
     - 61,868 nets against 61,862, with 746.5, 687.4 and 614.0 pF in all at ss, tt and ff against 746.3, 687.2 and 613.8 pF. Besides the new nets, 388, 360 and 354 nets changed their capacitance at ss, tt and ff, the most ``_2051_`` (``core_configured``) and ``net18487`` (the REALIGN register's first buffer), which the new gates load, by 14 to 19 fF
   * - ``meridian_acq_CORNER.lib``
     - Every table, the minimum periods and pulse widths included, moved by 0.0005 ns or less, the most on the minimum period of ``ring_clk`` at ss. The minimum period of ``core_clk`` grew by 0.4 ps at ss and moved by less than 0.1 ps at tt and ff. Pin capacitances and limits are identical. The port margins against the budgets moved by 0.001 ns at most
   * - ``meridian_acq_MODE_ss_100C_1v60.sdc``
     - Identical in all three modes
   * - ``meridian_acq_MODE_tt_025C_1v80.sdc``
     - Identical in all three modes
   * - ``meridian_acq_MODE_ff_n40C_1v95.sdc``
     - Identical in all three modes
   * - ``meridian_acq_spares.txt``
     - The six spares of groups 20 and 24 are marked used (``realign_invert``, ``realign_gate``, ``realign_drive``, ``quiet_markers``, ``quiet_locked`` and ``quiet_clear``), both groups keep 14 of their 17 cells free, and the map ends with 19 spares used and 1,069 free

Revision 0x04
~~~~~~~~~~~~~

Revision ``0x04`` (release 2.4) is the change ``deskew_quiet`` on revision ``0x03``'s patched layout, which its folder names in ``base``, and it is the revision that the chip integrates. It keeps release 2.1's base layers and the changes of revisions ``0x02`` and ``0x03``. Its ID register reads ``0x4D41_0004``. No port, pin, register field, abstract, outline or power connection changes.

One thing changes for a host. The deskew restarts its count of words without a marker at every lane's marker, whether it acquires or is locked, so after a deskew error it opens its next round only on a marker that follows at least ``DESKEW_DEPTH`` words without a marker on any lane, and locks at the first such round whose markers all arrive after the error was found. A misplaced marker therefore costs the sample words from it to that round and no further marker period. The behaviour is specified in *Meridian-ACQ interface*, sections "Deskew" and "Registers".

The change uses 13 spare gates and no spare flop: a ``buf_4`` each of groups 3 and 4 for the markers of lanes 0 and 1, ``nor2_1``, ``inv_2`` and ``buf_4`` gates of groups 60, 56 and 53 for the OR of lanes 7 to 4, and a ``buf_4``, an ``inv_2`` and a ``buf_4`` of groups 52, 47 and 42 that carry it west to the deskew control. The two ``or4`` of revision ``0x03``'s quiet count restart (``u_deskew_control._082_`` and ``_083_``) take these signals, and the lock's next-state NOR (``u_deskew_control._096_``) takes the round's clear directly. It moves the tie connections of ID bits 0 and 1 from ``HI`` to ``LO`` and of bit 2 from ``LO`` to ``HI``. The ECO stage made 44 connection changes and freed 16 tie pins. It added, removed, moved or resized none of the layout's 492,644 cells, fill, tap and decap cells included, and found the 62,102 nets that the connection list does not name, the clock trunk among them, wired as in revision ``0x03``. It changed 42 nets, 13 of them new, routed them again, removed one that was left without pins (``u_status._0013_``, the old net of ID bit 2), and redrew the metal fill around them. The spare map of the views marks the 13 spares as used, names the function of each, and ends with 32 spares used and 1,056 free of 1,088. Every view of both grades passed its checks as it was written.

A chip-level ECO that takes a chip from revision ``0x03`` to revision ``0x04`` needs these views, and one from an earlier revision needs them too. The table compares them with the views of revision ``0x03``, file by file, and holds for both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Against revision ``0x03``
   * - ``meridian_acq.lef``
     - Identical
   * - ``meridian_acq.gds``
     - The wires and vias of the changed nets differ from mcon to via4, within x = 745 to 3,255 um and y = 221 to 477 um, on met5 and via4 only within x = 1,405 to 1,674 um and y = 286 to 288 um. The metal fill differs on met2 and met3 within the same band and on met5 within x = 1,398 to 1,859 um and y = 284 to 297 um. On met4 it differs within x = 832 to 3,249 um from y = 218 um up to 1,428 um, since the fill step redrew it north of the change too. Every other layer, pins and labels included, is as in revision ``0x03`` (an XOR of the two files, layer by layer)
   * - ``meridian_acq.v``
     - The same 61,810 cells and eight macros. The 13 spares, the tie cells of ID bits 0 to 2 and three gates of the deskew control (``u_deskew_control._082_``, ``_083_`` and ``_096_``) connect differently, with 13 new nets (``u_deskew_control.marker_0``, ``marker_1`` and ``marker_4_7``, and ``marker_6_7_none``, ``marker_6_7_none_east``, ``marker_6_7_any``, ``marker_5_7_none``, ``marker_5_7_none_east``, ``marker_5_7_any``, ``marker_4_7_none``, ``marker_4_7_none_east``, ``marker_4_7_none_west`` and ``marker_4_7_any``) and one removed (``u_status._0013_``)
   * - ``meridian_acq_CORNER.spef``
     - 61,880 nets against 61,868, with 747.7, 688.5 and 614.9 pF in all at ss, tt and ff against 746.5, 687.4 and 614.0 pF. Besides the 13 new nets, ``u_deskew_control._035_``, which now drives nothing, is no longer written, and 2,859, 2,759 and 2,709 nets changed their capacitance at ss, tt and ff, most of them by coupling to the new wires. The most are the lane markers of lanes 2 and 3 (``_2438_`` and ``_2476_``), which the ``or4`` now load, from 20 and 15 fF to 45 fF at ss
   * - ``meridian_acq_CORNER.lib``
     - No table changed its form. The clock-to-output of ``ring_out_valid`` and ``ring_out_data[3]`` grew by up to 12.6 and 10.6 ps at ss (7.6 and 6.0 ps at tt, 3.7 and 3.2 ps at ff), and every other value moved by 4.4 ps or less. The minimum period of ``core_clk`` grew by 2.6 ps at ss and 1.2 ps at tt and fell by 0.9 ps at ff. The port margins against the budgets moved by 0.001 ns at most
   * - ``meridian_acq_MODE_CORNER.sdc``
     - The mean clock arrival that the port delays are resolved against rounds 1 ps later for ``ring_clk`` at every corner and for ``core_clk`` at ss, so the port delays that follow from it moved by 1 ps. Nothing else changed, in all three modes
   * - ``meridian_acq_spares.txt``
     - The 13 spares are marked used (``lane_0_drive``, ``lane_1_drive``, ``pair_67``, ``pair_67_drive``, ``lane_5_invert``, ``lane_5_or``, ``lane_5_drive``, ``lane_4_invert``, ``lane_4_or``, ``lane_4_drive``, ``west_repeat``, ``west_invert`` and ``west_drive``), and the map ends with 32 spares used and 1,056 free

Outline and pins
----------------

The die is 4,274.57 x 1,438.05 um with its origin at the lower left corner, and the core is inset by about 10 um. Signal pins are 2 um deep on the die edge, on met2 on the south and north edges and on met3 on the west edge. The east edge carries supply feed points only. The table gives each edge's pins in order, west to east on the south and north edges and south to north on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 36

   * - Edge
     - Layer
     - Pins in order
     - Position (um)
   * - South
     - met2
     - Lanes 0 to 3, each as ``scan_in[k]``, ``lane_data[40k]`` to ``lane_data[40k+39]``, ``scan_out[k]``
     - Lane *k*'s data in its own eighth of the edge, 10.12 apart (lane 0 at x = 68.8 to 465.8, lane 3 at x = 1,671.9 to 2,068.4), with the scan pins 10.12 outside them
   * - South
     - met2
     - ``test_mode``, ``core_rst_n``, ``core_clk``, ``scan_en``
     - x = 2,126.8, 2,133.7, 2,140.6 and 2,147.5
   * - South
     - met2
     - Lanes 4 to 7, as lanes 0 to 3
     - Lane 4 at x = 2,205.9 to 2,602.9, lane 7 at x = 3,809.0 to 4,206.0
   * - North
     - met2
     - ``trig_position[0:4]``, ``trig_valid``, ``ts_fraction[0:7]``, ``ts_position[0:4]``, ``ts_valid``, ``ts_word[0:31]``, ``rd_last``, ``rd_ready``, ``rd_valid``, ``rd_data[0:31]``
     - x = 1,840.7 to 2,434.1, 6.9 apart
   * - West
     - met3
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[0:7]``, ``ring_in_valid``, ``ring_out_data[0:7]``, ``ring_out_valid``, ``scan_in[8]``, ``scan_out[8]``
     - y = 179.2 to 322.0, 6.8 apart

That is 340 pins on the south edge, 87 on the north edge and 22 on the west edge. The hand-off check compares the edge, layer and place in order of every LEF pin with this table, which follows ``flow/floorplan.tcl``. The lane pins are placed in lane order so that the receivers' wires do not cross, and the core clock enters between lanes 3 and 4.

Routing and keep-outs
---------------------

The block routes signals on met1 to met5 and uses met4 and met5 for its power straps. The LEF obstructs li1 and met1 to met5 over the whole outline, so you cannot route over the block on any layer, and every pin must be reached from outside the outline. A wire or strap of your grid that must cross the strip has to go around it.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the SRAMs (``vccd1`` and ``vssd1``). The grid has met1 rails, 1.6 um met4 straps running north and south and 1.6 um met5 straps running east and west, both every 55.2 um, with met5 straps across every macro joined to its ring. You must feed the block at the ends of its straps on all four edges. The LEF gives each strap end as a ``VPWR`` or ``VGND`` pin shape, 1.6 x 0.3 um on met4 and 1.6 x 1.6 um on met5, and the flow writes the same points to ``build/flow/power_sources.toml``, from which sign-off's IR analysis feeds the block.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Rail
     - South (met4)
     - North (met4)
     - West (met5)
     - East (met5)
     - Feed points
   * - ``VPWR``
     - 77
     - 77
     - 25
     - 25
     - 204
   * - ``VGND``
     - 77
     - 77
     - 26
     - 26
     - 206

The block's own static drop may take at most 3% of the supply on each rail. Sign-off measured 0.81% on ``VPWR`` and 0.77% on ``VGND`` at the 2.8 GS/s grade (run 044), and 0.86% and 0.82% at the 3.2 GS/s grade (run 045), the same as release 2.1 (runs 036 and 037) and revision ``0x02`` (runs 040 and 041), with the supply applied at the feed points, the testbench workload at the grade's clock and an assumed 10 mW per SRAM macro. The 10 mW is the specification's figure at either grade and is not scaled with the clock. Even if the whole drop grew with the clock, by 100/87.5, it would be 0.98% on ``VPWR`` at 3.2 GS/s, about a third of the limit. In a hierarchy the drops add, because the block's own drop comes on top of the drop of your grid up to the feed points. The drop of your grid at the feed points plus the block's share must therefore stay within the chip's budget. With the measured figures your grid may use the chip's budget less 0.86% on ``VPWR`` and less 0.82% on ``VGND`` at the faster grade. If you plan with the block's full share, it may use the chip's budget less 3%. If the SRAMs draw more than 10 mW each, the block's drop rises and must be measured again.

Clocks and clock latency
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Clock
     - Functional mode
     - Shift and capture modes
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - 11.428 ns (87.5 MHz) in the 2.8 GS/s grade, 10 ns (100 MHz) in the 3.2 GS/s grade
     - 50 ns
     - 0.343 ns, 0.05 ns at both grades (shift and capture: 1.5 ns, 0.05 ns)
   * - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``core_clk``
     - 50 ns
     - 1.5 ns, 0.05 ns

``core_clk`` drives a balanced trunk of eight taps with a tree below each tap, and ``ring_clk`` has its own small tree at the west end. The two clocks never meet on a path that needs a phase relation, so you can supply them from unrelated sources.

The latency of a register is the arrival of the rising clock edge at its clock pin, midway between the early and the late arrival under the block's 5% derates. The mean is taken over the registers that the port budgets count from, which leaves out the SRAMs and the clock gates. The table gives two means. The first counts from an ideal edge behind the ``sky130_fd_sc_hd__buf_4`` that the constraints assume on every input, clock ports included, and is the arrival that the delivered constraints hold. The second counts from an ideal edge at the clock pin, as the timing models do. The difference is the assumed driver's delay into the clock pin and its slower edge. The arrivals belong to the layout, not to the grade, and the hand-off finds the same means for both grades at every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 16 16

   * - Corner
     - ``core_clk`` mean, driven
     - ``core_clk`` registers, driven
     - ``core_clk`` mean at the pin
     - ``ring_clk`` mean, driven
     - ``ring_clk`` mean at the pin
   * - ss_100C_1v60
     - 4.910 ns
     - 4.665 to 5.500 ns
     - 4.470 ns
     - 2.072 ns
     - 1.952 ns
   * - tt_025C_1v80
     - 2.727 ns
     - 2.609 to 3.063 ns
     - 2.501 ns
     - 1.185 ns
     - 1.119 ns
   * - ff_n40C_1v95
     - 1.801 ns
     - 1.711 to 2.012 ns
     - 1.658 ns
     - 0.805 ns
     - 0.761 ns

At ss the ``core_clk`` port registers lie between -0.221 and +0.164 ns of the mean, at tt between -0.101 and +0.101 ns and at ff between -0.068 and +0.069 ns, within 1 ps of release 2.1 (run 034). The clock tree alone keeps them all within the plan's 300 ps at every corner, with no clock change after routing. At every corner the earliest is the readout input register ``u_readout.popped`` and the latest the readout output register ``u_readout.rd_data[0]``. The ``ring_clk`` port registers lie within 0.030 ns of their mean at ss, 0.016 ns at tt and 0.012 ns at ff. Sign-off extracts the block with the same OpenRCX rules, and its clock check in run 044 finds the same registers, with the largest offset 0.220 ns before the mean at ss (``u_readout.popped``), 0.101 ns at tt and 0.068 ns at ff. The register arrivals in the timing of run 045 are the same. That is inside sign-off's limit of 500 ps for a block with macros.

The eight taps of the trunk arrive within 0.105 ns of each other at ss, 0.064 ns at tt and 0.038 ns at ff, inside the plan's 0.15 ns at every corner, in the clock report of revision ``0x04``'s patched layout (``make eco-clock-report ECO=deskew_quiet``). Revisions ``0x02`` and ``0x03`` had 0.106, 0.065 and 0.039 ns. Release 2.1 had 0.106, 0.066 and 0.040 ns (run 034). The port register offsets above already include the spread.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers. Each input is assumed to be driven by ``sky130_fd_sc_hd__buf_4``, and each output to carry 10 fF. The table gives the share of the cycle outside the block, which your logic must meet. It is the same in nanoseconds at both grades, so the block keeps less of each cycle at 3.2 GS/s. The table also gives the time left inside the block at each grade, which is the period less the budget and the setup uncertainty. Every minimum delay is 0, so an input must not change before the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 28 11 25 18 18

   * - Ports
     - Clock
     - Outside the block (functional mode, both grades)
     - Inside the block, 2.8 GS/s
     - Inside the block, 3.2 GS/s
   * - ``lane_data``, ``scan_in[7:0]``
     - ``core_clk``
     - 4.6 ns input delay
     - 6.49 ns
     - 5.06 ns
   * - ``trig_*``, ``ts_*``, ``scan_out[7:0]``
     - ``core_clk``
     - 5.7 ns output delay
     - 5.39 ns
     - 3.96 ns
   * - ``rd_ready``
     - ``core_clk``
     - 5.1 ns input delay
     - 5.99 ns
     - 4.56 ns
   * - ``rd_valid``, ``rd_data``, ``rd_last``
     - ``core_clk``
     - 5.1 ns output delay
     - 5.99 ns
     - 4.56 ns
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 20 ns input or output delay
     - 28.5 ns
     - 28.5 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - No port delay and no hold check
     - 11.428 ns from the pin to the reset synchronizer
     - 10 ns from the pin to the reset synchronizer

In shift and capture mode every port has 20 ns outside the block on the 50 ns tester clocks, and the reset pins are bounded by 50 ns.

The project's constraints give these budgets against the mean arrival, which the sign-off installation computes when they are read. The delivered constraints have the arrival folded in, so they stand alone. The hand-off check fails a delivered file that sources another file, runs anything but SDC commands, uses a variable that it does not set, or names a port, clock or cell that the block lacks. Each input delay is the budget plus the driven mean of its clock at that corner, and each output delay is the budget less it. At ss the ``lane_data`` maximum input delay is therefore 4.6 + 4.910 = 9.510 ns and the ``trig_*`` maximum output delay 5.7 - 4.910 = 0.790 ns, at both grades. One number cannot serve all corners, because the mean of ``core_clk`` falls from 4.910 ns at ss to 1.801 ns at ff. Use the file of the corner that you time, with the same corner's SPEF and Liberty. If you time the block in your own tool with a different driver on its clock pins, count the budgets from the mean at the pin instead and add your driver's delay.

The hand-off timed the block with every delivered file of both grades. Every port group kept positive slack in all three modes. The table gives the worst slacks of the functional mode. The worst setup slacks at 3.2 GS/s are lower by 1.428 ns, the difference between the two periods, and hold is the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Corner
     - Worst setup, 2.8 GS/s
     - Worst setup, 3.2 GS/s
     - Worst hold, both grades
   * - ss_100C_1v60
     - +2.648 ns (``lane_data``)
     - +1.220 ns (``lane_data``)
     - +0.426 ns (trigger outputs)
   * - tt_025C_1v80
     - +4.126 ns (scan outputs)
     - +2.698 ns (scan outputs)
     - +0.200 ns (trigger outputs)
   * - ff_n40C_1v95
     - +4.584 ns (scan outputs)
     - +3.156 ns (scan outputs)
     - +0.102 ns (trigger outputs)

Shift and capture modes have the same worst hold slacks. Sign-off counts each budget from one reference register instead. It applies the 5% derate to that register's arrival, less the credit for the clock path that the register shares with each port register. On the inputs its slacks are therefore about 5% of the mean lower than those of the delivered files (for ``core_clk`` 0.246 ns at ss, 0.136 ns at tt and 0.090 ns at ff). On the outputs they differ by at most 0.159 ns, in either direction.

Timing models against the budgets
---------------------------------

The hand-off holds each model's port arcs to the budgets, counted from the mean at the pin of that corner. For an input, the setup arc plus the maximum input delay must fit in the period less the setup uncertainty, and the minimum input delay must cover the hold arc plus the hold uncertainty. For an output, the clock-to-output plus the maximum output delay must fit in the period less the setup uncertainty, and the early clock-to-output plus the minimum output delay must cover the hold uncertainty. The arcs are read at an ideal clock edge, at the worst data transition up to the pins' limit of 0.75 ns, and with 10 fF on outputs. The table gives the margin of the worst port in each group, setup and hold, at ss, tt and ff. The setup margins of the ``core_clk`` groups are 1.428 ns lower at 3.2 GS/s. The ring groups and every hold margin are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Group
     - Setup margin at 2.8 GS/s, ss / tt / ff (ns)
     - Setup margin at 3.2 GS/s, ss / tt / ff (ns)
     - Hold margin, ss / tt / ff (ns)
   * - Lanes (inputs)
     - 2.437 / 4.308 / 5.025
     - 1.009 / 2.880 / 3.597
     - 0.621 / 0.289 / 0.160
   * - Trigger and timestamp (outputs)
     - 4.123 / 4.746 / 4.987
     - 2.695 / 3.318 / 3.559
     - 0.691 / 0.345 / 0.198
   * - Readout, ``rd_ready``
     - 2.438 / 4.093 / 4.784
     - 1.010 / 2.665 / 3.356
     - 1.143 / 0.545 / 0.320
   * - Readout, outputs
     - 4.470 / 5.186 / 5.481
     - 3.042 / 3.758 / 4.053
     - 1.065 / 0.534 / 0.326
   * - Ring, inputs
     - 20.349 / 24.259 / 25.758
     - 20.349 / 24.259 / 25.758
     - 0.527 / 0.247 / 0.130
   * - Ring, outputs
     - 26.502 / 27.470 / 27.851
     - 26.502 / 27.470 / 27.851
     - 1.088 / 0.549 / 0.337
   * - Scan, inputs
     - 3.920 / 5.071 / 5.528
     - 2.492 / 3.643 / 4.100
     - 0.548 / 0.270 / 0.152
   * - Scan, outputs
     - 3.377 / 4.390 / 4.757
     - 1.949 / 2.962 / 3.329
     - 0.781 / 0.364 / 0.209

The thinnest setup margin is 1.009 ns, on the lanes (``lane_data[17]``) at ss in the 3.2 GS/s grade, with ``rd_ready`` next at 1.010 ns. The thinnest margins overall are hold at ff on the ring inputs (0.130 ns at ``ring_in_data[0]``), then on the scan inputs (0.152 ns at ``scan_in[3]``) and the lanes (0.160 ns at ``lane_data[132]``). Timed on the routed block with the model's own constraints, the hold slack at ff is +0.092 ns on the ring inputs, +0.069 ns on the scan inputs and +0.077 ns on the lanes, against a minimum input delay of 0 from the mean clock arrival at the pin. With the ``sky130_fd_sc_hd__buf_4`` driver that the delivered constraints assume, they rise to +0.220 ns, +0.251 ns and +0.203 ns, and sign-off passes. The check covers the functional constraints only. The reset pins, ``scan_en`` and ``test_mode`` have no port budget and are not part of it.

The flow's ECO on the routed design repairs hold at the inputs. Its first step times the block without a port driver, as the models are timed, and with the fast corner alone loaded, because sign-off times one corner at a time. It puts a delay cell behind the input buffer of every input with less than 0.04 ns of hold at ff, and places the cell at the middle of the buffer's loads. On release 2.1's layout, which revisions ``0x02`` and ``0x03`` keep, the flow's log shows one such input, ``scan_in[5]`` at +0.039 ns, which received a ``sky130_fd_sc_hd__buf_1`` cell and rose to +0.086 ns. The second step then repairs slew and load on the extracted wires at ss and ff. On this layout it found no violation.

Resets
------

Each clock domain has its own reset pin, active low, asserted asynchronously and released through a two-stage synchronizer. The core domain leaves reset at the second ``core_clk`` edge after ``core_rst_n`` rises, and the ring domain at the second ``ring_clk`` edge after ``ring_rst_n`` rises. You can reset one domain alone. A core reset clears the core, while the ring keeps forwarding frames and the RW registers keep their values and take writes. When it ends, the core applies the RW registers as they stand by itself. A ring reset clears the ring node, the RW registers and any command in transfer, while the core keeps its applied configuration and goes on recording and reading out. The full rules are in *Meridian-ACQ interface*, section "Resets", and the reload handshake in *Meridian-ACQ specification*, section "Clocks, modes and resets".

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - Functional
     - 0
     - 0
     - Both reset synchronizers are in the reset paths
   * - Scan shift
     - 1
     - 1
     - Each reset pin clears its domain directly, every clock gate is open, and both clocks come from the tester at up to 20 MHz
   * - Scan capture
     - 1
     - 0
     - Each reset pin clears its domain directly, every flop loads its data input, every clock gate follows its enable, and one clock at a time pulses at up to 20 MHz

Keep ``test_mode`` and ``scan_en`` at 0 in functional operation.

The constraints assume the following test procedure. Shift with both clocks pulsing together. Then give each pattern one capture pulse on one domain only, on ``core_clk`` or on ``ring_clk``, and never on both in the same capture cycle. Change ``scan_en`` only while both clocks are stopped. Within a domain, setup and hold are timed at the 50 ns tester period. Paths between the domains have no hold check in capture mode, because at the last shift edge, which both domains share, every flop takes its scan input, and no capture pulse of one domain meets a launch of the other. Their setup is bounded by one tester period with ``set_max_delay``. A tester program that pulses both clocks in one capture cycle is not covered by these constraints, and the patterns must then mask every flop that takes data from the other domain.

Every flop is a scan flop, and the clock gates take ``scan_en`` on their test enable. There are nine chains, stitched by location, and no chain holds flops of both clocks. The 128 spare flops are on the chains, and the three that revision ``0x02`` took keep their places. Revisions ``0x03`` and ``0x04`` use no spare flop, so the flops in use are still those three and the chains are as in revision ``0x02``. The flow writes the order of every chain to ``build/flow/scan_chains.txt``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Chains
     - Clock
     - Length (flops)
     - Pins
   * - 0 to 7
     - ``core_clk``
     - 1,100 or 1,101
     - ``scan_in[k]`` and ``scan_out[k]`` beside lane *k* on the south edge. The core flops are sorted from west to east and cut into eight equal counts
   * - 8
     - ``ring_clk``
     - 686
     - ``scan_in[8]`` and ``scan_out[8]`` on the west edge

Register ring
-------------

The block is one node of the daisy-chained register ring. Connect the previous node's ``ring_out_valid`` and ``ring_out_data`` to ``ring_in_valid`` and ``ring_in_data``, and this block's ``ring_out_*`` to the next node's inputs. The ring ports are timed against ``ring_clk``, so the nodes on either side must run on the same clock. A frame that the block takes leaves it two ``ring_clk`` cycles later, byte for byte. The host addresses the block by the hop count in byte 0, which every node before it decrements, so the hop count of this block is the number of nodes between the host and the block. The frame format and the rules for frames of the wrong length are given in *Meridian-ACQ interface*, section "Ring".

The ring outputs come straight from registers. The wire from one node to the next, with the sending node's own clock-to-output, must fit in the 20 ns that each side leaves outside the block. After ``ring_rst_n`` rises, the earliest frame that the block takes has its first byte at the fourth ``ring_clk`` edge, and ``ring_in_valid`` must be low at the edge before it.

Host steps
----------

To apply a new configuration:

1. Write the RW registers (TRIGGER, DECIMATION, PRE, POST, TRAINING and SLICE_MAP0 to 7).
2. Write COMMAND with bit 0 (APPLY) set. Other command bits can go with it, and the block executes APPLY first.
3. If the frame returns its error bit, the write was refused because a command was busy or the core was in reset or waiting for its configuration. Send it again later.
4. Read STATUS until bit 1 (command busy) is low. STATUS then shows the effect of the command. Bit 16 (apply refused) shows that the old configuration stays, because ``post`` was 0, ``pre`` + ``post`` exceeded 511, the mode was 3 or the shift exceeded 8. The bit is sticky, so clear it with a CLEAR command (bit 5) before an apply whose outcome you read from it.

After a core reset:

1. Leave the RW registers as the block must start, because the block applies them as they stand. Writes during the reset land in them.
2. Read STATUS until bit 0 (core in reset) and bit 1 are low and bit 9 (core configured) is high. COMMAND writes before then are refused and set bit 19 (command overrun). If bit 16 (apply refused) is set instead of bit 9, the block refused the registers as they stand, stays unconfigured and passes no sample. Correct the RW registers and apply them as above.
3. Send again any command that was in transfer when the reset began, because it was withdrawn. Lane lock, deskew, the record and the readout are lost, so arm a new record.
4. Read LANE_STATUS and STATUS bits 2 (all lanes locked) and 3 (deskew locked) until the lanes and the deskew have locked. From revision ``0x03`` on every lane waits for the configuration, so LANE_STATUS and bit 2 read 0 until the core is configured (bit 9 high), and commas and markers sent before then do not count. Each lane then locks on its second comma at one offset, and the deskew on a later round of markers.

After a ring reset the RW registers hold their reset values, while the core keeps its configuration. Write the RW registers again before the next APPLY, and before any core reset, which would apply them as they stand.
