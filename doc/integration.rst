Meridian-ACQ integration notes
==============================

Meridian-ACQ is a flat hard block on sky130hd, 4,274.57 x 1,438.05 um, that sits as a strip between the SerDes receivers to the south and the timebase and host bridge to the north. It contains about 58,600 placed cells and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, and runs a core clock of 87.5 MHz and a ring clock of 20 MHz. The function of every port is specified in the interface specification (*Meridian-ACQ interface*, section "Ports").

The figures below come from the records in ``runs/``, each named by its run. The views are written by ``make handoff`` from the layout that ``make finish`` builds. The whole sign-off passed on that layout in run 013, from a clean checkout. The block is still not signed off as a whole, because the project's RC correlation misses its bounds (runs 006, 009 and 013). Timing at the SRAMs rests on the macro's typical-only Liberty with a 10% derate, so figures that involve the macros are estimates.

Views
-----

``make handoff`` builds the views into ``build/handoff/`` from the final database and GDS that ``make finish`` leaves in ``build/flow/``. Each view is rebuilt only when the content of its inputs changes, and each is checked as it is written (``make handoff-check`` repeats the checks).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``meridian_acq.gds``
     - Final layout with metal fill and the SRAM layouts merged. Pin shapes stand on the pin datatype (16) and on the drawing datatype (20), with labels on datatype 5
   * - ``meridian_acq.lef``
     - Abstract with every signal pin, the ``VPWR`` and ``VGND`` feed points, antenna gate or diffusion areas on every signal pin, and obstructions on li1 and met1 to met5 over the whole outline
   * - ``meridian_acq_ss_100C_1v60.lib``, ``meridian_acq_tt_025C_1v80.lib``, ``meridian_acq_ff_n40C_1v95.lib``
     - Timing models, one corner each, on that corner's extracted parasitics
   * - ``meridian_acq.v``
     - Routed netlist without fill, tap and decap cells. It keeps the antenna diodes, which the layout contains, and has no supply pins
   * - ``meridian_acq_ss_100C_1v60.spef``, ``meridian_acq_tt_025C_1v80.spef``, ``meridian_acq_ff_n40C_1v95.spef``
     - Parasitics with coupling, extracted with the PDK's OpenRCX rules at max, nominal and min RC respectively
   * - ``meridian_acq_func.sdc``, ``meridian_acq_shift.sdc``
     - The block's constraints for functional and scan shift mode, as delivered. They source the sign-off helper ``/opt/signoff/sdc.tcl`` for the port budgets

Each timing model is written in a session that loads only its own corner, because with several corners loaded every model takes the slow corner's clock-to-output. The constraints for the models are the functional ones without the ``set_driving_cell`` line, so that the port driver's delay is not counted into the arcs and again at the top. ``scan_en`` is left free, so that ``scan_en`` and ``scan_in`` have arcs. ``test_mode`` is held at 0 and is the only port without an arc. The models include the clock insertion delay of each clock port and the block's own derates (5% on cells and wires, 10% on the SRAMs). A derate that you apply to the block's cell at the top therefore counts on top of these.

Outline and pins
----------------

The die is 4,274.57 x 1,438.05 um with its origin at the lower left corner, and the core is inset by about 10 um. Signal pins are 2 um deep on the die edge, on met2 on the south and north edges and on met3 on the west edge. The east edge carries supply feed points only.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``lane_data[40k+39:40k]`` of lane *k*
     - south
     - met2
     - Lane order from west to east, each lane in its own eighth of the edge (lane 0 at x = 68.8 to 465.8, lane 7 at x = 3,809.0 to 4,206.0), about 10.2 um apart
   * - ``scan_in[k]``, ``scan_out[k]``, *k* = 0 to 7
     - south
     - met2
     - Just west and just east of lane *k*'s pins
   * - ``test_mode``, ``core_rst_n``, ``core_clk``, ``scan_en``
     - south
     - met2
     - Middle of the edge, at x = 2,126.8, 2,133.7, 2,140.6 and 2,147.5
   * - ``trig_*``, ``ts_*``
     - north
     - met2
     - Middle of the edge, x = 1,840.7 to 2,192.6, 6.9 um apart
   * - ``rd_last``, ``rd_ready``, ``rd_valid``, ``rd_data``
     - north
     - met2
     - East of the trigger pins, x = 2,199.5 to 2,434.1
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``scan_in[8]``, ``scan_out[8]``
     - west
     - met3
     - y = 179.2 to 322.0 in that order, 6.8 um apart

The block routes signals on met1 to met5 and uses met4 and met5 for its power straps, so you cannot route over it. Reach every pin from outside the outline. The lane pins are placed in lane order so that the receivers' wires do not cross, and the core clock enters between lanes 3 and 4.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the SRAMs (``vccd1`` and ``vssd1``). The grid has met1 rails, 1.6 um met4 straps running north and south and 1.6 um met5 straps running east and west, both every 55.2 um, with met5 straps across every macro joined to its ring. The block must be fed at the ends of its straps on all four edges: the met4 strap ends on the south and north edges and the met5 strap ends on the west and east edges, which the LEF gives as ``VPWR`` and ``VGND`` pin shapes of 1.6 x 1.6 um.

The static drop inside the block was measured by sign-off in run 013, with the supply applied at those feed points, the testbench workload and an assumed 10 mW per SRAM macro. It was 0.81% on ``VPWR`` and 0.77% on ``VGND``.

The limit of 3% per rail applies to the sum of the drops at all levels, because the block's own drop adds to the drop of your grid up to its feed points. Your grid must therefore keep its drop at the feed points within 2.19% on ``VPWR`` and 2.24% on ``VGND``, or less if you keep a margin. If the SRAMs draw more than 10 mW each, the block's share rises and must be measured again.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Clock
     - Functional mode
     - Shift mode
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - 11.428 ns (87.5 MHz)
     - 50 ns
     - 0.343 ns, 0.05 ns (shift: 1.5 ns, 0.05 ns)
   * - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``core_clk``
     - 50 ns
     - 1.5 ns, 0.05 ns

``core_clk`` drives a balanced trunk of eight taps, and its latency to the registers is about 5.7 ns at ss, of which 2.8 ns is the trunk (run 002). In run 008 the port registers were clocked between -0.247 and +0.130 ns of the mean arrival at ss, and sign-off's clocks check passed in runs 010 and 012. The two clocks never meet on a path that needs a phase relation, so you can supply them from unrelated sources.

Port delays count from the mean clock arrival at the block's registers. Each input is assumed to be driven by ``sky130_fd_sc_hd__buf_4``, and each output to carry 10 fF. The table gives the share of the cycle outside the block, which your logic must meet. Every minimum delay is 0.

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

In shift mode every port has 20 ns outside the block on the 50 ns tester clocks, and the reset pins are bounded by 50 ns. In run 013 sign-off found +21.8 ns of setup slack at ss and +0.068 ns of hold slack at ff in shift mode, and +0.068 ns of hold slack at ff in functional mode, with +1.649 ns of setup slack overall.

Reset
-----

Each clock domain has its own reset pin, active low, asserted asynchronously and released through a two-stage synchronizer, so the core domain leaves reset at the second ``core_clk`` edge after ``core_rst_n`` rises and the ring domain at the second ``ring_clk`` edge after ``ring_rst_n`` rises. Both clocks must run for a release to take effect. You can reset one domain alone. What each reset clears, and what the other domain keeps, is given in the interface specification (*Meridian-ACQ interface*, section "Resets").

After a core reset the block applies the RW registers as they stand by itself, and refuses COMMAND writes until that apply has executed. Host software should therefore wait for STATUS bit 1 to fall and bit 9 to rise before it sends the next command. A command that was in transfer when the core reset began is withdrawn and must be sent again.

Scan and test modes
-------------------

Every flop is a scan flop, and the clock gates take ``scan_en`` on their test enable. There are nine chains, stitched by location. Chains 0 to 7 hold the core domain's flops, sorted from west to east and cut into eight equal counts, and chain *k* enters at ``scan_in[k]`` and leaves at ``scan_out[k]`` beside lane *k*. Chain 8 holds the ring domain and uses the west-edge pins. No chain holds flops of both clocks. The flow writes the length and order of every chain to ``build/flow/scan_chains.txt``.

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

The constraints cover these two modes only. Capture (``test_mode`` at 1 with ``scan_en`` at 0) has no constraints of its own. Keep ``test_mode`` and ``scan_en`` at 0 in functional operation.
