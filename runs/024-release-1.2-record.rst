Release 1.2, recorded
=====================

``make signoff THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``4d324f5`` beside the locked limits, with an empty ``build/``. The commit holds the clock tree
pricing, the removal of the port clock ECO and the hold and limit steps of run 023. The flow built
the same final DEF as run 023's last build (``a811076107bfb0e4ad37afb3b4f34e85``), and the sign-off
command gave SIGNOFF PASS, 29 checks, with the ``record`` check left out as ``--record`` does:

::

    figures: ... cell_area_um2=6.301e+05 wire_length_um=4.0383e+06 power_mw=202.96 period_ns=11.428
      setup_slack_ns=1.5425 hold_slack_ns=0.053488 timed_endpoints=85475 exceptions=24 excepted_endpoints=38826 ...
    SIGNOFF PASS meridian_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Commit ``a5c879a`` holds these figures in ``runs/signoff.csv``, and is release 1.2.

An earlier record run from commit ``c1be06e`` was stopped during sign-off, once the hand-off's
timing models showed the scan inputs at -0.019 ns of hold at ff without a port driver (run 023).
Its figures were not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021 (release 1.1)
     - This run
   * - Setup slack at ss, hold slack at ff
     - +1.332 / +0.068 ns
     - +1.543 / +0.053 ns
   * - Setup slack in shift and capture modes at ss
     - +21.273 ns
     - +21.483 ns
   * - Port skew of ``core_clk``, ss / tt / ff
     - 0.155 / 0.088 / 0.057 ns, with the clock ECO
     - 0.228 / 0.131 / 0.083 ns, without it
   * - Worst port register
     - ``u_crossbar.out_samples[170]`` at ss
     - ``lane[1].u_lane.u_comma_aligner.current_word[25]`` at every corner, as the flow's clock report
   * - Clock-pin transition at tt
     - 130.6 ps
     - 133.9 ps
   * - Cells placed, cell area
     - 58,018, 622,132 um2
     - 58,335, 630,098 um2
   * - Power, IR drop VPWR / VGND
     - 202.6 mW, 0.81% / 0.77%
     - 203.0 mW, 0.81% / 0.77%
   * - DRC, LVS, antennas, routing
     - clean
     - clean

The project's own checks then ran as ``make signoff`` runs them. Synthesis timing, the floorplan
check, scan shift through every chain, the four-state reset check and the stage margins passed
(+1.960, +1.370, +1.440 and +1.540 ns against 1.714, 1.143, 0.571 and 0 ns). The RC correlation
failed at both corners, as it stands in ``signoff/pending``, with the 101 nets of the ECO on the
routed design left out:

::

    rc_correlation: FAIL, 238 of 500 nets outside 10% in capacitance, 1 of 100 paths outside 5% in delay
    rc_correlation: FAIL, 187 of 500 nets outside 10% in capacitance, 33 of 100 paths outside 5% in delay

``make`` therefore ended with an error, as in every release run so far.
