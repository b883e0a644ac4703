Meridian-ACQ integration notes
==============================

Meridian-ACQ is a flat hard block on sky130hd, 4,274.57 x 1,438.05 um, that sits as a strip between the SerDes receivers to the south and the timebase and host bridge to the north. It contains eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and 58,335 standard cells besides fill, tap and decap cells, and runs a core clock of 87.5 MHz and a ring clock of 20 MHz. The function of every port is specified in *Meridian-ACQ interface*, section "Ports".

Unless a run is named, the figures below come from ``make handoff`` on the layout of release 1.2 (commit ``a5c879a``) and of its sign-off run. That run, run 025, built the same final DEF from a clean checkout of the commit, and the sign-off figures come from it. The block is not signed off as a whole, because the project's RC correlation misses its bounds (runs 006, 009, 015, 017, 022 and 025). Timing at the SRAMs rests on the macro's typical-only Liberty with a 10% derate, so every figure that involves the macros is an estimate.

Views
-----

``make handoff`` builds the views into ``build/handoff/`` from the final database and GDS that ``make finish`` leaves in ``build/flow/``. Each view is rebuilt only when the content of its inputs changes and is checked as it is written. ``make handoff-check`` repeats every check.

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
     - Timing model at ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``, on that corner's extracted parasitics. Its header and its ``comment`` attribute mark it as an estimate
   * - ``meridian_acq.v``
     - Routed netlist without fill, tap and decap cells. It keeps the antenna diodes, which the layout contains, and has no supply pins
   * - ``meridian_acq_CORNER.spef``
     - Parasitics with coupling, extracted with the PDK's OpenRCX rules at max, nominal and min RC for ss, tt and ff
   * - ``meridian_acq_MODE_CORNER.sdc``
     - The block's constraints for functional (``func``), scan shift (``shift``) or scan capture (``capture``) mode at one corner, with the port delays resolved against that corner's clock arrival. They source nothing

Each timing model is written in a session that loads only its own corner, because with several corners loaded every model takes the slow corner's clock-to-output. The constraints for the models are the functional ones without ``set_driving_cell``, so that the port driver's delay is not counted into the arcs and again at the top. ``scan_en`` is left free, so that ``scan_en`` and ``scan_in`` have arcs. ``test_mode`` is held at 0 and is the only port without an arc. The models include the clock insertion delay of each clock port and the block's own derates (5% on cells and wires, 10% on the SRAMs). A derate that you apply to the block's cell at the top therefore counts on top of these.

No port arc of the models passes through an SRAM, because every port meets a register inside the block. The minimum period and pulse width of ``core_clk`` in the models include the macros' paths, and are estimates like every timing figure of the macros.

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

The block's own static drop may take at most 3% of the supply on each rail. Sign-off measured 0.81% on ``VPWR`` and 0.77% on ``VGND`` in run 025, with the supply applied at the feed points, the testbench workload and an assumed 10 mW per SRAM macro. In a hierarchy the drops add, because the block's own drop comes on top of the drop of your grid up to the feed points. The drop of your grid at the feed points plus the block's share must therefore stay within the chip's budget. With the measured figures your grid may use the chip's budget less 0.81% on ``VPWR`` and less 0.77% on ``VGND``. If you plan with the block's full share, it may use the chip's budget less 3%. If the SRAMs draw more than 10 mW each, the block's drop rises and must be measured again.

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
     - 11.428 ns (87.5 MHz)
     - 50 ns
     - 0.343 ns, 0.05 ns (shift and capture: 1.5 ns, 0.05 ns)
   * - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``core_clk``
     - 50 ns
     - 1.5 ns, 0.05 ns

``core_clk`` drives a balanced trunk of eight taps with a tree below each tap, and ``ring_clk`` has its own small tree at the west end. The two clocks never meet on a path that needs a phase relation, so you can supply them from unrelated sources.

The latency of a register is the arrival of the rising clock edge at its clock pin, midway between the early and the late arrival under the block's 5% derates. The mean is taken over the registers that the port budgets count from, which leaves out the SRAMs and the clock gates. The table gives two means. The first counts from an ideal edge behind the ``sky130_fd_sc_hd__buf_4`` that the constraints assume on every input, clock ports included, and is the arrival that the delivered constraints hold. The second counts from an ideal edge at the clock pin, as the timing models do. The difference is the assumed driver's delay into the clock pin and its slower edge.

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
     - 4.790 ns
     - 4.555 to 5.299 ns
     - 4.358 ns
     - 2.401 ns
     - 2.281 ns
   * - tt_025C_1v80
     - 2.669 ns
     - 2.513 to 2.959 ns
     - 2.449 ns
     - 1.368 ns
     - 1.302 ns
   * - ff_n40C_1v95
     - 1.765 ns
     - 1.655 to 1.951 ns
     - 1.626 ns
     - 0.915 ns
     - 0.871 ns

At ss the ``core_clk`` port registers lie between -0.228 and +0.201 ns of the mean, at tt between -0.131 and +0.094 ns and at ff between -0.083 and +0.058 ns. The clock tree alone keeps all 420 of them within the plan's 300 ps at every corner, with no clock change after routing. The earliest are lane input registers at every corner. The ``ring_clk`` port registers lie within 0.010 ns of their mean at every corner. Sign-off extracts the block with the same OpenRCX rules and finds the same largest offset, on the same lane 1 input register, 0.228 ns before the mean at ss, 0.131 ns at tt and 0.083 ns at ff. That is inside its limit of 500 ps for a block with macros.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers. Each input is assumed to be driven by ``sky130_fd_sc_hd__buf_4``, and each output to carry 10 fF. The table gives the share of the cycle outside the block, which your logic must meet. Every minimum delay is 0, so an input must not change before the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Clock
     - Outside the block (functional mode)
   * - ``lane_data``, ``scan_in[7:0]``
     - ``core_clk``
     - 4.6 ns input delay
   * - ``trig_*``, ``ts_*``, ``scan_out[7:0]``
     - ``core_clk``
     - 5.7 ns output delay
   * - ``rd_ready``
     - ``core_clk``
     - 5.1 ns input delay
   * - ``rd_valid``, ``rd_data``, ``rd_last``
     - ``core_clk``
     - 5.1 ns output delay
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 20 ns input or output delay
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - 11.428 ns from the pin to the reset synchronizer, no hold check

In shift and capture mode every port has 20 ns outside the block on the 50 ns tester clocks, and the reset pins are bounded by 50 ns.

The project's constraints give these budgets against the mean arrival, which the sign-off installation computes when they are read. The delivered constraints have the arrival folded in, so they stand alone. The hand-off check fails a delivered file that sources another file, runs anything but SDC commands, uses a variable that it does not set, or names a port, clock or cell that the block lacks. Each input delay is the budget plus the driven mean of its clock at that corner, and each output delay is the budget less it. At ss the ``lane_data`` maximum input delay is therefore 4.6 + 4.790 = 9.390 ns and the ``trig_*`` maximum output delay 5.7 - 4.790 = 0.910 ns. One number cannot serve all corners, because the mean of ``core_clk`` falls from 4.790 ns at ss to 1.765 ns at ff. Use the file of the corner that you time, with the same corner's SPEF and Liberty. If you time the block in your own tool with a different driver on its clock pins, count the budgets from the mean at the pin instead and add your driver's delay.

The hand-off timed the block with every delivered file. Every port group kept positive slack in all three modes, with worst setup slacks of +2.007 ns at ss and +3.955 ns at tt (both ``rd_ready``) and +4.535 ns at ff (scan outputs), and worst hold slacks of +0.574 ns at ss, +0.320 ns at tt and +0.193 ns at ff (lane inputs at every corner). These are the functional mode's figures, and shift and capture modes have the same worst hold slacks. Sign-off counts each budget from one reference register instead. It applies the 5% derate to that register's arrival, less the credit for the clock path that the register shares with each port register. On the inputs its slacks are therefore 5% of the mean lower than those of the delivered files (for ``core_clk`` 0.239 ns at ss, 0.133 ns at tt and 0.088 ns at ff). On the outputs they differ by at most 0.154 ns, in either direction.

Timing models against the budgets
---------------------------------

The hand-off holds each model's port arcs to the budgets, counted from the mean at the pin of that corner. For an input, the setup arc plus the maximum input delay must fit in the period less the setup uncertainty, and the minimum input delay must cover the hold arc plus the hold uncertainty. For an output, the clock-to-output plus the maximum output delay must fit in the period less the setup uncertainty, and the early clock-to-output plus the minimum output delay must cover the hold uncertainty. The arcs are read at an ideal clock edge, at the worst data transition up to the pins' limit of 0.75 ns, and with 10 fF on outputs. The table gives the margin of the worst port in each group, setup and hold, at ss, tt and ff.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Group
     - Setup margin, ss / tt / ff (ns)
     - Hold margin, ss / tt / ff (ns)
   * - Lanes (inputs)
     - 3.585 / 4.941 / 5.454
     - 0.466 / 0.265 / 0.147
   * - Trigger and timestamp (outputs)
     - 3.111 / 4.282 / 4.678
     - 1.604 / 0.798 / 0.479
   * - Readout, ``rd_ready``
     - 1.811 / 3.756 / 4.661
     - 1.010 / 0.443 / 0.240
   * - Readout, outputs
     - 4.070 / 5.044 / 5.353
     - 1.221 / 0.606 / 0.368
   * - Ring, inputs
     - 21.780 / 24.849 / 26.077
     - 1.049 / 0.560 / 0.338
   * - Ring, outputs
     - 25.671 / 26.991 / 27.536
     - 2.275 / 1.192 / 0.742
   * - Scan, inputs
     - 4.233 / 5.237 / 5.662
     - 0.590 / 0.273 / 0.170
   * - Scan, outputs
     - 3.173 / 4.258 / 4.668
     - 0.966 / 0.469 / 0.279

The thinnest margins are hold at ff on the lanes (0.147 ns at ``lane_data[150]``) and on the scan inputs (0.170 ns at ``scan_in[0]``). Timed on the routed block with the model's own constraints, the hold slack at ff is +0.089 ns on the scan inputs and +0.080 ns on the lanes, against a minimum input delay of 0 from the mean clock arrival at the pin. With the ``sky130_fd_sc_hd__buf_4`` driver that the project's constraints assume, they rise to +0.205 ns and +0.193 ns, and sign-off passes. The check covers the functional constraints only. The reset pins, ``scan_en`` and ``test_mode`` have no port budget and are not part of it.

The flow's ECO on the routed design repairs hold at the inputs. Its first step times the block without a port driver, as the models are timed, and with the fast corner alone loaded, because sign-off times one corner at a time. It puts a delay cell behind the input buffer of every input with less than 0.04 ns of hold at ff, and places the cell at the middle of the buffer's loads. On this layout that was 47 inputs (41 ``lane_data`` bits and 6 ``scan_in`` bits, the worst ``scan_in[1]`` at -0.058 ns), which received 39 ``sky130_fd_sc_hd__buf_1`` and 8 ``sky130_fd_sc_hd__dlygate4sd1_1`` cells. The second step then repairs slew and load on the extracted wires at ss and ff.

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

Every flop is a scan flop, and the clock gates take ``scan_en`` on their test enable. There are nine chains, stitched by location, and no chain holds flops of both clocks. The flow writes the order of every chain to ``build/flow/scan_chains.txt``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Chains
     - Clock
     - Length (flops)
     - Pins
   * - 0 to 7
     - ``core_clk``
     - 1,086 or 1,087
     - ``scan_in[k]`` and ``scan_out[k]`` beside lane *k* on the south edge. The core flops are sorted from west to east and cut into eight equal counts
   * - 8
     - ``ring_clk``
     - 666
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
2. Read STATUS until bit 0 (core in reset) and bit 1 are low and bit 9 (core configured) is high. COMMAND writes before then are refused and set bit 19 (command overrun).
3. Send again any command that was in transfer when the reset began, because it was withdrawn. Lane lock, deskew, the record and the readout are lost, so arm a new record.

After a ring reset the RW registers hold their reset values, while the core keeps its configuration. Write the RW registers again before the next APPLY, and before any core reset, which would apply them as they stand.
