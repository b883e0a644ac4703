Revision 0x03: lanes held until configured
==========================================

This metal-only ECO starts from revision ``0x02`` (``eco/level_crossed/``, named in ``base``) and mends two faults of the lane and deskew logic. Every lane's comma aligner keeps its lock and candidate clear until the core is configured, so that no marker sent while the core waits for its configuration counts, and the deskew's count of words without a marker is no longer restarted by a deskew error, so that the deskew locks at the next qualifying round after one. The revision moves to ``0x03``. ``doc/plan.rst`` (section "Revision 0x03: lanes held until configured") describes the change and its spare cells, and ``doc/interface.rst`` the behaviour.

.. list-table::
   :header-rows: 1

   * - File
     - Contains
   * - ``base``
     - ``level_crossed``, the revision that the change starts from
   * - ``rtl.patch``
     - Revision ``0x02``'s change, and the aligner's hold in ``lane_unit``, the quiet count's restart in ``deskew_control`` and the revision in ``status_regs``
   * - ``test.patch``
     - Revision ``0x02``'s checks with the expected ID ``0x4D41_0003``, and the new checks of the lane lock and the deskew
   * - ``connections.txt``
     - 6 named spare cells of groups 20 and 24, and the revision tie cell that moves
   * - ``signoff.toml``
     - The sign-off configuration from the kit's template, starting from revision ``0x02``'s layout

Targets
-------

The ECO is held to release 2.2's targets at each speed grade, on top of the locked limits.

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
   * - Sign-off
     - SIGNOFF PASS at 2.8 GS/s and 3.2 GS/s with every check run, DRC included
   * - Base layers
     - 0 cells added, removed, moved or resized against revision ``0x02``, fill, decap and tap cells included, and every net that the list does not name wired as in revision ``0x02``, the clock trunk included
   * - Stage margins
     - Every stage's routed margin still met at the grade's period
   * - Hold
     - Non-negative in the functional, shift and capture modes at ss, tt and ff
   * - Clock
     - Port registers within 300 ps of the mean clock arrival and taps within 0.15 ns, unchanged from release 2.1
   * - Function
     - The layout proved equal to the patched RTL, resynthesized, and to the RTL itself
   * - Testbench
     - Every run passes on the patched copies, within the bench's time, with gate-level simulation, coverage and mutants at their bars
