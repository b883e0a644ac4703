Release 2.4 recorded at 2.8 GS/s
================================

``make eco-synth eco-net-report ECO=deskew_quiet THREADS=8 FLOW_CORES=8`` and then ``make
eco-signoff ECO=deskew_quiet THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
commit ``356551d``, with an empty ``build/``, beside the locked limits. The ECO is revision ``0x04``
in ``eco/deskew_quiet/``, which names ``lane_hold`` as its base. Make first built release 2.1's
layout from the committed files (final DEF ``bb763a5dd8be6eb0f9441b3b604e3a8b``, the release's),
then revision ``0x02``'s patched layout (``e6528e169277c4da548cbca353658071``, release 2.2's) and
revision ``0x03``'s (``00a58650c6b82a4124777a989aec4de0``, release 2.3's), and applied the new
connection list to it. The patched final DEF is ``c6b736405eaef86930f9c900f0f0187b``, the same as in
the trial of the list before the commit::

    figures: ... synth_cells=41197 die_area_um2=6.147e+06 core_area_um2=6.0285e+06 cell_area_um2=6.4577e+05
      wire_length_um=3.9709e+06 power_mw=204.59 period_ns=11.428 setup_slack_ns=2.4015 hold_slack_ns=0.063522
      timed_endpoints=85922 exceptions=24 excepted_endpoints=38864 max_delays_ns=61.428
    SIGNOFF PASS meridian_acq_eco_deskew_quiet: 30 passed; not applicable: rebuilt, levels, faults, record

Every check ran, DRC (1,687 s, 0 markers) and LVS included. The record wrote 16 figures under
``meridian_acq_eco_deskew_quiet`` in ``runs/signoff.csv``.

The fault
---------

Revision ``0x03`` restarted the deskew's count of words without a marker on ``realign |
~all_locked | (|marker_written)``. A lane's marker is written as a marker only while the deskew
acquires, so once the deskew was locked no marker restarted the count, and it stayed at its limit. A
misplaced marker is found only as its word leaves the buffer, 3 cycles after the latest lane's copy
of that word entered it. The deskew then unlocked with the count already satisfied, and the first
marker written after that opened a round, however few words separated it from the misplaced one.
With the lanes in one word, an extra marker 3 words before a round let the deskew lock at that
round. With the lanes skewed, the early lanes' markers of that round passed as data before the
error was found, the round opened on the late lanes' markers, was completed by the early lanes'
markers of the next period, failed as a second deskew error, and a further marker period of samples
was lost.

The RTL patch takes the eight ``lane_marker`` signals into ``deskew_control`` and restarts
``quiet_count`` on ``realign | ~all_locked | (|lane_marker)``. In the laid-out netlist the count's
restart is revision ``0x03``'s NAND (``spare_20_nand2_1_1``) of a NOR (``spare_20_nor2_1_1``) of two
``or4`` (``u_deskew_control._082_`` and ``_083_``) and the inverted lock term. The two ``or4`` took
the written markers, the outputs of each lane's NAND of ``lane_marker`` and the inverted lock, which
reach the deskew control through inverter chains of one to seven stages. Their outputs fed that
restart and a ``nor3`` (``remap21806``) with the round's clear, whose inverted output
(``u_deskew_control._035_``) fed the lock's next-state NOR (``u_deskew_control._096_``).

The change in metal
-------------------

The ``or4`` take the lane markers. ``lane_marker`` of lanes 0 and 1 (at x = 825 and 896 um) each
pass through a ``buf_4`` beside the register, lanes 2 and 3 (x = 1,211 and 1,460 um) connect
directly, and lanes 4 to 7 (x = 2,747 to 3,203 um) are ORed from east to west in groups 60, 56 and
53, beside their registers, and the OR is driven to the deskew control through groups 52, 47 and
42. The second ``or4`` takes that OR on all four inputs. The lock's next-state NOR takes the round's
clear (``u_deskew_control._029_``) in place of ``_035_``, which is equal because a written marker
cannot occur while the deskew is locked, and ``remap21806`` and its inverter now drive nothing. ID
bits 0 and 1 move to their tie cells' ``LO`` and bit 2 to ``HI``::

    metal_eco: 13 spares taken, 44 connection changes (0.4 s)
    metal_eco: net u_deskew_control._035_ drives nothing
    metal_eco: 42 nets changed, 16 tie pins freed, 1 empty nets removed
    metal_eco: scratch route done, detailed route left 0 violations on the changed nets, 161 in all (6.3 s)
    metal_eco: check_drc 120 violations, 0 new; non-default spacing missed at 0 places; antenna violations on 0 nets, 0 before (7.1 s)
    metal_eco_def: cells added 0, removed 0, moved 0, resized 0, of 492644
    metal_eco_def: 62102 nets held, 0 differ, 0 lost, 0 unlisted new
    metal_eco_def: 10 clock trunk nets among the held nets, 0 differ
    metal_eco_def: fill shapes 1234100 before, 1233305 after, 10027 removed, 9232 added

The empty net removed is ``u_status._0013_``, left without pins when ID bit 2 moved. Sign-off's
frozen check, which reads revision ``0x03``'s final DEF as its start, passed all six items (ports,
base layers, clock tree, pins, pin order and outline with 0 changes; ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 43). The 120
``check_drc`` markers are release 2.1's own (run 036).

A first list, tried before the commit, drove the OR of lanes 4 to 7 with one ``buf_4`` over 1.9
mm, took the lane markers of lanes 0 and 1 directly and formed the OR from gates of groups 56, 59
and 60 with 150 to 260 um between them. Its changed-net report failed on four nets: 1.951 ns of
slew and 0.449 pF on the long net (limits 0.75 ns and 0.353 pF), 1.004 ns on lane 1's marker and
1.197 and 1.012 ns on the two NOR outputs. The committed list keeps every ``nor2_1`` beside the gate
it drives and gives the long wire a ``buf_4`` every 260 to 560 um. Its report (an excerpt in
``runs/048-release-2.4-record-2g8/net_report.txt``) passed before sign-off started::

    slew: 41 nets measured, worst 0.616 ns at spare_47_inv_2_0/A (ss), limit 0.750 ns on marker_4_7_none_west
    setup 2g8 ss: 30 nets timed, worst +2.745 ns through _2590_
    setup 3g2 ss: 30 nets timed, worst +1.317 ns through _2590_
    hold ff: 30 nets timed, worst +0.192 ns through _2628_
    net_report: PASS, 42 nets, 0 failing, 12 with no timed path

The 12 nets with no timed path are the three revision tie nets, the eight spare groups' tie nets
and ``_035_``. The worst setup path through the change runs from lane 6's ``lane_marker`` register
along the whole chain to ``quiet_count``. The spare map after the change (an excerpt in
``runs/048-release-2.4-record-2g8/spare_map.txt``, from ``make eco-handoff ECO=deskew_quiet`` on a
build with the same final DEF) gives 32 spares used and 1,056 free of 1,088.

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
     - +2.402
     - +4.160
     - +4.436
     - +0.436
     - +0.156
     - +0.064
   * - shift, capture
     - +20.446
     - +22.289
     - +22.565
     - +0.436
     - +0.156
     - +0.064

The worst setup path is release 2.1's, ``lane_data[1]`` into lane 0's comma aligner, 1 ps below
revision ``0x03``'s (+2.4029 ns, run 044). Power at tt with the workload is 204.6 mW, and the static
IR drop 0.81% on ``VPWR`` and 0.77% on ``VGND``. The port registers lie within 0.221 ns of the mean
at ss. ``make eco-clock-report ECO=deskew_quiet`` gives a tap spread of 0.105, 0.064 and 0.038 ns at
ss, tt and ff, and port registers from -0.221 to +0.164 ns of the mean at ss, 1 ps from revision
``0x03``'s at most. The bench passed its 12 runs on the patched copies, gate-level simulation 24 of
24 on the synthesized and the final netlist, coverage 99.5% of lines and 97.5% of branches, and the
mutants 100% and 95%, with release 2.1's ``issued_valid`` survivor. Two drawn mutants fell in the
quiet count, ``|lane_marker`` stuck at 1 and a count bit stuck at 0, and both were caught.
Equivalence and the RTL check proved the layout equal to the patched RTL.

Test seen to fail
-----------------

The new check was run on revision ``0x03``'s RTL with the revision moved to ``0x04``, so that only
the mend is missing, with ``make eco-bench ECO=no_quiet_restart
ECO_ROOT=runs/048-release-2.4-record-2g8/failonce`` and ``make eco-bench-depth ECO=no_quiet_restart
ECO_ROOT=runs/048-release-2.4-record-2g8/failonce``. The folder holds that RTL patch, links to the
ECO's test patch and connection list, and the ECO's configuration under its own name.

.. list-table::
   :header-rows: 1

   * - Depth
     - Result
   * - ``DESKEW_DEPTH`` 4
     - core_reset fails 9 times, the other 11 runs pass. With the lanes in one word: ``extra marker
       on lane 3 (skew 0) 3 words before a round, lanes up to 0 words apart: 3 sample words lost,
       expected 16 for the lock at the second round after it``. With the lanes up to one word apart,
       leads 3 on both lanes (29 lost, the third round) and 4 on the late lane (4 lost, the first
       round, where the late lane's extra marker leaves 3 quiet words). With the lanes up to two words
       apart, leads 3 and 4 on both lanes (29 and 30 lost) and 5 on the late lane (5 lost)
   * - ``DESKEW_DEPTH`` 12
     - core_reset fails at the older check below, then at every lead from 3 to 11 with the lanes in
       one word (``3 sample words lost, expected 32``), and stops at the bench's error limit of 10;
       ring passes

On the mended RTL the same commands pass at ``DESKEW_DEPTH`` 4 (12 of 12 runs, as above), and at
``DESKEW_DEPTH`` 12 the ring run passes and the core_reset run passes every lead of the new check,
70 in all, while failing once at an older check (below).

Further runs
------------

``make eco-bench-grade ECO=deskew_quiet GRADE=3g2`` runs the patched testbench at 10 ns: 6 of 12
runs pass, core_reset with all 30 leads of the new check among them, and trigger, decimation,
record_limits, stop, readout and ring_reset fail on the bench's ring deadlines alone, as for
revision ``0x03`` (run 045). ``make eco-bench-depth ECO=deskew_quiet BENCH_PERIOD=10`` runs
``DESKEW_DEPTH`` 12 at 10 ns: ring passes, and core_reset stops at the error limit on the same ring
deadlines ("bench late: action 0 finished at word 155, deadline 153") before it reaches the new
check. ``scripts/set_depth.py`` stopped with "has 0 lines that set DESKEW_DEPTH, expected 1" on a
file without a depth line.

Open and unchecked
------------------

- At ``DESKEW_DEPTH`` 12 the core_reset run fails once on revisions ``0x03`` and ``0x04`` alike, at
  a check that the released bench makes after the second core reset: it reads STATUS once right
  after a READ write and expects read refused, but finds command busy still set (``register 02
  reads 0000020e, expected 00040000 under mask 00040080``). A probe in a scratch copy read STATUS
  again and found read refused set one read later (``0004020c``). At depth 4 the read comes after
  the command, and on release 2.1's RTL the run passes at depth 12. The check is older than this
  change and was left as it is.
- At 10 ns the new check runs at ``DESKEW_DEPTH`` 4 only, since at depth 12 the core_reset run
  stops at the ring deadlines first.
- The bench's expected round rests on its own model of the lock: markers reach the deskew in their
  lanes' skew order, and a misplaced marker is found 3 cycles after the latest lane's copy of its
  word. It takes the skews of the whole-word delays and treats the lanes' bit slips as equal, which
  holds in the core reset case, where every lane has a slip. The 3 cycles are the RTL's, stated in
  the interface, and not derived by the bench.
- Each lead is sent on one lane of the least skew and, with skewed lanes, on one of the most, and
  not on every lane.
- Stuck-at test coverage was not measured. The 13 new gates lie between the ``lane_marker`` scan
  flops and the ``quiet_count`` scan flops and are observable in capture mode, but no coverage
  figure is given.
