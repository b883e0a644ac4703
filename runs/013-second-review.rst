Second review cases
===================

A second review of the plan brought five cases (R11 to R15 in *Design review*). Four of them held for the RTL frozen at ``7dde3b8``, and the fifth (R13, a STOP before the pre-trigger words are filled) was already handled. This run records the RTL change that fixes the four, the tests that show them, and the layout and sign-off of the changed design. ``make signoff THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ``ecda3dd`` beside the locked limits, with an empty ``build/``.

Cause and fix
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Cause
     - Fix
   * - R11
     - The descriptor held the trigger's address and output position but nothing that ties it to one of the many fires that the timestamp port reports while a record fills
     - The decimator carries each output word's earliest fire (``ts_word`` index and input position) and the index of its first input word. The write unit stores the fire's pair, or for a forced trigger the first word and position 0, in DESCRIPTOR3 and DESCRIPTOR0 bits 26:22
   * - R12
     - The armed state survived an apply, and the interpolator read the live level register, so a word found under the old level was divided with the new one
     - The cycle in which new settings reach the thresholds clears the armed state. Level, slope and enable travel with each word to the fire decision and the interpolator
   * - R14
     - The FIFO clear after a STOP also cleared the port register, so ``rd_valid`` fell without a transfer and no ``rd_last`` came
     - The port keeps its word, and an end word with zero data and ``rd_last`` follows unless that word was the last. The readout stays active until the end word transfers, while the banks are released for an ARM as soon as the reads in flight have landed
   * - R15
     - The core took any standing request after its reset, including one whose image was copied before the reset
     - The core leaves reset in a reload state and asks for its configuration. The ring side withdraws an unacknowledged request, copies the registers again and raises a fresh request with an answer level. The core takes only a request seen with the answer, after it has seen the answer low. COMMAND writes are refused until the reload has executed

Each directed test (listed in *Design review*) failed on the RTL from before the change. For example, the trigger run reported ``trigger for word 14768 at position 0, expected 22`` for R12, the stop run ``rd_valid fell without a transfer`` for R14 and the core reset run ``trigger for word 2853 at position 1, expected 0`` for R15, where the withdrawn slice map had taken effect. All twelve runs pass on the new RTL in Verilator and in the four-state simulator.

The change added 356 flops (9,003 to 9,359), most of them the two 32-bit word counts that the decimator and the write unit carry and their copies in the status snapshot. Synthesis went from 40,334 to 40,860 cells.

Results
-------

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 27 (all): rtl/lane_unit.sv:114: lane[5].u_lane.seeded is never reset
            note: survivor 101 (control): rtl/write_unit.sv:234: u_write.bank_write[5].bank_recording is never reset
            note: survivor 105 (control): rtl/readout_unit.sv:177: u_readout.issued_valid is never reset
            note: survivor 113 (control): rtl/config_regs.sv:118: '~reload_answer' stuck at 1, in the logic of u_config.withdraw
    SIGNOFF PASS meridian_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - Synthesized cells
     - 40,334
     - 40,860
   * - Setup slack at ss (ns)
     - +1.236
     - +1.649
   * - Hold slack at ff (ns, worst mode)
     - +0.040 (shift)
     - +0.068 (both modes)
   * - Cell area (um2)
     - 612,521
     - 626,210
   * - Wire length (m)
     - 3.993
     - 4.000
   * - Power (mW, estimate)
     - 202.7
     - 202.4
   * - Static IR drop, VPWR and VGND
     - 0.81%, 0.76%
     - 0.81%, 0.77%
   * - Stage margins (ns)
     - +2.451, +1.550, +1.820, +1.170
     - +1.960, +1.370, +1.490, +1.630

The worst setup path moved from the trigger unit to the decimator's sum tree (``u_crossbar.out_samples[39]`` to ``u_decimator.sum_half_save[0][7]``), and the worst hold path is now the new level register between the flag and tag stages of the trigger unit.

Mutant survivors
----------------

The mutant bars are met, and four of the drawn mutants survive. None of them changes what the ports show at the specified clocks, so no test can catch them:

- 27, 101 and 105 remove the reset of a register that is loaded on every clock (``seeded`` in a lane unit, a bank's copy of the recording flag, the readout's issue flag). While reset is asserted the clock runs, and the register's inputs come from registers that are in reset, so it holds the reset value at the release anyway. ``seeded`` is also read only once the lane is locked, and locking writes it.
- 113 lets the ring side withdraw its own fresh request one ring cycle after raising it. At the specified clocks that cycle lasts 50 ns, and the core loads and executes the request within about 35 ns of seeing it (two synchronizer stages, the load and two settle cycles), so the apply still executes. The answer term protects a core clock slower than about a quarter of the ring clock's rate, outside the specification.

Sign-off ran every check, and the lock check passed because the clone stood beside the locked limits. The figures were recorded with ``--record`` into ``runs/signoff.csv``. The layout in the clone was bit for bit the one built in the working checkout (same DEF and netlist checksums), so the flow repeats exactly.

The project's own checks on this layout: scan shift through all nine chains, the four-state reset check on RTL, synthesized and routed netlists, the floorplan and scan check, and the stage margins passed. The RC correlation failed: 253 of the 500 longest nets outside 10% in capacitance (median -2.8%), as before, and now also 2 of the 100 worst setup paths outside 5% in delay (median +1.2%, worst +6.7%). The worst runs from the readout's active flag through the ARM lock-out to a bank clock gate of the write unit, across the strip (5.50 ns estimated, 5.16 ns extracted), and the second from a bank's rotation register to its write data (+5.2%). Both estimates lie above the extraction. Why these paths moved past 5% with the RTL change was not analysed further. The item stays in ``signoff/pending`` with these figures.

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed 8 of 8 steps in 25 minutes at ``ecda3dd``, while the sign-off run shared the machine, and in 18 minutes at ``3d06156`` with the machine nearly idle. The mutant step takes most of it (10 to 15 minutes), more than before because the trigger, stop and record_limits runs are longer.
