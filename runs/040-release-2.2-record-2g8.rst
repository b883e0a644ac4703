Release 2.2 recorded at 2.8 GS/s
================================

``make eco-signoff ECO=level_crossed THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record`` in a clean
checkout of commit ``cd7267e``, with an empty ``build/``, beside the locked limits. The ECO is
revision ``0x02`` in ``eco/level_crossed/``: STATUS bit 22, level crossed, on release 2.1's base
layers. Make first built release 2.1's layout from the committed files, and its final DEF is the
release's (``bb763a5dd8be6eb0f9441b3b604e3a8b``). It then patched copies of the RTL and testbench,
synthesized the patched RTL, applied the connection list to the routed database, wrote the
changed-net report, and ran the ECO's sign-off configuration::

    figures: ... synth_cells=41327 die_area_um2=6.147e+06 core_area_um2=6.0285e+06 cell_area_um2=6.4577e+05
      wire_length_um=3.9663e+06 power_mw=204.59 period_ns=11.428 setup_slack_ns=2.403 hold_slack_ns=0.063522
      timed_endpoints=85922 exceptions=24 excepted_endpoints=38864 max_delays_ns=61.428
    SIGNOFF PASS meridian_acq_eco_level_crossed: 30 passed; not applicable: rebuilt, levels, faults, record

Every check ran, DRC (2,466 s, 0 markers) and LVS (492,644 instances) included. The record wrote 16
figures under ``meridian_acq_eco_level_crossed`` in ``runs/signoff.csv``.

The change in metal
-------------------

The stage took the 13 spares that the list names and moved the two revision ties::

    metal_eco: 13 spares taken, 42 connection changes (0.6 s)
    metal_eco: 31 nets changed, 24 tie pins freed, 5 empty nets removed
    metal_eco: scratch route done, detailed route left 0 violations on the changed nets, 161 in all (8.2 s)
    metal_eco: check_drc 120 violations, 0 new; non-default spacing missed at 0 places; antenna violations on 0 nets, 0 before (9.0 s)
    metal_eco_def: cells added 0, removed 0, moved 0, resized 0, of 492644
    metal_eco_def: 62095 nets held, 0 differ, 0 lost, 0 unlisted new
    metal_eco_def: 10 clock trunk nets among the held nets, 0 differ
    metal_eco_def: fill shapes 1234781 before, 1234220 after, 3870 removed, 3309 added

Sign-off's frozen check, which reads the rebuilt release's final DEF as its start, agrees (the
same figures in run 041)::

    PASS  frozen       6 of 6 items passed
      ports 0 changes, base_layers 0 changes, clock_tree 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
      cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35

It counts 35 nets routed again, where the stage changed 31 nets and removed 5 empty ones. The
three spare flops kept their clock leaves and their places on the scan chains, since each one's ``Q`` now carries its function and the
next chain input, so scan shift is unchanged and the new registers are observed in capture mode. The
120 ``check_drc`` markers are the release's own (run 036).

The changed-net report (an excerpt in ``runs/040-release-2.2-record-2g8/net_report.txt``) passed
before sign-off started. The ``trig_valid`` wire runs through four ``buf_4`` spares in legs of 510,
638, 409 and 383 um, with slews of 0.498, 0.616, 0.404 and 0.399 ns at ss. The worst slew of any
changed net is 0.638 ns at ``spare_18_mux2_1_1/A1``, on the 183 um snapshot bit (limit 0.75 ns)::

    setup 2g8 ss: 21 nets timed, worst +4.141 ns through net489, 9 with no timed path (...), PASS
    setup 3g2 ss: 21 nets timed, worst +2.713 ns through net489, 9 with no timed path (...), PASS
    hold ff: 21 nets timed, worst +0.224 ns through net489, 9 with no timed path (...), PASS
    net_report: PASS, 31 nets, 0 failing, 10 with no timed path

``net489`` is the ``trig_valid`` register's output, whose existing path to the port is the worst
one through it. The new path into the flag has +6.632 ns at 11.428 ns and +5.204 ns at 10 ns at ss.

The spare map after the change (an excerpt in ``runs/040-release-2.2-record-2g8/spare_map.txt``,
from ``make eco-handoff ECO=level_crossed``) gives 13 spares used and 1,075 free of 1,088. Group 15 keeps 12 of its 17 cells,
group 18 keeps 13, and groups 28, 45, 46 and 47 keep 16 each, all but their buffer.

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

These equal release 2.1's (run 036) within 2 ps, since the worst paths do not pass the change.
Power at tt with the workload is 204.6 mW, and the static IR drop 0.81% on ``VPWR`` and 0.77% on
``VGND``. The port registers lie within 0.220 ns of the mean at ss (0.101 ns at tt, 0.068 ns at ff).
``make eco-clock-report ECO=level_crossed`` gives a tap spread of 0.106, 0.065 and 0.039 ns at ss, tt
and ff, and port registers from -0.220 to +0.165 ns of the mean at ss, unchanged from release 2.1.
The bench passed its 12 runs on the patched copies (5.9 s of RTL simulation), gate-level simulation
24 of 24, coverage 99.5% of lines and 97.3% of branches, and the mutants 100% and 95%. No drawn
mutant fell in the new logic, and the one survivor is release 2.1's ``issued_valid``. Equivalence
and the RTL check proved the layout equal to the patched RTL.

Tests seen to fail
------------------

Each new check was run once on a bad input, with ``make eco-bench ECO=NAME
ECO_ROOT=runs/040-release-2.2-record-2g8/failonce``. Each folder there holds an RTL patch, the test
patch and the ECO's configuration under its own name.

.. list-table::
   :header-rows: 1

   * - Folder
     - Input
     - Result
   * - ``released_rtl``
     - Release 2.1's RTL (an empty RTL patch), with the test patch's expected ID left at
       ``0x4D41_0001``
     - ring, core_reset and ring_reset fail, each on a check that expects bit 22 set: after a
       crossing with no record armed, through the forced record, at each step of the CLEAR sweep
       where ``trig_valid`` falls in or after the execute cycle, before the core reset and after the
       ring reset. The ID checks pass
   * - ``no_clear``
     - The patched RTL with the flag's clear by CLEAR taken out
     - ring fails: bit 22 after CLEAR (``register 02 reads 0040020c, expected 00000000 under mask
       00400070``), and the sweep at offsets -2 and -1
   * - ``no_core_reset``
     - The patched RTL with the flag's core reset taken out
     - core_reset fails: ``STATUS 00480002 shows level crossed after the core reset``, in both core
       resets
   * - ``set_when_disabled``
     - The patched RTL with the flag set from the trigger's fire before its enable gate
     - ring fails on the read after four crossings with the trigger disabled (``register 02 reads
       0040034c, expected 00000000 under mask 00400000``)

The changed-net report was run on the trial's first list (run 035) with ``make eco-net-report
ECO=far_spare ECO_ROOT=runs/040-release-2.2-record-2g8/failonce``. It failed as sign-off had::

    slew: 13 nets measured, worst 1.619 ns at spare_24_sdfrtp_1_0/D (ss), limit 0.750 ns on u_ring_node._0446_, FAIL
    capacitance: 7 nets measured, worst 0.0294 pF at u_ring_node._0892_/Y (ss), limit 0.0266 pF on u_ring_node._0446_, ..., FAIL
    net_report: FAIL, 13 nets, 1 failing, 6 with no timed path

Open and unchecked
------------------

- The first STATUS read after the second core reset of the core_reset run already shows bit 0 clear,
  so that run checks the "core fields read 0" case only after the first reset.
- The core reset check needs its second STATUS read before the lanes lock again. At 10 ns that
  read comes too late, and the core_reset run fails there on the patched copies (see run 041).
- The bench places crossings with the offset of 4 cycles that the interface gives, at one phase of
  the ring clock against the core clock.
- The four fail-once inputs are hand-made mutants of the new logic. No drawn mutant fell in it.
- Stuck-at test coverage was not measured, since the block has no pattern generation. The three
  new registers sit on the chains where their spare flops were, and the new gates lie between chain
  flops, so the change is controllable and observable in capture mode by construction, but no
  coverage figure is given. Hold through the three flops' output nets, which carry the chain, is
  +0.284 ns or more at ff in the changed-net report, which leaves scan enable free so that shift
  paths are timed too.
