Design review
=============

The plan was reviewed before design work against the requirements alone, by reviewers who had no part in it. Each finding below came with a failing case, and each has a fix in the plan. The last column names the test or run that covers the finding, and says where that is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With decimation by 2^k the decimated word leaves 1 to 2^k cycles after the trigger decision. A trigger in word 100, sample 10, at a ratio of 2 was paired with the wrong decimated word or with none.
     - high
     - The trigger decision joins its word inside the decimator as a tag, and the packer carries it to the output word. The write unit acts on the tag alone.
     - Bench run ``test=decimation``: triggers in even and odd input words at ratios 2 and 256, every mode, checked against the model
   * - R2
     - A ring write or ring reset during an apply let the core load a mix of old, new and reset values (for example a slice map of all zeros).
     - high
     - An apply image in the ring domain, not reset and held while the request is high. The core loads a shadow set and commits it only if the request still stands two core cycles later.
     - Bench run ``test=apply_reset``: a ring reset at each core cycle of an apply, and ring writes during an apply
   * - R3
     - After a ring reset the first bytes of a frame were lost in the release, and the node took a later byte as the header.
     - high
     - A frame is a run of valid cycles, and the node takes only frames whose first byte it saw. The release latency is specified.
     - Bench run ``test=ring``: a frame at the first accepted edge after the reset, one at the edge before, and one cut by a reset
   * - R4
     - pre = 256 with an early trigger recorded old data as pre-trigger words. pre = 512 with post = 0 left T unwritten, and pre + post = 512 overwrote the oldest word.
     - high
     - Triggers are ignored until ``pre`` words are written. An apply needs post >= 1 and pre + post <= 511, else it is refused and flagged.
     - Bench run ``test=record_limits``: the 511-word clamp, an early trigger and refused counts
   * - R5
     - A chained clock trunk reached the end taps about 1.1 ns after the middle ones, against sign-off's 300 ps limit at port registers.
     - high
     - A balanced binary trunk of clkbuf_16 from the south middle, with all taps within 0.15 ns at ss.
     - Clock tree stage and ``flow_kit/scripts/clock_report.tcl`` at ss and ff, runs 002 and 008 (tap spread 0.008 ns after the tree and 0.068 ns routed at ss, port registers -0.247 to +0.130 ns of the mean), then sign-off's clocks check
   * - R6
     - A 4-entry readout FIFO was shorter than the reads in flight when ``rd_ready`` fell, so a word was lost. With credits it ran at 0.8 words per cycle.
     - medium
     - An 8-entry FIFO with credit-based issue.
     - Bench run ``test=readout``: random and long-held-low ``rd_ready``, and the rate with ``rd_ready`` high
   * - R7
     - With no trigger a recording never ended, and a stalled readout blocked every arm. A decimation change while recording mixed two ratios.
     - medium
     - A stop command (forced trigger, or abandoned readout). Settings that shape a record take effect at the next arm.
     - Bench run ``test=stop``: stop during recording and during a stalled readout, and a configuration change while recording
   * - R8
     - One scan chain per eighth of the strip gave chains 70% over and 34% under the mean.
     - medium
     - Core flops sorted along x and cut into eight equal counts.
     - Scan stitch at placement (chains 0 to 7 of 1,047 or 1,048 flops), held by ``scripts/check_floorplan.py`` (lengths within 5%), and the scan shift simulation through all nine chains (``make scan-shift``)
   * - R9
     - Port 1's ``addr1[6:2]`` and ``csb1`` are on the macro's east edge and ``addr1[8:7]`` on its bottom edge, outside any channel budget.
     - medium
     - Read address and ``csb1`` registers in the channel east of each column, counted in the channel budget.
     - Global route, run 003: the overflow sat beside the crossbar pins in the middle of the south band, not in the channels, and is 0 on the routed block (run 004)
   * - R10
     - The unit estimates add up to 42,100 cells, so coming nearest 40,000 drives ``DESKEW_DEPTH`` to its floor.
     - medium
     - The estimate is stated as 42,000. The depth is set from the first synthesis, and if the size is still off at a limit of the depth, the planned size is corrected.
     - Synthesis at depths 4 and 12, run 001: 40,840 and 44,821 cells, so the depth is 4 and the planned size is corrected to about 41,000 cells

Second review
-------------

A second review read the plan and the requirements again, after the RTL was built, and worked the cases below through them. R11, R12, R14 and R15 held for the design as it stood and are fixed in the specification, the RTL and the model (run 013). R13 was already handled, and the specification now states the rule. Each directed test below fails on the RTL from before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A 10 MHz sine fires every 8.75 words. With pre = 400 and post = 100 about 57 fires reach the timestamp port during one record, and the descriptor (T, p, counts, decimation) cannot tell which one the record took. The position repeats every fourth fire and is a decimated position under decimation.
     - high
     - The tag carries the fire's ``ts_word`` and input position to the descriptor (DESCRIPTOR3 and DESCRIPTOR0 bits 26:22). A forced trigger gives the first input word of its output word. ``ts_valid`` reports every fire.
     - Bench run ``test=trigger``: a sine of 280 samples period fires 46 times during a 400-word prefill, in pass mode and averaged by 16. DESCRIPTOR3 and the input position must match the model's trigger and a timestamp seen at the port
   * - R12
     - With level 100, hysteresis 10 and the input constant at 80, the trigger is armed. An apply of level 60 left it armed, so the next word fired without any crossing, and the interpolator divided 0 by 0.
     - high
     - An apply that takes effect disarms the trigger. Level and slope travel with each word, so every word is compared, fired and interpolated under one set of settings.
     - Bench run ``test=trigger``: level 100 and hysteresis 10 with the input at 80, then an apply of level 60 and an arm. No ``trig_valid`` may come until the input has dropped below 50 and risen again
   * - R13
     - A STOP 10 words after an ARM with pre = 400 either waited for 400 words or read 390 words of the previous record as pre-trigger data.
     - medium
     - Already so in the RTL and model: STOP does not wait for ``pre``, and ``pre_words`` counts only the words written, so readout starts at A - ``pre_words``. The specification now says it plainly.
     - Bench run ``test=record_limits``: after a record that filled all 512 addresses, an arm with pre = 400 and a STOP 11 words later. ``pre_words`` must be 11 and the readout exactly 112 record words, all of the new record
   * - R14
     - A STOP while ``rd_ready`` was low emptied the FIFO and dropped ``rd_valid`` without a transfer, which breaks the valid/ready rule and leaves the host waiting for ``rd_last``.
     - high
     - The offered word stays until it transfers, the words behind it are dropped, and an end word with ``rd_last`` and zero data follows. Readout abandoned is set. The banks are free for an ARM meanwhile.
     - Bench run ``test=stop``: STOP with the FIFO full and ``rd_ready`` low, while streaming, and with the last word on offer. The valid/ready monitor runs with no exemption, and an ARM is accepted and a READ refused before the end word transfers
   * - R15
     - An apply that was in transfer when ``core_rst_n`` was asserted executed after the reset with its old image, although the registers had been written during the reset. The core then ordered samples by the old slice map while the registers showed the new one.
     - high
     - The core leaves reset asking for its configuration. The ring side withdraws any unacknowledged request, copies the registers again and answers with a fresh apply, and the core takes only that answer. Commands are refused until it has executed.
     - Bench run ``test=core_reset``: ``core_rst_n`` falls 5 ns after an APPLY frame with slice map M0 is accepted, and M1 is written during the reset with ``core_clk`` stopped. The reset is released with the clock still stopped, and the core then runs at 397.3 ns, about an eighth of the ring clock's rate, until the automatic APPLY and a CLEAR have completed. Every later trigger, timestamp and readout is checked against the model under M1

Release 2.1 review
------------------

The spare cells, the revision field and the metal-only ECO flow changed the plan, which was reviewed again against the requirements alone by reviewers who had no part in it. Each finding came with a failing case worked on the release 2.0 layout, and each fix is in the plan's section "Spare cells and revision".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The clock of the nearest control register picked one ring group of 64, so the ring domain had two spare flops. A new read-write configuration bit needs four flops across ``ring_clk`` and ``core_clk``, and 335 of the 666 ring flops lay more than 200 um from that group.
     - high
     - Each clock gets its own groups (54 on ``core_clk``, 10 on ``ring_clk``), and the ECO stage takes the nearest free spare on the clock that the fix needs. A fix is planned as up to three flops in both domains and ten gates.
     - Spare report of run 034: groups and distances per unit and clock
   * - S2
     - The testbench checks the whole ID word (``0x4D41_0001``), so the revision bump to ``0x02`` fails the bench and gate-level runs of the ECO's own sign-off.
     - high
     - The testbench stays as it is. A revision ECO carries a test patch with the new expected ID, which make applies to a copy.
     - ECO trial, run 035: bench and gate-level runs with the test patch
   * - S3
     - Registers of buses of at most 16 bits, counted by their last index, took the decimator's per-sample arrays (851 registers) as control logic and left out the configuration and status buses of 152 and 203 bits. The clustering then put 18 groups on the decimator and none on the ring node or the status path.
     - medium
     - A bus is named without the indices below the top-level instance, so a per-sample array counts as one wide bus. Every register of the ring node and of the configuration and status units counts as control.
     - Spare report of run 034: control registers and distances per unit
   * - S4
     - The floorplan check counts every scan flop as chained, so 128 spare flops off the chains fail it on every landing. Created before the stitching, clocked spares are chained anyway.
     - medium
     - The spares are created ahead of the stitching, with ``SCE`` on ``scan_en``, and stitched with the other flops. A spare flop that an ECO uses is then already tested by scan.
     - CI check of the floorplan and scan targets, and the scan shift simulation on run 034
   * - S5
     - The floorplan's tie fanout repair replaces every tie cell by one per load, named after the load, so the revision wrapper's cells would be gone before the ECO looks for them.
     - medium
     - The floorplan hook sets the eight revision tie cells dont_touch before the repair.
     - Floorplan log of run 034 (8 revision tie cells kept) and the spare report, which finds them in the routed database
   * - S6
     - The flow's ECO steps route incrementally over the whole design, which moves neighbouring wires and the clock trunk, and the [frozen] table as planned compares no wires.
     - medium
     - The metal-only ECO stage routes the changed nets in a session where every other net is held as a special net, and splices their wiring back. The ECO configuration keeps the clock tree too, and the stage compares every other net's wiring with the release.
     - ECO trial, run 035: nets routed again, wiring comparison, taps and port registers before and after
   * - S7
     - A rerouted ECO net can break an antenna rule again, and the base flow mends antennas with new diodes, which a metal-only change cannot add.
     - medium
     - Each group carries a ``diode_2``.
     - ECO trial, run 035: antenna check
   * - S8
     - The trunk's row is chosen at the clock tree stage from the mean height of the clock's loads, which then include the spare flops, so a fixed group could stand where a trunk buffer goes.
     - low
     - The spare step finds the row by the same rule before it adds the spares and keeps 20 um on each side free.
     - Run 034: trunk row against the keep-out band
   * - S9
     - A metal-only ECO that makes a hold miss has no cell to mend it with.
     - low
     - Each group carries a ``dlygate4sd3_1``.
     - ECO trial, run 035: hold at ff
   * - S10
     - 28% of the control registers sit behind clock gates, so a spare flop clocked like its nearest register could run on a gated clock.
     - low
     - The clock is traced through the clock gates to ``core_clk`` or ``ring_clk``, and the spare flops are connected to that port's net before the tree is built.
     - Spare list of run 034 (clock of each flop)
   * - S11
     - The nearest free spare is chosen at run time, so a rebuild on a changed base, or a second ECO on the release, could pick other spares than the masks that were made.
     - low
     - The stage records the spares that it chose, a list may name a spare instance, and a later ECO starts from the database of the one before.
     - ECO trial, run 035: spares chosen
   * - S12
     - 147 control registers reset to 1, and the groups hold only ``sdfrtp`` flops.
     - low
     - None. An ``sdfrtp_1`` between two inverters of the same group serves.
     - No test. The reason stands in the fix

Release 2.2 review
------------------

Revision ``0x02`` (STATUS bit 22, level crossed, as a metal-only change) was reviewed before its connection list was written, against the requirements and the changed plan, by two reviewers who had no part in it. One worked the function through the patched RTL in simulation at 11.428 ns and 10 ns (ordinary traffic, the trigger disabled, ARM with a forced record and readout, CLEAR in mid-traffic and against a ``trig_valid`` pulse, an APPLY that disables the trigger, core and ring resets in mid-traffic, a CLEAR in the first frame after a core reset, the snapshot handshake). The other worked the metal plan through release 2.1's routed netlist and parasitics (each net's signal and polarity, the distances from the spares, slew and capacitance at ss, setup at both periods, hold at ff, scan, crossings, the frozen and equivalence checks). Each finding came with a failing case, and each fix is in the plan's section "Revision 0x02: level crossed" or in the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With an empty test patch the patched design fails the released testbench on the ID in the ring, core reset and ring reset runs, and no check reads STATUS bit 22, so the new logic is untested and its mutants cannot be killed.
     - high
     - The test patch expects ``0x4D41_0002`` and adds seven checks of the flag to the ring, core reset and ring reset runs.
     - ECO bench, gate-level, coverage and mutant checks in the ECO's sign-off (runs 040, 041), and the fail-once runs of the new checks (run 040's record)
   * - L2
     - The plan did not say in which cycle a CLEAR acts. Read against the core's decision to execute, a crossing whose ``trig_valid`` falls in that cycle is cleared, although the plan promised it stays set, and the interface gave no offset to place a crossing against a CLEAR.
     - medium
     - The interface defines the execute cycle as the cycle at whose end the command takes effect, one after the decision, and gives the offset of 4 cycles from an ARM's execute cycle to the ``trig_valid`` of a crossing in ``record_start_word``, with the effect of marker gaps.
     - Testbench check of a CLEAR sent with an ARM, with the crossing stepped from 2 cycles before to 2 cycles after the execute cycle
   * - L3
     - An APPLY that disables the trigger does not stop ``trig_valid`` from the next cycle: words already at the trigger keep the old settings, a crossing can set the flag up to three cycles after the execute cycle, and APPLY with CLEAR in one write leaves the flag set.
     - medium
     - Plan and interface say so, with a row in the table of where requests meet. No RTL change.
     - Testbench checks of the flag with the trigger disabled, which clear it in a later write
   * - L4
     - The interface still gave ID ``0x4D41_0001``, no bit 22 and none of the rows that the change needs.
     - low
     - The interface gives the ID, bit 22 with the revisions that have it, the execute cycle and the three rows.
     - No test. The ID and bit 22 are read by the testbench checks of L1
   * - L5
     - The new registers are spare instances, and the crossing entry names ``u_status.snapshot`` and ``u_status.view`` by instance or output net, so the new snapshot to view crossing would be unlisted and the crossings check would fail.
     - medium
     - The connection list gives the new registers' outputs the names that synthesis gives the patched RTL (``u_status.level_sticky``, ``u_status.snapshot[152]``, ``u_status.view[152]``). No entry is added to the settings.
     - Crossings check in the ECO's sign-off (runs 040, 041)
   * - L6
     - With three buffers the last leg of the ``trig_valid`` wire runs 768 um through the south band, where the release's long nets carry 0.2 to 0.26 fF/um, which puts its slew at 0.76 to 0.85 ns at ss against the 0.75 ns limit.
     - medium
     - A fourth buffer (group 28) splits the leg. The routed legs are 510, 638, 409 and 383 um, with slews of 0.40 to 0.62 ns.
     - The stage's changed-net report and sign-off's electrical check (runs 040, 041)
   * - L7
     - The plan gave about 2 ns for the path from the ``trig_valid`` register to the flag, where the stages add up to 3.5 to 4 ns at ss, with 0.7 ns of setup.
     - low
     - The plan gives about 4 ns and the setup.
     - The changed-net report: +5.204 ns of setup at 10 ns at ss through the buffered wire
