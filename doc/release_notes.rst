Meridian-ACQ release notes
==========================

A release of Meridian-ACQ is a commit that holds the sign-off record of its own layout in
``runs/signoff.csv``. The record runs build the layout from a clean checkout and run the sign-off
command with ``--record``, which leaves the ``record`` check out. The release runs are plain
``make signoff`` runs (and ``make signoff-3g2`` runs from release 2.0 on) from a clean checkout of
the release commit, so the ``record`` check compares every figure with the record. Every release
stays buildable from its commit. Every run is listed in ``runs/runs.csv``, with a record in
``runs/``.

The RTL was frozen at commit ``7dde3b8`` and has changed three times since. Commit ``742ca4d``
took in the five cases of the second review of the plan (R11 to R15 in ``doc/design_review.rst``,
run 013) before release 1.0. The 3.2 GS/s grade of release 2.0 changed the readout, the write unit
and the trigger, with the placement report as the reason and no change of port, function or
latency (runs 026 to 028). Release 2.1 added the revision's tie cells (review S2 and S5, run 034). Releases 2.2 to 2.4 change the
function by patches in ``eco/level_crossed/``, ``eco/lane_hold/`` and ``eco/deskew_quiet/`` on
copies, and ``rtl/`` stays at release 2.1.

Release 2.4
-----------

Release 2.4 is revision ``0x04``, a metal-only change on release 2.3's layout (revision ``0x03``),
which keeps release 2.1's base layers. It mends the deskew's count of words without a marker, which
revision ``0x03`` restarted only at markers written while the deskew acquires: after a deskew error
found late, the deskew could open a round on a marker that followed the misplaced one by fewer than
``DESKEW_DEPTH`` words, and with skewed lanes lose a further marker period. The count now restarts
at every lane's marker, whether the deskew acquires or is locked. The ID moves to
``0x4D41_0004``. No port, pin, register field or bit changes. The release commit holds the records
of the ECO at both grades. Runs 048 (2.8 GS/s) and 049 (3.2 GS/s) recorded it with ``make
eco-signoff ECO=deskew_quiet`` and ``--record`` in clean checkouts of ``356551d``, on release 2.1's
layout and those of revisions ``0x02`` and ``0x03``, all rebuilt by make from the committed files to
their released final DEFs. Both gave SIGNOFF PASS with every check run, DRC included. Release 2.4 is
commit ``5036275``. Its release runs 050 and 051, a plain ``make signoff`` and ``make signoff-3g2``
from clean checkouts of it, rebuilt the base and revisions ``0x02``, ``0x03`` and ``0x04`` to the
recorded final DEFs and gave SIGNOFF PASS for each at both grades, with every check run and the
record checks passed. They exit with status 2 on the two checks that stay in ``signoff/pending``.

Changes
~~~~~~~

- ``eco/deskew_quiet/`` holds the change. Its file ``base`` names ``lane_hold``, so make builds
  revision ``0x03``'s patched layout first, on revision ``0x02``'s, and applies the new connection
  list to it. The RTL patch holds revisions ``0x02`` and ``0x03``'s changes, the lane markers taken
  into ``deskew_control``, whose ``quiet_count`` restarts on ``realign | ~all_locked |
  (|lane_marker)``, and the revision. The test patch holds revision ``0x03``'s checks, the ID
  ``0x4D41_0004`` and the new check of extra markers 1 to ``DESKEW_DEPTH`` + 2 words before a round.
  The connection list takes 13 named spares of groups 3, 4, 42, 47, 52, 53, 56 and 60 and moves ID
  bits 0 to 2. ``rtl/``, ``tb/`` and ``tests/cases/`` stay at release 2.1.
- ``make eco-bench-depth ECO=NAME`` runs an ECO's patched core_reset and ring runs at
  ``DESKEW_DEPTH`` 12, with ``scripts/set_depth.py`` setting the depth in copies of the RTL and the
  bench.
- The plan's section "Revision 0x04: quiet count restarted by every marker", the interface
  (sections "Deskew" and "Registers") and the integration notes (section "Revision 0x04") describe
  the change. The plan's and the integration notes' sections on revision ``0x03`` now say that its
  count is not restarted by markers that arrive while the deskew is locked.
- The interface's row "STOP while waiting for the trigger or in prefill" gives the forced word's
  last input word as up to 4 cycles before the execute cycle, not 3.

Results
~~~~~~~

The figures come from runs 048 and 049. Figures that touch the SRAMs are estimates, as in release
2.1.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure and target
     - 2.8 GS/s (run 048)
     - 3.2 GS/s (run 049)
   * - Sign-off, every check run
     - SIGNOFF PASS, 30 checks, DRC 0
     - SIGNOFF PASS, 30 checks, DRC 0
   * - Cells added, removed, moved or resized, 0
     - 0 of 492,644 against revision ``0x03``, and ports, base layers, clock tree, pins, pin order
       and outline unchanged
     - the same layout, and the same frozen figures
   * - Setup at ss, tt, ff in functional mode
     - +2.402, +4.160, +4.436 ns
     - +0.974, +2.749, +3.436 ns
   * - Hold at ss, tt, ff in all three modes, at least 0
     - +0.436, +0.156, +0.064 ns
     - +0.436, +0.156, +0.064 ns
   * - Port registers within 300 ps, taps within 0.15 ns
     - 0.221 ns at ss; taps 0.105, 0.064, 0.038 ns at ss, tt, ff (``make eco-clock-report``)
     - the same layout and clock
   * - Equivalence with the patched RTL
     - proved (``equiv`` and ``rtl``)
     - proved
   * - Changed nets at ss and ff at both periods
     - 42 nets, worst slew 0.616 ns, setup +2.745 ns (11.428 ns) and +1.317 ns (10 ns) from lane 6's
       marker to the quiet count, hold +0.192 ns at ff
     - the same report
   * - Testbench on the patched copies
     - 12 of 12 runs; gate-level 24 of 24; coverage 99.5% of lines and 97.5% of branches; mutants
       100% and 95%
     - 12 of 12 runs at 11.428 ns; gate-level 24 of 24; coverage and mutants as at 2.8 GS/s. At
       10 ns 6 of 12 runs pass (open), core_reset with the new check among them
   * - Power at tt, workload
     - 204.6 mW
     - 221.9 mW
   * - Static IR drop, 3% per rail
     - 0.81% on ``VPWR``, 0.77% on ``VGND``
     - 0.86% on ``VPWR``, 0.82% on ``VGND``
   * - Spares, about 16 fixes a revision
     - 32 used (13 by this revision), 1,056 free of 1,088
     - the same layout

The new check was seen to fail once (run 048): on revision ``0x03``'s RTL it misses 9 of its 30
leads at ``DESKEW_DEPTH`` 4 and every lead from 3 to 11 with the lanes in one word at
``DESKEW_DEPTH`` 12. On the mended RTL it passes all 30 leads at depth 4 and all 70 at depth 12.
Hand-off views of revision ``0x04`` were built at both grades and pass the hand-off checks
(*Meridian-ACQ integration notes*, section "Revision 0x04").

Open
~~~~

- The RC correlation and the testbench at 10 ns stay in ``signoff/pending``, with no new attempt,
  since a metal-only release cannot change the base's estimate or the locked cases. On revision
  ``0x04``'s patched testbench 6 of the 12 runs pass at 10 ns, the same six failing as in release
  2.1.
- Release 2.1's open items stand, since the base layers are unchanged: setup at 10 ns after the
  input hold repair, spares 380 to 500 um from the bank flags and the clock gates of the readout
  and write unit, and the tree's clock report against the routed one at ss.
- The change takes 13 spares and reaches 1.8 mm, more than the plan's provision of about ten gates
  within 200 um of the registers that a fix touches, because the lane markers that it joins lie
  1.8 mm apart.
- At ``DESKEW_DEPTH`` 12 an older check of the core reset run fails on revisions ``0x03`` and
  ``0x04`` alike: it reads STATUS once right after a READ write and finds command busy still set,
  and read refused shows one read later. At 10 ns and depth 12 the core reset run stops at the ring
  deadlines before the new check.
- The new check has limits. Its expected round rests on the bench's model of the lock, with the 3
  cycles in which a misplaced marker is found taken from the RTL, and on equal bit slips across the
  lanes. Each lead is sent on one lane of the least skew and one of the most, not on every lane.
  Stuck-at coverage of the 13 new gates is not measured.

Release 2.3
-----------

Release 2.3 is revision ``0x03``, a metal-only change on release 2.2's layout (revision ``0x02``),
which keeps release 2.1's base layers. It mends two faults of the lane and deskew logic: every
lane's comma aligner now holds its lock and candidate clear until the core is configured, so that
no marker sent while the core waits for its configuration counts, and a deskew error no longer
restarts the deskew's count of words without a marker, so that the deskew locks at the next round
after one. The ID moves to ``0x4D41_0003``. No port, pin, register field or bit changes.
The release commit holds the records of the ECO at both grades. Runs 044 (2.8 GS/s) and 045
(3.2 GS/s) recorded it with ``make eco-signoff ECO=lane_hold`` and ``--record`` in a clean checkout
of ``75ebe64``, on release 2.1's layout and revision ``0x02``'s, both rebuilt by make from the
committed files to their released final DEFs. Both gave SIGNOFF PASS with every check run, DRC
included. Release 2.3 is commit ``2bada50``. Its release runs 046 and 047, a plain ``make signoff``
and ``make signoff-3g2`` from a clean checkout of it, rebuilt the base, revision ``0x02`` and
revision ``0x03`` to the recorded final DEFs and gave SIGNOFF PASS for each at both grades, with
every check run and the record checks passed. They exit with status 2 on the two checks that stay in
``signoff/pending``.

Changes
~~~~~~~

- ``eco/lane_hold/`` holds the change. Its file ``base`` names ``level_crossed``, so make builds
  revision ``0x02``'s patched layout first and applies the new connection list to it. The RTL
  patch holds revision ``0x02``'s change and the two mends (``lane_unit`` passes
  ``realign | ~configured`` to its aligner, ``deskew_control`` restarts ``quiet_count`` on
  ``realign | ~all_locked | (|marker_written)``) with the revision. The test patch holds revision
  ``0x02``'s checks, the ID ``0x4D41_0003`` and the new checks of the lane lock and the deskew.
  The connection list takes 6 named spares of groups 20 and 24 and moves ID bit 0 back to its tie
  cell's ``HI``. ``rtl/``, ``tb/`` and ``tests/cases/`` stay at release 2.1.
- The flow kit lets an ECO start from an earlier revision's patched layout (the file ``base``),
  and the spare map reads the stage reports of every revision in the chain.
- The plan's section "Revision 0x03: lanes held until configured", the interface (sections
  "Alignment", "Deskew" and "Registers") and the integration notes (section "Revision 0x03")
  describe the change.
- The interface, the plan and the README give the trigger latency of 11 cycles when the latest
  lane's word starts at bit offset 0, require ``ring_rst_n`` low for two ``core_clk`` cycles, and
  state rules that were missing (decoding, REALIGN, the deskew's drops, the snapshot's lags, flag
  timing against CLEAR, command busy, new rows of where requests meet, DESCRIPTOR0's shift,
  unknown addresses, the status byte and a refused automatic APPLY).

Results
~~~~~~~

The figures come from runs 044 and 045. Figures that touch the SRAMs are estimates, as in release
2.1.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure and target
     - 2.8 GS/s (run 044)
     - 3.2 GS/s (run 045)
   * - Sign-off, every check run
     - SIGNOFF PASS, 30 checks, DRC 0
     - SIGNOFF PASS, 30 checks, DRC 0
   * - Cells added, removed, moved or resized, 0
     - 0 of 492,644 against revision ``0x02``, and ports, base layers, clock tree, pins, pin order
       and outline unchanged
     - the same layout, and the same frozen figures
   * - Setup at ss, tt, ff in functional mode
     - +2.403, +4.160, +4.436 ns
     - +0.975, +2.749, +3.246 ns
   * - Hold at ss, tt, ff in all three modes, at least 0
     - +0.436, +0.156, +0.064 ns
     - +0.436, +0.156, +0.064 ns
   * - Port registers within 300 ps, taps within 0.15 ns
     - 0.220 ns at ss; taps 0.106, 0.065, 0.039 ns at ss, tt, ff (``make eco-clock-report``), as
       release 2.1
     - the same layout and clock
   * - Equivalence with the patched RTL
     - proved (``equiv`` and ``rtl``)
     - proved
   * - Changed nets at ss and ff at both periods
     - 15 nets, worst slew 0.468 ns, setup +2.975 ns (11.428 ns) and +1.547 ns (10 ns) through the
       REALIGN path, hold +0.228 ns at ff
     - the same report
   * - Testbench on the patched copies
     - 12 of 12 runs, 6.1 s of RTL simulation; gate-level 24 of 24; coverage 99.5% of lines and
       97.5% of branches; mutants 100% and 95%
     - 12 of 12 runs at 11.428 ns; gate-level 24 of 24; coverage and mutants as at 2.8 GS/s. At
       10 ns 6 of 12 runs pass (open)
   * - Power at tt, workload
     - 204.6 mW
     - 221.9 mW
   * - Static IR drop, 3% per rail
     - 0.81% on ``VPWR``, 0.77% on ``VGND``
     - 0.86% on ``VPWR``, 0.82% on ``VGND``
   * - Spares, about 16 fixes a revision
     - 19 used (6 by this revision), 1,069 free of 1,088
     - the same layout

Each new check was seen to fail once (run 044). Without the aligner's hold the core reset and ring
reset runs fail: the lanes show locked once the core is configured after markers sent before the
APPLY, the first sample comes a round early, the APPLY sweep fails at 5 of its 11 steps (one with
STATUS ``0x0050020C``, the deskew error on a legal link), and STATUS shows the lanes locked before
the core is configured after a ring reset. With the quiet count restarted at the error, the ring
run loses 13 and 14 sample words for extra markers 4 and 5 words before a round, where 4 and 5 are
expected. Hand-off views of revision ``0x03`` were built at both grades and pass the hand-off checks
(*Meridian-ACQ integration notes*, section "Revision 0x03").

Open
~~~~

- The RC correlation and the testbench at 10 ns stay in ``signoff/pending``, with no new attempt,
  since a metal-only release cannot change the base's estimate or the locked cases. On revision
  ``0x03``'s patched testbench 6 of the 12 runs pass at 10 ns, the same six failing as in
  release 2.1. The core reset run passes there again, because the lanes no longer lock before its
  second STATUS read.
- Release 2.1's open items stand, since the base layers are unchanged: setup at 10 ns after the
  input hold repair, spares 380 to 500 um from the bank flags and the clock gates of the readout
  and write unit, and the tree's clock report against the routed one at ss.
- The new tests have limits. The APPLY sweep rests on a latency that the bench measures with the
  same model of the lock that the sweep checks, and the sweep's claim to reach every word of the
  marker period rests on that latency being fixed. An extra marker 6 words before a round does not
  tell the two RTLs apart with no skew. The ring reset check tests the hold only in the steps where
  the APPLY was cut. The checks were run at ``DESKEW_DEPTH`` 12 only in a scratch copy of an earlier
  form of the bench (run 044). Stuck-at coverage is not measured.
- The first run 045 was killed by the kernel for lack of memory after its IR check, while run 044
  ran beside it, and was run again on the same build with four jobs.

Release 2.2
-----------

Release 2.2 is revision ``0x02``, the first functional change made in metal alone, on the base
layers of release 2.1. It adds STATUS bit 22, level crossed, a core sticky flag that ``trig_valid``
sets, and moves the ID to ``0x4D41_0002``. The release commit holds the records of the ECO at both
grades. Runs 040 (2.8 GS/s) and 041 (3.2 GS/s) recorded it with ``make eco-signoff
ECO=level_crossed`` and ``SIGNOFF_FLAGS=--record`` in a clean checkout of ``cd7267e``, on release
2.1's layout rebuilt by make from the committed files (final DEF
``bb763a5dd8be6eb0f9441b3b604e3a8b``, the release's). Both gave SIGNOFF PASS with every check run,
DRC included. Release 2.2 is commit ``ab59ba6``, which holds those records. The release runs are 042
and 043, a plain ``make signoff THREADS=8 FLOW_CORES=8`` and ``make signoff-3g2 THREADS=8
FLOW_CORES=8`` from a clean checkout of ``ab59ba6``. Each built the base to release 2.1's final DEF
and gave SIGNOFF PASS for the base (30 checks) and for the ECO (31 checks, DRC included), with the
record check passing against runs 036, 037, 040 and 041. Both exit with status 2, because the
project's RC correlation fails, and at 3.2 GS/s the testbench at 10 ns, as listed under Open.

Changes
~~~~~~~

- ``eco/level_crossed/`` holds the change: the RTL patch (the flag in ``status_regs``, its snapshot
  and view bits, its read at STATUS bit 22, and the revision), the test patch (the new ID and seven
  checks of the flag in the ring, core reset and ring reset runs), the connection list on 13 named
  spares of groups 15, 18, 28, 45, 46 and 47 with the revision moved on its tie cells, the
  sign-off configuration from the kit's template and the ECO's targets. ``rtl/``, ``tb/`` and
  ``tests/cases/`` stay at release 2.1.
- The plan's section "Revision 0x02: level crossed" and the interface describe the flag, the
  execute cycle of a command, the offset of 4 cycles from an ARM's execute cycle to the
  ``trig_valid`` of a crossing in its first record word, and three new rows of the table of where
  requests meet. The change was reviewed before its connection list was written (L1 to L7 in
  *Design review*).
- The flow kit reports each changed net of a metal-only ECO at ss and ff at both grades' periods
  before sign-off (``make eco-net-report``), writes hand-off views of the patched layout with the
  spare map after the change (``make eco-handoff``), and runs the patched testbench of every ECO
  (``make eco-bench-all``, a CI step) and at a grade's period (``make eco-bench-grade``).
- The README is short, and the release history is in these notes.

Results
~~~~~~~

The figures come from runs 040 and 041. Figures that touch the SRAMs are estimates, as in release
2.1.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure and target
     - 2.8 GS/s (run 040)
     - 3.2 GS/s (run 041)
   * - Sign-off, every check run
     - SIGNOFF PASS, 30 checks, DRC 0
     - SIGNOFF PASS, 30 checks, DRC 0
   * - Cells added, removed, moved or resized, 0
     - 0 of 492,644, and ports, base layers, clock tree, pins, pin order and outline unchanged
     - the same layout, and the same frozen figures
   * - Setup at ss, tt, ff in functional mode
     - +2.403, +4.160, +4.436 ns
     - +0.975, +2.749, +3.246 ns
   * - Hold at ss, tt, ff in all three modes, at least 0
     - +0.436, +0.156, +0.064 ns
     - +0.436, +0.156, +0.064 ns
   * - Stage margins, routed margin still met at the grade's period
     - +2.403 ns at sign-off against 0, and the base's +3.557, +2.520, +2.710 ns before routing
     - +0.975 ns at sign-off against 0, and the base's +2.129, +1.090, +1.280 ns before routing
   * - Port registers within 300 ps, taps within 0.15 ns
     - 0.220 ns at ss; taps 0.106, 0.065, 0.039 ns at ss, tt, ff (``make eco-clock-report``), as
       release 2.1
     - the same layout and clock
   * - Equivalence with the patched RTL
     - proved (``equiv`` and ``rtl``)
     - proved
   * - Changed nets at ss and ff at both periods
     - 31 nets, worst slew 0.638 ns, setup +4.141 ns (11.428 ns) and +2.713 ns (10 ns) through the
       ``trig_valid`` register's output, hold +0.224 ns at ff
     - the same report
   * - Testbench on the patched copies
     - 12 of 12 runs, 5.9 s of RTL simulation; gate-level 24 of 24; coverage 99.5% of lines and
       97.3% of branches; mutants 100% and 95%
     - 12 of 12 runs at 11.428 ns; gate-level 24 of 24; coverage and mutants as at 2.8 GS/s. At
       10 ns 5 of 12 runs pass (open)
   * - Power at tt, workload
     - 204.6 mW
     - 221.9 mW
   * - Static IR drop, 3% per rail
     - 0.81% on ``VPWR``, 0.77% on ``VGND``
     - 0.86% on ``VPWR``, 0.82% on ``VGND``
   * - Spares, about 16 fixes a revision
     - 13 used, 1,075 free of 1,088
     - the same layout

Each new check was seen to fail once (run 040): on release 2.1's RTL with the ID expectation left
at ``0x4D41_0001`` every check that expects bit 22 set fails, and on patched copies without the
clear by CLEAR, without the core reset, or set with the trigger disabled, the check that expects it
clear fails. The changed-net report fails on the trial's first list (1.619 ns of slew against 0.75).
Hand-off views of revision ``0x02`` were built at both grades and pass the hand-off checks
(*Meridian-ACQ integration notes*, section "Revision 0x02").

Open
~~~~

- The RC correlation and the testbench at 10 ns stay in ``signoff/pending``, with no new attempt,
  since a metal-only release cannot change the base's estimate or the locked cases. On revision
  ``0x02``'s patched testbench 5 of the 12 runs pass at 10 ns. The same six fail as in release 2.1,
  and core_reset fails too, because its new check needs a STATUS read before the lanes lock again,
  and at 10 ns the lanes lock first (run 041).
- Release 2.1's open items stand, since the base layers are unchanged: setup at 10 ns after the
  input hold repair (+0.975 ns, where release 2.0 had +1.400), spares 380 to 500 um from the bank
  flags and the clock gates of the readout and write unit, and the tree's clock report against the
  routed one at ss (47 of 423 port registers more than 0.1 ns apart).
- The tests of the flag have limits: the first STATUS read after the second core reset of the
  core_reset run already shows bit 0 clear, crossings are placed at one phase of the ring clock
  against the core clock, and the four fail-once inputs are hand-made. No drawn mutant fell in the
  new logic, and release 2.1's ``issued_valid`` survivor stands.
- The first run 041 was killed by the kernel for lack of memory after its IR check, while run 040
  and the hand-off views ran beside it, and was run again alone on the same build.

Release 2.1
-----------

Release 2.1 is commit ``2df51d1``, which holds the records of its layout at both grades. Runs 036
(2.8 GS/s) and 037 (3.2 GS/s) recorded it with ``make signoff`` and ``make signoff-3g2`` and
``SIGNOFF_FLAGS=--record`` from a clean checkout of ``2cc244d``. The release runs are 038 and 039,
a plain ``make signoff THREADS=8 FLOW_CORES=8`` and ``make signoff-3g2 THREADS=8 FLOW_CORES=8``
from a clean checkout of ``2df51d1``. Both gave SIGNOFF PASS with 30 checks, the record check among
them, on the final DEF of run 034 (``bb763a5dd8be6eb0f9441b3b604e3a8b``), and every stage meets its
setup margin at each grade's period. In run 038 the kernel killed the sign-off command for lack of
memory while other runs shared the machine, and the command was run again on the same build. The
first sign-off of run 036 was killed in the same way beside the ECO trial of run 035, and was also
run again on its build. Run 033 (a trial on the release 2.0 layout), run 034 (the layout) and run
035 (a metal-only ECO trial, not released) led up to this release.

Changes
~~~~~~~

- The base layers hold 64 groups of spare cells for metal-only fixes of the control logic, 54 on
  ``core_clk`` and 10 on ``ring_clk``. Each group has 18 cells (flops, NAND, NOR, inverters,
  AND-OR-invert, OR-AND-invert, multiplexers, XOR, XNOR, a buffer, a delay cell, a diode and a tie
  cell), 1,152 cells in all and 1.57% of the standard-cell area. They are placed by query near the
  control registers after global placement, then fixed, tied and stitched into the scan chains
  (``doc/plan.rst``, run 034).
- ID bits 7:0 are the block's revision, driven by eight tie cells that metal alone can rewire. The
  ID stays ``0x4D41_0001`` (``doc/interface.rst``). This is the release's one RTL change, and it
  has its own design review (S1 to S12 in ``doc/design_review.rst``).
- The flow kit has a metal-only ECO stage and an ECO sign-off template (``make metal-eco``,
  ``make eco-signoff ECO=NAME``, ``doc/flow.rst`` and ``eco/README.rst``).
- The clock nets above the leaves are routed on met4 and met5, and the routed taps now meet the
  plan's 0.15 ns at every corner (0.106 ns at ss, run 034). Run 033 first tried this on the release
  2.0 layout. It brought the taps to 0.108 ns and the port registers to -0.140 to +0.184 ns at ss,
  but left a write unit hold path at -0.004 ns at ff that no repair step covered. The input hold
  step after routing therefore also repairs register paths now.
- The block's sign-off settings stand in ``signoff/meridian_acq.settings.toml``, which ECO
  configurations include too, and the hand-off views carry a map of the spare cells.

Results
~~~~~~~

The figures come from runs 038 and 039, unless another run is named. Figures that touch the SRAMs
rest on the macro's typical-only timing view with a 10% derate, and its power on the assumed 10 mW,
so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure and target
     - 2.8 GS/s
     - 3.2 GS/s
   * - Core clock at ss, 1.60 V, 100 C, 5% OCV: 11.428 ns at 2.8 GS/s and 10 ns at 3.2 GS/s,
       setup uncertainty 0.343 ns
     - setup +2.403 ns (tt +4.160, ff +4.436)
     - setup +0.975 ns (tt +2.748, ff +3.247)
   * - Hold at ss, tt and ff in the three modes, at least 0 with 50 ps
     - +0.064 ns (ff, every mode)
     - +0.064 ns (ff, every mode)
   * - Ring and scan clocks at 50 ns, setup uncertainty 1.5 ns
     - +20.448 ns in shift and capture at ss
     - +20.448 ns
   * - Setup margin by stage (synthesis, placement, clock tree, routed), 15, 10, 5 and 0% of the
       period: 1.714, 1.143, 0.571 and 0 ns at 11.428 ns, 1.500, 1.000, 0.500 and 0 ns at 10 ns
     - +3.557, +2.520, +2.710, +2.300 ns
     - +2.129, +1.090, +1.280, +0.880 ns
   * - Port budgets outside the block: lanes 4.6 ns, ``trig_*`` and ``ts_*`` 5.7 ns, ``rd_*``
       5.1 ns, ring 20 ns, the same at both grades, which leaves 5.06, 3.96 and 4.56 ns inside at
       10 ns
     - met (in the setup above)
     - met. Lane 0's inputs are the worst paths at 10 ns (+0.88 ns routed, run 034)
   * - Throughput, 32 samples per cycle
     - 32 (testbench workload)
     - 32 (workload at 10 ns too)
   * - Trigger flag at the north edge, at most 12 cycles (120 ns at 10 ns)
     - 9 cycles
     - 9 cycles (90 ns)
   * - Readout rate, one word per cycle
     - 1.0
     - 1.0
   * - Testbench at the grade's period, every run passes
     - 12 of 12
     - missed: 6 of 12 runs pass at 10 ns, and the others miss the locked cases' ring-action
       deadlines
   * - Starting utilization, 45%
     - The outline was fixed at 45.0% for the netlist at RTL freeze (run 008). This netlist gives
       45.2%, and the routed block 49.5% by sign-off's count, 48.5% by the flow's and 48.3% without
       the spares
     - the same layout
   * - Outline, die at most 6,150,000 um2
     - core 4,254.1 x 1,417.1 um (3.00:1), die 6,147,045 um2
     - the same layout
   * - Size, about 40,000 cells
     - 41,351 synthesized cells, 61,810 placed
     - the same layout
   * - Spare cells, 1 to 3% of the placed cell area
     - 1.57% (10,170 um2, 1,152 cells, 0.58 mW at tt), all where they were created (run 034)
     - the same layout
   * - Power at tt with the testbench workload (no target)
     - 204.6 mW (19.2 mW clock)
     - 221.9 mW (21.8 mW clock)
   * - Static IR drop with 10 mW per SRAM, 3% per rail. The 10 mW is the specification's and is
       not scaled with the clock
     - 0.81% on ``VPWR``, 0.77% on ``VGND``
     - 0.86% on ``VPWR``, 0.82% on ``VGND``
   * - Port registers within 300 ps of the mean clock arrival
     - Sign-off gives at most 0.220 ns. The flow's report gives -0.220 to +0.164 ns at ss, -0.100
       to +0.100 ns at tt and -0.067 to +0.068 ns at ff, with no clock change after routing (run
       034)
     - the same layout and clock, at ss, tt and ff
   * - Clock taps within 0.15 ns
     - 0.106 ns routed at ss, 0.066 ns at tt, 0.040 ns at ff, and 0.061 ns after the tree (run 034)
     - the same layout
   * - Input hold at ff without a port driver (timing models), at least 0 with 50 ps
     - +0.068 ns on the scan inputs, +0.076 ns on the lanes (``make handoff`` on this layout)
     - the same
   * - Pre-route RC against OpenRCX, max set at ss: the 500 longest nets within 10% in capacitance,
       the 100 worst paths within 5% in delay
     - missed: 222 nets outside, no path outside
     - missed: 222 nets, paths met
   * - Pre-route RC against OpenRCX, min set at ff, the same bounds
     - missed: 188 nets, 62 paths
     - missed: 188 nets, 3 paths (worst +12.3%, a scan output)
   * - DRC, LVS, antennas, clean
     - clean
     - clean

Closed
~~~~~~

These items are closed at release 2.1.

- The RTL of every unit at full size, and its self-checking testbench of twelve runs, which pass in
  Verilator and in the four-state simulator at 11.428 ns. Sign-off's bench, gate-level simulation
  of the synthesized and routed netlists, coverage (99.5% of lines and 97.3% of branches, with no
  exclusion for the revision's constant bits) and the mutant bars pass (runs 036 to 039).
- The second review's cases (R11 to R15 in ``doc/design_review.rst``), and the core clock during a
  core reset, which may stop while ``core_rst_n`` is low and run at any rate up to the grade's clock
  (``doc/interface.rst``).
- Synthesis, equivalence of the synthesized and routed netlists with the RTL, and CI's equivalence
  of the placed netlist, with the spare cells in each.
- Floorplan, scan (nine chains, the spare flops among them), clock trunk, placement, spare cells,
  routing, the input and register hold and limit ECO, fill and GDS. Routing keeps met5 clear of
  signal wires over the SRAMs and puts the clock nets above the leaves on met4 and met5. Every
  stage meets its setup margin at both grades, and sign-off passes timing in all three modes at
  ss, tt and ff, electrical limits, clocks, crossings, power, IR drop, DRC and LVS at both grades
  (runs 036 to 039).
- The clock taps lie within 0.15 ns at ss, tt and ff once routed (0.106, 0.066 and 0.040 ns). The
  port registers lie within 300 ps of the mean at every corner from the clock tree alone, with no
  clock change after routing (run 034).
- Spare cells: 64 groups of kinds chosen from the control logic's likely changes, 1.57% of the
  placed cell area. They are placed by query near the control registers of each clock, fixed, tied
  and stitched into the scan chains, and the spare report finds them in the routed database where
  they were created (run 034). The revision's tie cells stay through synthesis and layout beside
  the ring node's read multiplexer.
- The metal-only ECO flow: the kit's stage, which applies a connection list on spare cells with
  every other wire held, the ECO sign-off template with its ``[frozen]`` table, and
  ``make eco-signoff``. The trial of run 035 set the revision to ``0x02`` and moved a gate and a
  flop of the ring node onto spares. It kept every cell and pin, every other net and the clock trunk
  of the release, and gave SIGNOFF PASS at 2.8 GS/s. It was never released, and its files were kept with
  the run record, not in ``eco/``.
- The 3.2 GS/s grade from the same layout, with its own constraints, sign-off configuration,
  record, hand-off views and stage margins, and the plan's budget for both grades
  (``doc/plan.rst``).
- Hold at the inputs without a port driver, which is checked and repaired after routing and shown
  by the hand-off's timing-model check for both grades.
- Scan capture mode. The test procedure is stated in ``doc/plan.rst`` and ``doc/integration.rst``,
  and sign-off times the mode with setup and hold positive at ss, tt and ff (run 020).
- The project's own checks that ``make signoff`` runs: scan shift through every chain, the
  four-state reset check on the RTL and on the synthesized and routed netlists at the grade's
  period, the stage margins, and the floorplan and scan targets. The clock reports of taps and port
  registers, their agreement and the spare report run with ``make clock-report`` and
  ``make route-report``, not with ``make signoff``.
- The flow set-up that other blocks adopt (``flow_kit/``, ``doc/flow.rst``), now with spare cells
  and the metal-only ECO stage.
- Hand-off views for each grade (``make handoff``, ``make handoff GRADE=3g2``,
  ``doc/integration.rst``): GDS, LEF, and Liberty and SPEF for each corner, each model written in a
  session of its own corner, the netlist, SDCs for each of the three modes and each corner, and the
  spare map. The correlation record is ``doc/correlation.rst``.

Open
~~~~

- RC correlation (``rc_correlation`` in ``signoff/pending``). At the slow corner 222 of the 500
  longest nets fall outside 10% in capacitance, and none of the 100 worst paths falls outside 5%.
  At the fast corner 188 nets fall outside. At the 3.2 GS/s grade 3 of the 100 paths do (short scan
  and timestamp outputs, worst +12.3%), and at the 2.8 GS/s grade 62, where the worst fast paths
  are half-cycle SRAM reads (up to +28.8%). Four attempts on the net bound (runs 006, 009 and 015)
  failed, because coupling to neighbours that only the detailed router decides makes up 21 to 61%
  of a long net's capacitance. No new attempt was made for releases 1.1 to 2.1.
- The testbench at 10 ns (``bench_grade`` in ``signoff/pending``). Six of the twelve runs
  (trigger, decimation, record_limits, stop, readout and ring_reset) miss deadlines that the locked
  cases set in core words for 11.428 ns, because a 50 ns ring frame takes 14% more core words at
  10 ns. None reports a data error, but four stop at the error limit, so their later checks do not
  run at 10 ns. The workload, align, ring, core_reset, lane_errors and apply_reset runs pass at
  10 ns (run 037).
- The clock report after the tree and the routed one differ by more than 0.1 ns on 47 of the 423
  port registers at ss (worst 0.133 ns, lane 7's inputs). At tt and ff they agree within 0.1 ns
  (run 034).
- Setup at 10 ns fell from +1.400 to +0.975 ns. The hold repair after the tree found 885 endpoints
  where release 2.0's found 485, and put 2.8 ns of delay cells on lane 0's inputs, which are now
  the worst paths. The cause inside the tree was not traced (run 034).
- Spares reach most control registers within 160 um (a median of 21 to 55 um by unit, 130 um in
  the readout). The bank flags and clock gates of the readout and the write unit in the channel
  between the macro rows, and bank 6's flags in the north band, lie 380 to 500 um from a group
  (run 034).
- The register hold repair after routing found nothing to repair in this layout (+0.044 ns before
  it), so that step is in place but not exercised.
- The metal-only ECO trial was judged on a copy of the release's views (run 035). It gave SIGNOFF
  PASS at 2.8 GS/s. At 3.2 GS/s every check but the DRC deck passed (SIGNOFF PARTIAL), and DRC was
  not run at that grade on the same GDS. The trial's first connection list failed the electrical
  check at 3.2 GS/s, where a small gate drove a spare 101 um away. The stage does not time a
  change, so a fix must count the new wire's load. The hand-off views of a metal-only revision
  have not been built.
- The layout's logic sits in a wedge at the south middle, and the lane units are not held under
  their pins, because the placer draws them to their loads (runs 007 and 028).
- Hold at the inputs without a port driver is still mended after routing, by a delay cell on one
  input (``scan_in[5]``) in this layout.
- The locked limits give clock periods for the functional and shift modes only. Capture mode takes
  its period and uncertainty from an entry in ``signoff/meridian_acq.settings.toml``, the same as
  shift mode's (run 020).
- One drawn mutant survives, the missing reset of ``issued_valid``, a register that is loaded on
  every clock (runs 036 and 037).
- A decimator whose first stage ends in carry-save rows was tried for the 3.2 GS/s grade and left
  out, since the testbench does not run its changed paths at a ratio of 8 or average at a ratio of
  4 (run 028).
- The correctable lane skew is 2 words, because ``DESKEW_DEPTH`` is at its lower limit of 4 to come
  nearest the planned size (run 001).
- The SRAM timing and power rest on the macro's typical-only view and an assumed 10 mW per macro at
  either grade, so those figures are estimates.

Release 2.0
-----------

Release 2.0 is commit ``900d6b6``, which holds the records of its layout at both grades and is the
first release of the 3.2 GS/s grade. Runs 029 (2.8 GS/s) and 030 (3.2 GS/s) recorded it from a
clean checkout of ``9f6c51f``. In run 029 the stage margin check missed its routed report, which
was fixed in ``934d43a``. In run 030 the power and IR drop checks failed, because the workload ran
``core_clk`` at 11.428 ns. Commit ``68d9e38`` clocks the power run at the grade's period, and the
two checks were renewed with ``--only power,ir``. The release runs are 031 (``make signoff``) and
032 (``make signoff-3g2``) from a clean checkout of ``900d6b6``, each SIGNOFF PASS with 30 checks,
the record check among them, on the final DEF ``d80f7ae1d4da5eebed83e5b9c8170c9b``. Runs 026 to 028
led up to it.

Changes
~~~~~~~

- The layout is built at the 3.2 GS/s grade's constraints (``constraints/func_3g2.sdc``, written
  from ``constraints/func.sdc`` by ``scripts/grade_sdc.py``) and judged at either grade.
  ``GRADE=2g8`` (the default) or ``GRADE=3g2`` selects the constraints of the stage margins, the
  synthesis check, the path classes, the hand-off views and the sign-off configuration. At 3.2 GS/s
  the sign-off configuration takes ``-D grade=_3g2`` and keeps its own record under the name
  ``meridian_acq_3g2`` (runs 029 and 030).
- Release 1.2 timed at 10 ns met routing (+0.114 ns) but not the stage margins (+0.532, -0.060
  and +0.040 ns against 1.5, 1.0 and 0.5 ns), and the short paths were logic depth (run 026).
  Synthesis now builds hand-written adders as its own adders (run 027). The readout keeps its
  prepared outcomes, so that ``rd_ready`` only selects. The write unit keeps the record's first
  address and word count with the descriptor. The trigger moves its last-event prefix to the next
  stage and splits its differences (run 028). No port, function or latency moved.
- The stage margin check times each stage's database again with the grade's constraints, and the
  clock tree stage on the slow extraction rules, which the repair after the tree also uses (run
  027).
- The flow's clock report leaves antenna diodes on port nets out of the port registers.
- CI also checks that the 3.2 GS/s constraints are current and that synthesis and placement keep
  their margins at 10 ns.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.8 GS/s (run 031)
     - 3.2 GS/s (run 032)
   * - Setup at ss, tt, ff in functional mode
     - +2.828, +4.131, +4.377 ns
     - +1.400, +2.900, +3.346 ns
   * - Setup in shift and capture at ss, hold at ff
     - +21.546, +0.032 ns
     - +21.546, +0.032 ns
   * - Stage margins: synthesis, placement, clock tree, routing
     - +3.524, +2.710, +2.780, +2.850 ns
     - +2.096, +1.280, +1.350, +1.420 ns
   * - Power at tt, of which the clock
     - 202.7 mW, 17.8 mW
     - 219.8 mW, 20.3 mW
   * - Static IR drop, ``VPWR`` and ``VGND``
     - 0.81%, 0.76%
     - 0.86%, 0.81%
   * - Port registers from the mean, ``core_clk`` insertion at ss
     - 0.216 ns, 4.894 ns
     - 0.216 ns, 4.894 ns
   * - Cells, utilization
     - 41,328 logic cells, 60,076 placed, 49.3%
     - the same layout
   * - Routed clock taps at ss, tt, ff (run 028)
     - 0.155, 0.101, 0.065 ns
     - the same layout
   * - RC correlation, outside at ss and ff
     - 237 and 206 nets, 2 and 52 paths
     - 237 and 206 nets, 2 and 8 paths

Open
~~~~

- RC correlation (``rc_correlation``). At the slow corner 237 of the 500 longest nets and 2 of the
  100 worst paths fell outside (+5.4% and +5.3%, readout paths to clock gates of 4.5 to 5.9 ns).
  At the fast corner 206 nets fell outside, with 8 paths at 3.2 GS/s, four of them half-cycle SRAM
  reads (worst +30.7%), and 52 other short paths at 2.8 GS/s.
- The testbench at 10 ns (``bench_grade``). Six of the twelve runs missed the ring-action deadlines
  that the locked cases set for 11.428 ns, with no data error. The workload run passed with 32
  samples and one readout word per cycle and a trigger latency of 9 cycles.
- The routed clock taps spread 0.155 ns at ss, 5 ps over the plan's 0.15 ns, though they were
  0.058 ns apart after the tree. The trunk's west half routed 0.17 ns slower than the tree step's
  estimate and the east half 0.07 ns, with nearly the same lengths (run 028). Release 2.1 closed
  this.
- The clock report after the tree and the routed one differed by more than 0.1 ns on 72 of the 420
  port registers at ss (worst 0.132 ns, lane 0's inputs). The port registers kept 84 ps of the
  300 ps bound at ss, so the channel clock nets got no route of their own.
- The layout's logic sat in a wedge at the south middle, with the lane units away from their pins.
  At 10 ns the lane pins kept +2.067 ns routed, so the input stage was not moved (runs 007 and 028).
- Hold at the inputs without a port driver was mended after routing, by delay cells on 4 inputs.
- Capture mode took its period and uncertainty from a project entry, as in release 1.1. One drawn
  mutant survived, the missing reset of ``issued_valid``. The decimator with carry-save rows was
  left out (run 028). The correctable lane skew stayed at 2 words, and the SRAM figures at
  estimates, with 10 mW per macro at either grade.

Release 1.2
-----------

Release 1.2 is commit ``a5c879a``, which holds run 024's record and changes nothing else. Run 024
recorded the layout from a clean checkout of ``4d324f5``. An earlier record run from ``c1be06e``
was stopped during sign-off, once the hand-off's timing models showed the scan inputs at -0.019 ns
of hold at ff without a port driver, and its figures were not kept. The release run is 025, a plain
``make signoff`` from a clean checkout of ``a5c879a``, SIGNOFF PASS with 30 checks on the final DEF
``a811076107bfb0e4ad37afb3b4f34e85``. Run 023 led up to it.

Changes
~~~~~~~

- The clock tree is right before routing. The tree step prices its wires by the slow corner's
  OpenRCX rules, the flow no longer balances the taps again on the global routes, and the port
  register clock ECO is gone. Every ``core_clk`` port register lies within 300 ps of the mean
  clock arrival at ss, tt and ff with no clock change after routing, from -0.228 to +0.201 ns at ss
  (runs 023 and 025).
- The clock report after the tree and the routed one agree on the tap spread within 0.023 ns at
  every corner, and on every port register within 0.1 ns at ff (run 023).
- The flow kit carries the pricing, fails a clock tree stage that leaves it out, and reports the
  clock agreement, the clock wires by level and layer against the tree stage's estimate, and each
  clock's insertion delay, buffers and power (``doc/flow.rst``).
- The ECO on the routed design times input hold at ff alone, as sign-off times it, and repairs
  slew and load limits on the extracted wires in a step of its own. In this layout it gave 47
  inputs a delay cell and repaired one long net. Timed with both corners loaded, the hold step had
  missed the scan inputs (run 023).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs 024 and 025)
   * - Setup at ss, hold at ff
     - +1.543, +0.053 ns
   * - Setup in shift and capture at ss
     - +21.483 ns
   * - Stage margins: synthesis, placement, clock tree, routing
     - +1.960, +1.370, +1.440, +1.540 ns
   * - Port registers from the mean at ss, tt, ff (sign-off)
     - 0.228, 0.131, 0.083 ns, without a clock ECO
   * - Clock taps at ss, tree stage and routed
     - 0.072, 0.084 ns
   * - Cells placed, cell area
     - 58,335, 630,098 um2
   * - Power, IR drop on ``VPWR`` and ``VGND``
     - 203.0 mW, 0.81% and 0.77%
   * - DRC, LVS, antennas, routing
     - clean
   * - RC correlation, outside at ss and ff
     - 238 and 187 nets, 1 and 33 paths

Open
~~~~

- RC correlation. At the slow corner 238 nets and 1 path fell outside (+5.5%, a crossbar path of
  6.8 ns). At the fast corner 187 nets and 33 paths fell outside, 32 of them half-cycle SRAM reads
  of 0.11 to 0.52 ns and one a scan output. The 101 nets that the ECO on the routed design changes
  after the global route were left out.
- The clock report after the tree and the routed one differed by more than 0.1 ns on 124 of the
  420 port registers at ss (worst 0.183 ns) and on 7 at tt. Lane 1's input registers came out
  0.17 ns earlier than foretold, and the trigger and timestamp output registers up to 0.17 ns
  later, because the pad and tree nets that climb the middle channel detour round the macros
  (run 023).
- The SRAM channels left clock nets no straight path, because met3 is blocked over the macros and
  met5 is kept clear, so the longest clock nets detoured by up to 46% (run 023).
- Hold at the inputs without a port driver was still mended after routing, by the ECO's hold step,
  because the flow's hold repair works on estimated wires.
- Capture mode's period came from a project entry, three drawn mutants survived (lane ``seeded``,
  ``bank_recording`` and ``issued_valid``), and the lane skew, lane placement and SRAM estimates
  stood as in release 1.1.

Release 1.1
-----------

Release 1.1 is commit ``db9fe7a``. Run 021 recorded the layout from a clean checkout of
``b01a1f0``, and commit ``5819870`` holds its figures. In that run the RC correlation refused the
final DEF, because the port ECO had put 344 pins into it that the global-route estimate lacks.
Commit ``db9fe7a`` lets the ECO rounds write the nets they change and leaves those nets out of the
correlation. It builds the same layout and holds run 021's record, so it is the release. The
release run is 022, a plain ``make signoff`` from a clean checkout of ``db9fe7a``, SIGNOFF PASS
with 30 checks in 85 minutes, on the final DEF ``0664fc09f6496a8a4cb389eec95053d1``. CI passed 8 of
8 on the same commit. Runs 019 and 020 led up to it.

Changes
~~~~~~~

- Every ``core_clk`` port register lies within 300 ps of the mean clock arrival at ss, tt and ff.
  An ECO after routing gives the 160 early lane input registers, on 30 leaves, clock buffers of
  their own, timed on OpenRCX's extraction (run 019).
- Hold at every input is non-negative at ff without a port driver, as the delivered timing models
  time the block (+0.038 ns on the scan inputs, +0.049 ns on the lanes). The same ECO puts a delay
  cell behind three inputs (``lane_data[173]``, ``scan_in[0]`` and ``scan_in[5]``), and the
  integration notes no longer ask the top for extra hold margin.
- Scan capture mode is constrained (``constraints/capture.sdc``, one capture pulse on one domain
  at a time) and timed by sign-off as a third mode (run 020), and the hand-off writes its
  constraints.
- Commit ``9d61668``, not ``623ab7c``, is named release 1.0, because ``623ab7c`` fails the record
  check on a plain sign-off (runs 017 and 018).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 021 and 022)
   * - Setup at ss, hold at ff, three modes
     - +1.332, +0.068 ns
   * - Setup in capture mode at ss
     - +21.273 ns
   * - Stage margins: synthesis, placement, clock tree, routing
     - +1.960, +1.370, +1.520, +1.290 ns
   * - Port registers from the mean at ss, tt, ff (sign-off)
     - 0.155, 0.088, 0.057 ns
   * - Clock-pin transition at tt
     - 130.6 ps
   * - Cells placed, cell area
     - 58,018, 622,132 um2
   * - Power, IR drop on ``VPWR`` and ``VGND``
     - 202.6 mW, 0.81% and 0.77%
   * - RC correlation, outside at ss and ff
     - 226 and 179 nets, 2 and 44 paths

Open
~~~~

- RC correlation. At the slow corner 226 nets and 2 paths fell outside (worst +5.2%, the core
  reset's recovery to two flags of bank 5). At the fast corner 179 nets and 44 paths did, all
  half-cycle SRAM reads of 0.10 to 0.28 ns. The 71 nets that the port ECO changes after the global
  route were left out.
- The port registers were brought to the mean only after routing. The tree step balanced its
  leaves on an estimate that put clock wires on met3 and met4, while the leaf nets routed on met1
  and met2, so no report before routing showed the offset, and the ECO had to run again whenever
  placement or routing changed (run 019).
- The locked limits give clock periods for the functional and shift modes only. Capture mode took
  its period and uncertainty from a project entry, the same as shift mode's, since sign-off
  otherwise holds it to the core period (run 020).
- Three drawn mutants survived, each the missing reset of a register that is loaded on every clock
  (lane ``seeded``, ``bank_recording`` and ``issued_valid``). None changes the ports at the
  specified clocks.
- The correctable lane skew was 2 words (run 001), the lane units were not held under their pins
  (run 007), and the SRAM figures were estimates.

Release 1.0
-----------

Release 1.0 is commit ``9d61668``, the first commit that holds the record of its own layout. Run
017 recorded that layout from a clean checkout of ``623ab7c``, which holds the met5 keep-out over
the SRAMs and the min set's wire context (run 015), the flow's reports on OpenRCX's extraction (run
016) and the flow kit (run 014). Commit ``9d61668`` adds run 017's record and changes only
``runs/`` and the two pictures in ``doc/``. The release run is 018, a plain ``make signoff`` from a
clean checkout of it, SIGNOFF PASS with 30 checks on the final DEF
``0c922218fda163240bbaec0b7f8982d3``. Commit ``623ab7c`` was named release 1.0 until run 018, but
it still held run 013's figures, so a plain sign-off of it fails the record check on
``setup_slack_ns`` (1.3323 ns against 1.6485 ns). Runs 001 to 016 built the block up to this
release.

Changes
~~~~~~~

This is the first release. Its RTL holds the second review's changes of commit ``742ca4d`` (R11 to
R15 in ``doc/design_review.rst``, run 013). Since run 013, the met5 keep-out over the SRAMs has
removed the class of nets and the two paths that missed the RC correlation, and a wire context of
its own for the min RC set took that set from 320 to 179 nets outside (run 015). Setup at routing
fell by 0.32 ns against run 013, because hold repair at the fast corner sees the min set's larger
capacitance. Mutant 113 is killed by the core reset run since commit ``bb384f0``.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 017 and 018)
   * - Setup at ss, hold at ff
     - +1.332, +0.068 ns
   * - Setup in shift mode at ss
     - +21.273 ns
   * - Stage margins: synthesis, placement, clock tree, routing
     - +1.960, +1.370, +1.520, +1.290 ns
   * - Port registers, earliest against the mean at ss, tt, ff
     - 0.344, 0.190, 0.125 ns
   * - Cell area, wire length
     - 621,840 um2, 4.02 m
   * - Power at tt, IR drop on ``VPWR`` and ``VGND``
     - 202.4 mW, 0.81% and 0.77%
   * - RC correlation, outside at ss and ff
     - 226 and 179 nets, 2 and 42 paths
   * - CI (``bash .ci/run``)
     - 8 passed, 0 failed

Open
~~~~

- RC correlation. At the slow corner 226 nets and 2 paths fell outside (worst +5.2%). At the fast
  corner 179 nets and 42 paths did, all half-cycle SRAM reads of 0.10 to 0.28 ns.
- Sign-off passed its 500 ps limit for the port registers, but the lane 0 input registers lay
  0.344 ns before the mean clock arrival at ss, outside the plan's 300 ps. They hang from leaves
  near the trunk taps, and no estimate before routing showed the offset (runs 011 and 016).
- Mutants 27, 101 and 105 survived, each the missing reset of a register that is loaded on every
  clock (lane ``seeded``, ``bank_recording`` and ``issued_valid``).
- Timed without a port driver, as the timing models are, hold at ff read -0.012 ns on the scan
  inputs and +0.010 ns on the lanes, and the integration notes asked the top for 0.02 ns of hold
  margin on ``scan_in``.
- Capture mode (``test_mode`` at 1, ``scan_en`` at 0) had no constraints of its own.
- The correctable lane skew was 2 words (run 001), the lane units were not held under their pins
  (run 007), and the SRAM figures were estimates.
