Release 2.3 recorded at 2.8 GS/s
================================

``make eco-signoff ECO=lane_hold THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record`` in a clean
checkout of commit ``75ebe64``, with an empty ``build/``, beside the locked limits. The ECO is
revision ``0x03`` in ``eco/lane_hold/``, which names ``level_crossed`` as its base. Make first built
release 2.1's layout from the committed files (final DEF ``bb763a5dd8be6eb0f9441b3b604e3a8b``, the
release's), then revision ``0x02``'s patched layout (``e6528e169277c4da548cbca353658071``, release
2.2's), and applied the new connection list to it. The patched final DEF is
``00a58650c6b82a4124777a989aec4de0``, the same as in the trial of the list before the commit.
``make eco-synth eco-net-report ECO=lane_hold`` ran first in the same checkout, so that run 045
could use the same build::

    figures: ... synth_cells=41254 die_area_um2=6.147e+06 core_area_um2=6.0285e+06 cell_area_um2=6.4577e+05
      wire_length_um=3.9668e+06 power_mw=204.58 period_ns=11.428 setup_slack_ns=2.4029 hold_slack_ns=0.063522
      timed_endpoints=85922 exceptions=24 excepted_endpoints=38864 max_delays_ns=61.428
    SIGNOFF PASS meridian_acq_eco_lane_hold: 30 passed; not applicable: rebuilt, levels, faults, record

Every check ran, DRC (2,124 s, 0 markers) and LVS included. The record wrote 16 figures under
``meridian_acq_eco_lane_hold`` in ``runs/signoff.csv``.

The faults
----------

Revision ``0x02`` had two faults in the lane and deskew logic. In ``lane_unit`` the comma aligner
ran from the core reset's release whatever ``configured`` said, and only the lane's word, marker
and flag outputs waited for the configuration. The lanes therefore locked on markers sent while the
core waited for its automatic APPLY, and ``deskew_control``, whose count of words without a marker
saw none of the gated markers, was ready to open a round at the first marker after the APPLY, even
in the middle of a marker period. With the lanes skewed, that round paired late markers of one
period with early markers of the next, and ``deskew_error`` was set on a legal link. In
``deskew_control`` the count was also restarted by the error pulse, which comes only when the
misplaced marker leaves the buffer, up to ``DESKEW_DEPTH`` - 1 cycles after it was written, so the
deskew let the next qualifying round pass and lost a marker period of samples.

The RTL patch passes ``realign | ~configured`` to the aligner, and restarts ``quiet_count`` on
``realign | ~all_locked | (|marker_written)``. In the laid-out netlist the REALIGN register drives a
``buf_4`` (``rebuffer18496``), below which two trees (``rebuffer18497`` and ``rebuffer18500``) reach
the eight aligners' four pins each, and the deskew control and one scan input hang on the first
buffer. Synthesis folded the quiet count's restart into a ``nor3`` of the two ``or4`` of written
markers and the round's clear, whose output also feeds the deskew lock, so the count's two
next-state gates take a new net of their own.

The change in metal
-------------------

::

    metal_eco: 6 spares taken, 21 connection changes (0.6 s)
    metal_eco: 15 nets changed, 9 tie pins freed, 0 empty nets removed
    metal_eco: scratch route done, detailed route left 0 violations on the changed nets, 161 in all (9.3 s)
    metal_eco: check_drc 120 violations, 0 new; non-default spacing missed at 0 places; antenna violations on 0 nets, 0 before (10.4 s)
    metal_eco_def: cells added 0, removed 0, moved 0, resized 0, of 492644
    metal_eco_def: 62117 nets held, 0 differ, 0 lost, 0 unlisted new
    metal_eco_def: 10 clock trunk nets among the held nets, 0 differ
    metal_eco_def: fill shapes 1234220 before, 1234100 after, 806 removed, 686 added

Sign-off's frozen check, which reads revision ``0x02``'s final DEF as its start, agrees::

    PASS  frozen       6 of 6 items passed
      ports 0 changes, base_layers 0 changes, clock_tree 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
      cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16

It counts 16 nets routed again. The two final DEFs differ in 15 nets, the 9 changed and 6 new
nets that the stage lists, and the sign-off command's extra count was not traced further.

The 120 ``check_drc`` markers are release 2.1's own (run 036). The changed-net report (an excerpt
in ``runs/044-release-2.3-record-2g8/net_report.txt``) passed before sign-off started. The worst
slew of a changed net is 0.468 ns at ``spare_20_inv_2_1/A``, on the ``nand4`` of the lane locks,
whose new 73 um load it carries (limit 0.75 ns). The ``core_configured`` net grew to 241 um and
0.056 pF on its ``sdfrtp_2``::

    setup 2g8 ss: 12 nets timed, worst +2.975 ns through lane_realign, 3 with no timed path (_2813_, spare_20_low, spare_24_low), PASS
    setup 3g2 ss: 12 nets timed, worst +1.547 ns through lane_realign, 3 with no timed path (_2813_, spare_20_low, spare_24_low), PASS
    hold ff: 12 nets timed, worst +0.228 ns through _2051_, 3 with no timed path (_2813_, spare_20_low, spare_24_low), PASS
    net_report: PASS, 15 nets, 0 failing, 3 with no timed path

The worst path through the new cells runs from the REALIGN register to an aligner. The spare map
after the change (an excerpt in ``runs/044-release-2.3-record-2g8/spare_map.txt``, from ``make
eco-handoff ECO=lane_hold``) gives 19 spares used and 1,069 free of 1,088, and groups 20 and 24
keep 14 of their 17 cells each. It reads the stage reports of both revisions, and with revision
``0x03``'s alone it fails on the 13 spares of revision ``0x02`` (``spare_15_sdfrtp_1_0 is used but
not among the stage's spares``, and 12 more).

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - func
     - +2.403
     - +4.160
     - +4.436
     - +0.436
     - +0.156
     - +0.064
   * - shift, capture
     - +20.447
     - +22.289
     - +22.565
     - +0.436
     - +0.156
     - +0.064

These equal revision ``0x02``'s (run 040), since the worst paths do not pass the change. Power at tt
with the workload is 204.6 mW, and the static IR drop 0.81% on ``VPWR`` and 0.77% on ``VGND``. The
port registers lie within 0.220 ns of the mean at ss. ``make eco-clock-report ECO=lane_hold`` gives
a tap spread of 0.106, 0.065 and 0.039 ns at ss, tt and ff, and port registers from -0.220 to
+0.164 ns of the mean at ss, as revision ``0x02``. The bench passed its 12 runs on the patched
copies (6.1 s of RTL simulation), gate-level simulation 24 of 24 on the synthesized and the final
netlist, coverage 99.5% of lines and 97.5% of branches, and the mutants 100% and 95%, with
release 2.1's ``issued_valid`` survivor. Two drawn mutants fell in the changed logic, the aligner's
REALIGN condition inverted and a quiet count bit stuck at 0, and both were caught. Equivalence and the RTL check proved the layout equal to
the patched RTL.

Tests seen to fail
------------------

The new checks were run once on RTL without the mends, with ``make eco-bench ECO=NAME
ECO_ROOT=runs/044-release-2.3-record-2g8/failonce``. Each folder there holds an RTL patch, the
test patch and the ECO's configuration under its own name. The first failing line of each run
that failed is given. The other runs passed.

.. list-table::
   :header-rows: 1

   * - Folder
     - Input
     - Result
   * - ``no_lane_hold``
     - The patched RTL without the aligner's hold
     - core_reset fails: ``early markers: LANE_STATUS 000000ff once the core is configured, expected
       no lane locked``, then the latency search settles on 5 cycles (15 on the mended RTL) and the
       sweep fails at words 2 and 3 of 5 and 2, 3 and 4 of 6 (``apply at word 3 of 5: STATUS
       0050020c, expected the deskew locked without an error``, the fault's own STATUS).
       ring_reset fails: ``ring reset 0.0 ns after the core reset: STATUS 00000006 shows the lanes
       locked before the core is configured``
   * - ``no_count_keep``
     - The patched RTL with the quiet count restarted at the error
     - ring fails: ``extra marker 4 words before the round: 13 sample words lost, expected 4``, and
       the same at 5 words
   * - ``neither_mend``
     - Revision ``0x02``'s RTL with the revision at ``0x03``
     - core_reset, ring_reset and ring fail as above

Open and unchecked
------------------

- The sweep's claim that the APPLY executes at every word of a marker period rests on the APPLY's
  latency being the same after every reset with the core clock stopped and restarted at a fixed
  ring phase. The bench measures it from the ports (15 cycles at 11.428 ns, 17 at 10 ns) with the
  same model of the lock as the sweep, and on RTL without the hold it measures a wrong latency
  and fails in the sweep, at 5 of the 11 steps.
- The extra marker 6 words before a round does not tell the two RTLs apart with no skew, because
  the error is then found one cycle after the write. Leads of 4 and 5 words do.
- The ring reset check tells a cut APPLY from an executed one by the trigger level in force after
  it, and tests the hold only in the steps where the APPLY was cut.
- The new checks were run at ``DESKEW_DEPTH`` 12 only in a scratch copy of an earlier form of the
  bench, which read the execute cycle from inside the design and so could not run on a netlist.
  They passed there on the mended RTL and failed on revision ``0x02``'s RTL, and an older check of
  the core_reset run failed there on its timing. The committed bench runs at the block's depth of
  4, since its depth is the RTL's default.
- Stuck-at test coverage was not measured. The six new gates lie between scan flops and are
  observable in capture mode, but no coverage figure is given.
