Meridian-ACQ specification
==========================

Meridian-ACQ is the sample reassembly block of the acquisition ASIC. Eight converter slices deliver their samples over eight 8b/10b lanes. The block aligns and decodes the lanes, removes their skew, puts the 32 samples of each cycle in time order, triggers on them, decimates them and records them in eight SRAM banks, from which a 32-bit valid/ready port reads the record back. It runs at 87.5 MHz, so that 32 samples a cycle make 2.8 GS/s, and the same layout also runs at 100 MHz as a 3.2 GS/s speed grade. It is one flat block on sky130hd, closed at ss, 1.60 V, 100 C with on-chip variation. Configuration arrives over a daisy-chained register ring at 20 MHz.

What is seen at the ports and registers is specified in *Meridian-ACQ interface*. The lane coding follows the reference document "SATA protocol working model", sections "Speeds, 8b/10b, and the clock that falls out of them" and "The link layer: scrambling, CRC and primitives", with the scrambler polynomial and the word format given in *Meridian-ACQ interface*, section "Lanes".

Data flow
---------

Register stages are counted from the edge that captures the latest lane's word (n).

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Stages
   * - ``lane_unit`` x8
     - Input register, comma search over the 40 offsets of the previous and current word, lock after two commas at one offset, barrel select, four 8b/10b decoders chained through the running disparity, descrambler, training check and marker detect
     - n to n+2
   * - ``deskew_buffer`` x8, ``deskew_control``
     - ``DESKEW_DEPTH`` words per lane. A lane's write pointer restarts at its marker, and one read pointer for all lanes starts when the latest marker is written
     - n+3, n+4
   * - ``sample_crossbar``
     - Byte-wide 32x32 crossbar under the slice map
     - n+5, n+6
   * - ``trigger_unit``
     - 64 comparators, a prefix of the last event before each position, the one-mux armed loop, first fire, port registers, and a pipelined divider for the timestamp fraction. Level and slope travel with each word, and every apply that takes effect disarms the loop
     - n+7 to n+9, ts at n+19
   * - ``decimator``
     - Pass, pick or average by 2^k, packing into 32-sample words, and the trigger tag carried with its word, together with the input location of the fire and of the output word
     - 3
   * - ``write_unit``
     - Record controller, rotation by the trigger position, one write register set per bank
     - 2
   * - ``sram_bank`` x8
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``. Port 0 writes, port 1 reads
     - macro
   * - ``readout_unit``
     - Per-bank read registers, capture at each macro's ``dout1``, two gather stages, an 8-entry FIFO with credit-based issue, and the end word of an abandoned readout
     - 4
   * - ``ring_node``, ``config_regs``, ``status_regs``
     - Ring protocol, registers in the ring domain, the apply image, and the command and snapshot handshakes to the core
     - ring domain
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - Wrappers of ``sdlclkp``, two ``dfrtp``, and the reset synchronizer
     -

The trigger path has one loop that must close in a cycle: the armed state that carries from word to word. It is written as ``armed <= any_event ? last_event_value : armed``, so the loop holds one multiplexer. Every firing decision ``fire[i] = above[i] & (event_before[i] ? value_before[i] : armed)`` uses registered inputs only.

New trigger settings reach the thresholds one cycle after the core commits an apply. The same cycle clears the armed state, so the first word compared with the new thresholds starts disarmed, and an armed state left by the old level cannot fire against the new one (with the old level at 100 and the input constant at 80, a new level of 60 would otherwise fire at once and divide by zero in the interpolator). The level and slope then travel with each word to the interpolator, so that a word found under the old settings is also interpolated with them.

Trigger latency
~~~~~~~~~~~~~~~

The requirement is at most 12 cycles from the latest lane's word to ``trig_valid`` at the north edge.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - n
     - Lane input register
   * - n+1
     - Aligned word, or at n+2 for a word that starts at bit offset 0, which moves every later register one edge later
   * - n+2
     - Decoded, descrambled and checked word
   * - n+3
     - Deskew entry written
   * - n+4
     - Deskew read register (latest lane)
   * - n+5
     - Crossbar input register
   * - n+6
     - Crossbar output register
   * - n+7
     - Above and below flags
   * - n+8
     - Armed state, first fire
   * - n+9
     - ``trig_valid`` and ``trig_position`` port registers

That is 9 cycles after the capture edge and 10 after the word is presented, or 10 and 11 when the latest lane's word starts at bit offset 0. Such a word is complete only once it has become the previous word, because the lane searches offsets 0 to 39 of the previous and the current word. The testbench asserts the bound on every trigger.

Trigger tag and record
~~~~~~~~~~~~~~~~~~~~~~

A decimated word leaves the decimator 1 to 2^k cycles after the trigger decision, depending on the phase of the input word. The decision therefore joins its word inside the decimator as a tag (flag and decimated position), and the packer carries the tag to the output word that holds the trigger sample. The write unit acts on the tag and on nothing else, so every ratio and every phase pairs the trigger with the right word.

The tag also carries where the trigger lies in the input: the ``ts_word`` index and position of the earliest fire of the output word, and the index of the output word's first input word. The descriptor stores the fire's pair, or for a forced trigger the first input word and position 0. A periodic input fires many times while a record fills, and the position alone repeats (every fourth fire at a period of 280 samples) and means something else under decimation, so the host needs the pair to pick the record's timestamp.

The write unit holds the previous output word. After the trigger word at address A it writes the previous word's samples from the trigger position on, followed by the current word's first samples, so the trigger sample is sample 0 of bank 0 at T = A+1. Because the trigger word takes two addresses, a record holds at most 511 words (16,352 samples plus the duplicated part), and an apply needs pre + post <= 511 and post >= 1.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation
   * - Core clock
     - 2.8 GS/s / 32 samples = 87.5 MHz, 11.428 ns; 3.2 GS/s / 32 = 100 MHz, 10 ns
   * - Lane rate
     - 40 bits x 87.5 MHz = 3.5 Gb/s per lane (4.0 Gb/s at 100 MHz), 4 samples per word
   * - Record
     - 511 words x 32 samples = 16,352 samples, in 8 x 512 x 32 bits
   * - Deskew
     - ``DESKEW_DEPTH`` words per lane correct ``DESKEW_DEPTH`` - 2 words of skew. Each step of the depth costs about 500 cells
   * - ``DESKEW_DEPTH``
     - 4, the depth that comes nearest the planned 40,000 cells (synthesis gave 40,840 cells at 4 and 44,821 at 12, run 001)
   * - Correctable skew
     - 2 words, or 80 unit intervals at 3.5 Gb/s
   * - Marker spacing
     - At least ``DESKEW_DEPTH`` + skew words between one lane's markers while the deskew acquires, so 6 words at the largest skew
   * - Cells
     - About 41,000. The planned size of 40,000 is corrected to this, because the design is still over it with the depth at its lower limit

Timing budget
-------------

The block has two speed grades from one layout. The 2.8 GS/s grade is the specification's, and the 3.2 GS/s grade runs the same die at a core clock of 100 MHz. The layout is built at the 3.2 GS/s constraints and signed off at both. The port budgets are the same in nanoseconds at both grades, because the neighbours' delays do not shrink with this block's clock, so the block keeps less of each cycle at 3.2 GS/s. All figures are at ss, 1.60 V, 100 C, with 5% on-chip variation on cells and wires and 10% on the SRAMs, whose Liberty is typical only.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 2.8 GS/s
     - 3.2 GS/s
   * - Core period
     - 11.428 ns (87.5 MHz)
     - 10.000 ns (100 MHz)
   * - Setup uncertainty
     - 0.343 ns (3%)
     - 0.343 ns, the least that the specification's limits allow on ``core_clk`` (3% would be 0.300 ns)
   * - Setup margin at synthesis, placement, after clock tree, routed (15%, 10%, 5% and 0 of the period)
     - 1.714, 1.143, 0.571 and 0 ns
     - 1.500, 1.000, 0.500 and 0 ns
   * - Lane input to the first register, less setup and clock skew
     - 11.428 - 4.6 - 0.343 = 6.49 ns
     - 10.000 - 4.6 - 0.343 = 5.06 ns
   * - Last register to ``trig_*`` and ``ts_*``
     - 11.428 - 5.7 - 0.343 = 5.39 ns
     - 10.000 - 5.7 - 0.343 = 3.96 ns
   * - Last register to ``rd_*``, and ``rd_ready`` to the first register
     - 11.428 - 5.1 - 0.343 = 5.99 ns
     - 10.000 - 5.1 - 0.343 = 4.56 ns
   * - Ring ports
     - 50 - 20 - 1.5 = 28.5 ns
     - 28.5 ns
   * - SRAM ``dout1`` to the capture register, launched from the falling edge
     - about 4.5 ns of the half cycle for the wire
     - about 3.8 ns
   * - Trigger flag at the north edge
     - 12 cycles, 137 ns
     - 12 cycles, 120 ns
   * - Hold uncertainty
     - 50 ps in every mode, at ss and ff
     - 50 ps in every mode, at ss and ff

Port budgets count from the mean clock arrival at the registers, with ``-min 0``. Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output carries 10 fF.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - Case analysis
     - Uncertainty (hold, setup)
   * - ``func``
     - 11.428 ns (2.8 GS/s) or 10 ns (3.2 GS/s)
     - 50 ns, asynchronous
     - ``test_mode`` = 0, ``scan_en`` = 0
     - 0.05, 0.343 ns (core), 0.05, 1.5 ns (ring)
   * - ``shift``
     - 50 ns
     - 50 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
     - 0.05, 1.5 ns
   * - ``capture``
     - 50 ns
     - 50 ns
     - ``test_mode`` = 1, ``scan_en`` = 0
     - 0.05, 1.5 ns

The two clocks never share a scan chain, so the domains stay asynchronous in every mode. Crossings are single-bit levels through two-stage synchronizers, or held data qualified by such a level. They are bounded in the constraints by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, never by clock groups.

The tester shifts the chains with both clocks pulsing together. Each pattern then gets one capture pulse on one domain only, on ``core_clk`` or on ``ring_clk`` but never both in the same capture cycle. ``scan_en`` changes only while both clocks are stopped. Within a domain the capture edge launches and captures, so setup and hold are timed at 50 ns. No capture edge of one domain coincides with a launch of the other that it takes through a functional input, because at the last shift edge, which both domains share, every flop takes its scan input. Paths between the domains therefore have no hold check in capture mode, and their setup is bounded by one tester period.

Each reset passes through a reset synchronizer with asynchronous assertion and a two-stage release, bypassed when ``test_mode`` is 1. What a reset of one domain alone does is given in *Meridian-ACQ interface*, section "Resets".

The apply handshake carries the configuration. A COMMAND write copies the ring-side registers into an apply image, which no reset clears and which holds still while the request is high. The request and acknowledge are four-phase levels. The core loads the image into a shadow set and commits it only if the synchronized request is still high two core cycles after the load, so a ring reset during an apply leaves the old configuration in force. Core status reaches the ring through a continuous snapshot handshake of the same kind.

A request can stand across a core reset, and its image was taken before the registers that the ring wrote during the reset. The core therefore leaves reset in a reload state and raises a level that asks for its configuration. The ring side withdraws any request that the core has not acknowledged, copies the registers again, and raises a fresh apply request together with an answer level. The core takes a request only while it sees the answer, and only once it has seen the answer low after its reset, so every answer that it takes was raised after the reset. COMMAND writes are refused until the reload has executed, so no accepted command is ever withdrawn.

The answer synchronizer in the core is cleared by the reset, so the core counts the answer as low from its first cycle. The ring side drops the answer at the third ``ring_clk`` edge after the core reset begins, and only a core reset that lasts longer than that is sure to be answered afresh. A shorter one that lands between the ring side's copy and the core's load lets the core take the copy made before it. The minimum length of a core reset in *Meridian-ACQ interface*, section "Resets", covers this.

Each handshake waits for the other side at every step, so the block does not depend on the ratio of the two clocks, as long as ``ring_rst_n`` stays low for the two ``core_clk`` cycles that *Meridian-ACQ interface*, section "Core clock and core reset", requires. ``core_clk`` can run far below ``ring_clk`` at bring-up and can stop during a core reset, within the limits of *Meridian-ACQ interface*, section "Resets". With a slow core clock the ring side takes several steps between two core edges. The answer level also keeps the ring side from withdrawing its own fresh request. Without it the request would fall one ring cycle after it rose, and a core clock of 40 MHz or less could not see it at the load and again two cycles later, so the automatic APPLY would never execute and every command would stay refused.

Memories
--------

Bank *b* holds samples 4b to 4b+3 of each record word, so one address of all eight banks is one 32-sample word. Every bank is written in the same cycle at one address. Recording and readout never overlap, so a read never targets the address being written. The readout reads one bank per cycle through port 1 and sustains one 32-bit word per cycle.

A STOP during a readout ends the bank reads at once. Once the reads in flight have landed, the FIFO is emptied, but the port keeps the word that it offers until the host takes it, and then sends an end word (zero data, ``rd_last`` high) unless that word was the last. The banks are free from that point, so an ARM is accepted while the port still holds its words, and a host that never takes them cannot block recording.

Floorplan
---------

Utilization is (standard cell area + macro area) / core area, from the synthesized netlist before scan, and starts at 45%. The eight macros take 8 x 683.1 x 416.54 um = 2.28 mm2. With about 0.5 mm2 of cells the core is about 6.2 mm2, so the 3:1 core is about 4,300 x 1,435 um. The outline is recomputed from the synthesized netlist.

::

   north: rd_*, trig_*, ts_* (middle)
   +----------------------------------------------------------------+
   | readout band: capture of the upper banks, gather, FIFO         |
   |     [bank 4]  ch  [bank 5]  ch  [bank 6]  ch  [bank 7]         |
   | channel: capture of the lower banks, write registers (upper)   |
   |     [bank 0]  ch  [bank 1]  ch  [bank 2]  ch  [bank 3]         |
   | write registers of the lower banks                             |
   | deskew x8 | crossbar, trigger, decimator, write unit (middle)  |
   | lane 0 | lane 1 | lane 2 | lane 3 | lane 4 | lane 5 | lane 6 | lane 7 |
   +----------------------------------------------------------------+
   south: lane_data in lane order, core_clk and core_rst_n in the middle
   west: ring ports

As built (runs 004 and 008), the die is 4,274.6 x 1,438.1 um and the core 4,254.1 x 1,417.1 um (3.00:1), at 45.0% starting utilization from the frozen netlist. These figures are fixed in the flow settings. The south band is 477 um high, the channel between the macro rows 66.5 um and the north band 40 um. The columns stand at x = 237, 1,243, 2,346 and 3,352 um, so the channels are 226 um at each end, 323 um beside the middle one and 420 um in the middle.

The macros stand in two rows of four, all R0, so port 0 faces south to the datapath and port 1's data faces north to the readout. Vertical channels of at least 60 um separate the columns. The lanes' 256 bits converge on the middle of the south band, and the rotator's 256 bits fan out again to the banks, so the south band's horizontal tracks on met3 and met5 carry about 600 crossing wires. Soft placement blockages keep random logic out of the channel mouths. Over the macros, met5 carries only the power straps: signal wires there extracted far below the pre-route estimate, so a routing obstruction on met5 sends them into the channels and bands.

The placer draws the lane units towards the middle of the south band rather than leaving each under its pins, because most of their loads sit in the middle third. Placement regions that held each lane in its slot were tried (run 007). They lengthened the wires by 10%, brought back global-route overflow at the middle channel and pushed one lane input register past the port-register skew limit, so they are not used.

Clock, power and scan
---------------------

``core_clk`` enters at the south middle and drives a placed, balanced binary trunk of ``clkbuf_16`` (middle, quarters, eighths) with matched wires, so that all eight taps arrive within 0.15 ns at ss. A chained trunk would clock the end lanes about 1.1 ns after the middle ones, against the 300 ps limit for port registers. The tree builder builds the leaves under each tap, with the SRAM clock pins balanced to the flops, and clock buffers between each tap and its tree bring the taps' mean arrivals within 0.15 ns of each other. The tree step prices its wires by the OpenRCX rules of ss, because the nets that climb the channels between the macros extract 20 to 50% above the layer-RC estimate, while the compact trees beside the trunk do not. On that pricing the port registers stand within -0.209 to +0.150 ns of the mean at ss before routing, and within -0.220 to +0.164 ns once routed and extracted, with no clock change after routing (run 034). The clock nets above the leaves are routed on met4 and met5. Left to choose, the router gave the trunk's west half slower layers than its east half, 0.1 ns slower against the estimate with the same lengths, and the taps spread 0.155 ns at ss (run 028). With the layer range the taps, 0.061 ns apart before routing, spread 0.106 ns once routed at ss (run 034). ``ring_clk`` has its own small tree at the west end.

The power grid has met1 rails, met4 vertical and met5 horizontal straps, and met5 straps across every macro joined to its met4 ring. The block is fed at the ends of its met4 and met5 straps on the four edges. Static drop must stay within 3% per rail with 10 mW per SRAM.

Scan flops replace the flops after the floorplan (``sdfrtp`` for flops with reset, ``sdfxtp`` for the rest) and are stitched by location after global placement. Chains 0 to 7 cover the core domain: the core flops are sorted along x and cut into eight equal counts, because the middle third holds far more flops than an end eighth. Chain 8 is the ring domain. No chain ends on a synchronizer's first stage. ``sdlclkp`` clock gates take ``scan_en`` on their test enable.

Spare cells and revision
------------------------

The block carries spare cells in its base layers, so that a fault found after the masks are made can be mended by a change of metal and via layers alone. None of them serves today's function. They are chosen for the changes that the control logic would need, in the ring node, the register and status path, the command transfer, the trigger control, the record controller, the readout and the lane units, and not for the 256-bit datapath, whose width no spare pool could follow.

Each group holds the 18 cells below, 158.9 um2 in all. A new flag needs a flop and a gate, a counter bit a flop, an XOR and a carry gate, a new state a flop and an AND-OR-invert or OR-AND-invert, a gated condition a NAND or NOR, and a select a multiplexer. The flops are of the kind that the control registers use. The buffer drives a new net across a unit, the delay cell mends a hold miss that an ECO makes, and the diode mends an antenna fault on a rerouted net, since a metal-only change can add neither.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sdfrtp_1``
     - 2
     - flag, state or counter bit
   * - ``nand2_1``, ``nor2_1``
     - 2 each
     - gated condition
   * - ``inv_2``
     - 2
     - inversion, polarity
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - next-state term
   * - ``mux2_1``
     - 2
     - select, hold
   * - ``xor2_1``, ``xnor2_1``
     - 1 each
     - counter bit, compare
   * - ``buf_4``
     - 1
     - new net across a unit
   * - ``dlygate4sd3_1``
     - 1
     - hold
   * - ``diode_2``
     - 1
     - antenna
   * - ``conb_1``
     - 1
     - ties the group's inputs

The plan provides for up to about 16 metal-only fixes in one revision, each of up to three flops, possibly in both clock domains, and up to ten gates within about 200 um of the registers that it touches. A new sticky status flag, for example, takes a flop in ``status_sticky`` and one in ``snapshot`` on ``core_clk``, one in ``view`` on ``ring_clk``, and about nine gates. That needs groups near every cluster of control registers, of both domains, rather than a large pool in one place. 64 groups are placed, 54 on ``core_clk`` and 10 on ``ring_clk``, 1,152 cells and 10,170 um2, or 1.6% of the 637,800 um2 of placed standard cells of release 2.0 (fill, decap and tap cells not counted). The outline stays as it is.

The groups are created in the layout after global placement, so that synthesis, coverage and mutants never see them, and they are placed by query. The control registers are the registers of buses of at most 16 bits, every register of the ring node and the configuration and status units, and the registers at the ``trig_*``, ``ts_*`` and ``rd_*`` ports. Those of each clock, traced through the clock gates to ``core_clk`` or ``ring_clk``, are clustered into that clock's groups, so that groups lie denser near the control units. A group is placed at its cluster's centre, moved to the nearest free rows outside the clock trunk's row band, the channel mouths, the channels between the macros and the macros' halos, and fixed there. Combinational spares and the tie nets are set dont_touch. The spare flops stay free of dont_touch, because the tree builder cannot connect a dont_touch flop, and their fixed placement keeps them in place.

Every input is tied through the group's ``conb_1`` (``RESET_B`` high, the others low), so that a metal change frees it, and every logic output is open. The spare flops are clocked by their group's clock, so that the tree builder hangs them on a leaf of the right domain. An ECO that uses one then changes nothing in the tree, and its hold is timed against the leaf that already clocks it. The cost is one flop's clock pin on a leaf for each of the 128 spare flops, and the 1,152 spares draw 0.58 mW at tt with the default activity (run 034). They are created ahead of the scan chains and stitched into them with the other flops, with ``SCE`` on ``scan_en``, so that a spare flop that an ECO puts into use is already tested by scan. The gates that an ECO uses are tested only through the flops around them.

The ID register's low byte is the block's revision. Each of its eight bits comes from a ``conb_1`` behind the ``revision_tie`` wrapper, whose ``HI`` or ``LO`` output is wired to the read path. The cells are kept through synthesis and layout (dont_touch from the floorplan on, ahead of the tie fanout repair), and placement puts them beside the ring node's register read multiplexer that they feed. A new revision moves a bit's wire from one output to the other in metal. The value is ``0x01``. The testbench checks the whole ID word, so a revision ECO also carries a test patch with the new value.

A metal-only ECO keeps the base layers of the released layout. Its connection changes are written as a list beside its RTL patch, because no tool derives a metal-only patch from RTL. The ECO stage applies the list to the released routed design on the nearest free spare of each kind and clock, or on a spare that the list names, frees the spare's tie connections, and routes only the changed nets, with every other wire held. It records the spares that it chose, and a later ECO starts from the database of the one before. Its own sign-off configuration keeps the base layers, pins, pin order, outline and clock tree of the release and proves the result equal to the patched RTL.

Revision 0x02: level crossed
----------------------------

Revision ``0x02`` adds STATUS bit 22, level crossed, as a metal-only change on release 2.1's base layers. It tells the host whether the programmed level and hysteresis see the signal at all, with no record armed. The flag is a core sticky flag like apply refused or deskew error. It is set at the end of every core cycle in which ``trig_valid`` is high, whether or not a record is armed or running, and it is cleared by the CLEAR command and by the core reset. A CLEAR takes effect at the end of its execute cycle, one cycle after the core decides to execute, and a ``trig_valid`` in the execute cycle itself sets the flag again, as for the other sticky flags, so a crossing after the clear is never lost. The interface defines the execute cycle and gives the offset of 4 cycles from an ARM's execute cycle to the ``trig_valid`` of a crossing in its first record word, so that a host, and the testbench, can place a crossing against a CLEAR sent with an ARM. It is kept through a ring reset, and it reaches the ring side through the status snapshot, so a STATUS read after command busy falls, or after a snapshot taken after the crossing, shows it. While STATUS bit 0 is set every core field reads 0, this bit included.

Because the core ignores the lanes until the automatic APPLY after a core reset has executed, ``trig_valid`` stays low in that time, and no crossing can set the flag while the core waits for its configuration. An APPLY that disables the trigger does not stop ``trig_valid`` at once. Words that reached the trigger up to the execute cycle keep the old settings, and their ``trig_valid`` can follow up to three cycles later and set the flag, so a CLEAR sent with that APPLY can leave the flag set, and a CLEAR in a later write clears it for good. Revision ``0x01`` reads bit 22 as 0.

In the RTL the change is four lines of ``status_regs``: a ``level_sticky`` register beside ``status_sticky``, a ``level_crossed`` field at the top of the snapshot structure, so that every existing snapshot and view bit keeps its index, its read at STATUS bit 22 under the same condition as bit 21, and the revision ``0x02``. ``meridian_acq`` connects ``trig_valid`` to it. The change is kept as a patch in ``eco/level_crossed/``, and ``rtl/`` stays at release 2.1. A test patch sets the expected ID to ``0x4D41_0002`` and adds the flag's checks to the ring, core reset and ring reset runs, since the testbench already has the twelve runs that sign-off allows. The interface gains the ID, STATUS bit 22, the execute cycle and three rows of its table of where requests meet.

The change in metal
~~~~~~~~~~~~~~~~~~~

The three new registers and their logic are built from spare cells of six groups, and two revision tie cells move a wire each. No cell is added, removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Group, clock
     - Inputs taken from
   * - ``trig_valid`` carried to the status unit
     - ``buf_4``, ``buf_4``, ``buf_4``, ``buf_4``
     - 46, 45, 47 and 28
     - the ``trig_valid`` register's output, 78 um from group 46, before its port buffer
   * - ``level_sticky``
     - ``a21oi_1``, ``inv_2``, ``sdfrtp_1``
     - 15, ``core_clk``
     - the repeated ``trig_valid``, the inverted CLEAR pulse that the lane sticky flags use (47 um), the core reset
   * - ``snapshot.level_crossed``
     - ``mux2_1``, ``sdfrtp_1``
     - 15, ``core_clk``
     - the snapshot capture strobe (47 um), the core reset
   * - ``view.level_crossed``
     - ``mux2_1``, ``sdfrtp_1``
     - 18, ``ring_clk``
     - the snapshot bit (135 um), the view copy strobe (57 um), the ring reset
   * - STATUS bit 22 into the ring node's read register
     - ``a21oi_1``, ``inv_2``
     - 18, ``ring_clk``
     - the view bit, the STATUS read enable of bits 2 to 21 (65 um), the bit 22 read multiplexer (12 um)
   * - Revision ``0x02``
     - none
     - tie cells of ID bits 0 and 1
     - bit 0 moves from ``HI`` to ``LO``, bit 1 from ``LO`` to ``HI``

The ``trig_valid`` register sits at the north edge beside its port, and the status unit at the south edge, about 1,800 um away. A ``sdfrtp_1`` output cannot drive that wire within the 0.75 ns slew limit, and a long branch would load the port register, so the flag takes the signal through a ``buf_4`` beside the register and three more on the way, each driving about 380 to 550 um. With three buffers the last leg would be 768 um through the crowded south band, where the release's long nets carry 0.2 to 0.26 fF/um, and its slew at ss would reach the limit. The sticky logic sits beside the snapshot registers, where the snapshot strobe and the CLEAR pulse are near. At ss the path from the ``trig_valid`` register's clock through the four buffers and the next-state gates to the flag's input takes about 4 ns, and the flag's setup 0.7 ns more, which leaves more than 4 ns at the 3.2 GS/s grade's 10 ns. Every other new path is shorter. The snapshot to view path is a crossing of the existing qualified scheme, and the read path runs on ``ring_clk`` at 50 ns. The new registers' output nets take the names that synthesis gives the patched RTL (``u_status.level_sticky``, ``u_status.snapshot[152]`` and ``u_status.view[152]``), so that the sign-off settings' crossing entry, which names registers by instance or output net, covers the new bit, and the equivalence check matches the registers by name. A hold miss is not expected, because every new path starts at a register output and passes at least one gate, and each group holds a delay cell for one.

The spare flops keep their clock leaves and their places on the scan chains. Each flop's output now carries its function and the chain, so scan shift is unchanged and its hold can only grow, and the new gates and registers become observable through the chains in capture mode.

Within the plan's provision of about 16 fixes a revision, this change uses 13 spares of six groups, three flops and ten gates. Groups 28, 45, 46 and 47 keep every cell but their buffer. Group 15 keeps its second ``mux2_1`` and ``inv_2``, both NAND and NOR gates, the ``o21ai_1``, the XOR cells, the buffer, the delay cell and the diode, and group 18 the same and its second flop. The stage's report names each spare used and what is left in each group.

Revision 0x03: lanes held until configured
------------------------------------------

Revision ``0x03`` is a metal-only change on revision ``0x02``'s layout. It makes the lanes wait for the core's configuration as the interface requires, and it keeps the deskew's count of words without a marker through a deskew error.

Every lane's comma aligner holds its lock and its candidate offset clear while ``core_configured`` is low, as it does during REALIGN. After a core reset the lanes therefore ignore every word until the automatic APPLY, or after a refused one a later valid APPLY, has executed. LANE_STATUS and STATUS bit 2 read 0 until then, and a lane locks on the second comma at one offset after it. Because the deskew control restarts its count while a lane is out of lock, it opens its first round only on a marker that follows ``DESKEW_DEPTH`` words without one after the last lane has locked. Its first round therefore holds one marker of every lane, and a legal link acquires without a deskew error.

The deskew control restarts the count of words without a marker at a marker written while it acquires, at REALIGN and while a lane is out of lock. A deskew error no longer restarts it. A marker out of place is found as it leaves the buffer, up to ``DESKEW_DEPTH`` - 1 cycles after it was written, and a restart there would let the next qualifying round pass. Markers that arrive while the deskew is locked are not written as markers, and in this revision they do not restart the count either, so after an error the deskew can open a round on a marker that follows the misplaced one by fewer than ``DESKEW_DEPTH`` words. Revision ``0x04`` mends this.

In the RTL the change is one connection in each unit: ``lane_unit`` passes ``realign | ~configured`` to its aligner, and ``deskew_control`` restarts ``quiet_count`` on ``realign | ~all_locked | (|marker_written)`` rather than on its clear, which still includes the error. Both hold for every ``DESKEW_DEPTH``. The revision moves to ``0x03``. The change is kept as a patch in ``eco/lane_hold/``, which holds revision ``0x02``'s change too and names it as its base, and ``rtl/`` stays at release 2.1.

Its test patch adds four checks to the core reset, ring reset and ring runs, made from the ports alone. Core resets with the lanes skewed by one and by two words and markers at the least legal spacing are swept so that the automatic APPLY executes at every word of a marker period, and each must lock at the first round with no deskew error and no lane shown locked before STATUS bit 9. The APPLY's latency is the same after every such reset, because the core clock is stopped through the reset and restarted at a fixed ring phase, and the bench measures it first from the round that two early markers lead to (15 cycles at 11.428 ns, 17 at 10 ns). At a 1 MHz core clock, markers in the first two core cycles after a reset must not count. A ring reset during the automatic APPLY must leave every lane unlocked until the APPLY that follows it, and the bench tells a cut APPLY from an executed one by the trigger level in force afterwards. An extra marker on one lane ``DESKEW_DEPTH`` to ``DESKEW_DEPTH`` + 2 words before a round must cost exactly the words from it to that round.

The change in metal
~~~~~~~~~~~~~~~~~~~

The change takes six spare cells of two groups and moves one revision tie wire. No cell is added, removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Group, clock
     - Inputs taken from
   * - REALIGN or not configured, into the lanes' aligners
     - ``inv_2``, ``nand2_1``, ``buf_4``
     - 24, a ``ring_clk`` group whose gates serve either clock
     - the REALIGN register's first buffer (35 um), ``core_configured`` (241 um of routed net)
   * - Restart of the quiet count
     - ``nor2_1``, ``inv_2``, ``nand2_1``
     - 20, ``core_clk``
     - the two ``or4`` of written markers and the ``nand4`` of the lane locks and REALIGN, on routed nets of 23 to 73 um
   * - Revision ``0x03``
     - none
     - tie cell of ID bit 0
     - bit 0 moves from ``LO`` back to ``HI``

The REALIGN register in the configuration unit drives a ``buf_4``, and below it two buffer trees reach the eight aligners, four pins each, while the deskew control and a scan input hang on the first buffer itself. The new gate sits between that buffer and the two trees, so every aligner pin sees ``realign | ~configured`` and the deskew keeps the plain pulse. Synthesis had folded the quiet count's restart into the NOR of the written markers and the round's clear, whose output also feeds the deskew lock, so the count's two next-state gates take a new net instead: the NAND of the inverted marker term and the inverted lock term. At ss the worst path through the new cells, from the REALIGN register to an aligner, has +2.975 ns at 11.428 ns and +1.547 ns at 10 ns, and the worst hold of a changed net is +0.228 ns at ff (``core_configured``). The spares are combinational, so the scan chains and the clock tree are unchanged.

Revision 0x04: quiet count restarted by every marker
----------------------------------------------------

Revision ``0x04`` is a metal-only change on revision ``0x03``'s layout. The deskew control restarts its count of words without a marker at every lane's marker, whether the deskew acquires or is locked, as well as at REALIGN and while a lane is out of lock. A misplaced marker is found only as its word leaves the buffer, and while the deskew is locked the markers that arrive are not written as markers. With the count restarted by them, the deskew opens its first round after an error only on a marker that follows at least ``DESKEW_DEPTH`` words without a marker on any lane, and locks at the first such round whose markers all arrive after the error was found.

In the RTL, ``deskew_control`` takes the lanes' ``lane_marker`` signals and restarts ``quiet_count`` on ``realign | ~all_locked | (|lane_marker)``. The written markers still collect the round and find a second marker. The change holds for every ``DESKEW_DEPTH``. The revision moves to ``0x04``. The change is kept as a patch in ``eco/deskew_quiet/``, which holds revisions ``0x02`` and ``0x03``'s changes too and names ``lane_hold`` as its base, and ``rtl/`` stays at release 2.1.

Its test patch adds a check to the core reset run, made from the ports alone. After a core reset with the lanes in one word, skewed by one word and skewed by two, and markers every 2 ``DESKEW_DEPTH`` + 6 words, one lane sends an extra marker at every lead from 1 to ``DESKEW_DEPTH`` + 2 words before a round, on a lane of the least skew and, when the lanes are skewed, on one of the most. The bench finds the round that the deskew must lock at from the cycles in which the markers reach the lanes and the 3 cycles after which the misplaced marker is found, and checks it through the sample words lost, taken from the timestamp of a crossing two marker periods later. ``make eco-bench-depth ECO=deskew_quiet`` runs the same check at ``DESKEW_DEPTH`` 12.

The change in metal
~~~~~~~~~~~~~~~~~~~

The change takes 13 spare cells of eight groups and moves three revision tie wires. No cell is added, removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Group, clock
     - Inputs taken from
   * - Markers of lanes 0 and 1 towards the deskew control
     - ``buf_4``, ``buf_4``
     - 3 and 4, ``core_clk``
     - the two ``lane_marker`` registers, 66 and 36 um away
   * - OR of the markers of lanes 7 to 4, built from east to west
     - ``nor2_1`` and ``buf_4``; ``inv_2``, ``nor2_1`` and ``buf_4`` twice
     - 60, 56 and 53, ``core_clk``
     - the four ``lane_marker`` registers, each beside its group
   * - That OR carried 1.3 mm west
     - ``buf_4``, ``inv_2``, ``buf_4``
     - 52, 47 and 42, ``core_clk``
     - the group before, 260 to 560 um of routed net each
   * - Revision ``0x04``
     - none
     - tie cells of ID bits 0 to 2
     - bits 0 and 1 move from ``HI`` to ``LO``, bit 2 from ``LO`` to ``HI``

Revision ``0x03``'s quiet count restart is the NAND of the NOR of two ``or4`` and the inverted lock term. The two ``or4`` took the written markers, and fed only that restart and a ``nor3`` whose output, through an inverter, feeds the lock's next state. They now take the lane markers, the first those of lanes 0 to 3 and the second the OR of lanes 4 to 7 on all four inputs. The lock's next-state NOR takes the round's clear directly in place of that inverter, which is equal, since no marker is written while the deskew is locked, and leaves the ``nor3`` and its inverter driving nothing. Lanes 4 to 7 lie 1.4 to 1.8 mm east of the deskew control, so one ``buf_4`` over the whole wire gave a slew of 1.95 ns against the limit of 0.75 ns, and the wire is driven again by each group on the way. This takes more cells and a longer reach than the plan's provision of about ten gates within 200 um of the registers that a fix touches, since the registers that this fix joins are 1.8 mm apart. The changed-net report passes with 42 nets: the worst slew is 0.616 ns, the worst setup through a changed net +2.745 ns at 11.428 ns and +1.317 ns at 10 ns at ss (from lane 6's marker to ``quiet_count``), and the worst hold +0.192 ns at ff. The spares are combinational, so the scan chains and the clock tree are unchanged.

RTL freeze
----------

The RTL was frozen at commit ``7dde3b8``. It has changed twice since, for five cases of a second review of the plan (run 013), and for the 3.2 GS/s grade, where the placement report showed logic depth in the readout's ``rd_ready`` path and address arithmetic and in the trigger's compare and divider stages (runs 026 to 028). Neither moved a latency. From then on, an RTL change needs a reason from a report, a review or a failing test, and is recorded with it in ``runs/``. The outline above, from the frozen netlist at 45% starting utilization, is fixed in the flow settings from then on.
