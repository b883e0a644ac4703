Revision 0x04: quiet count restarted by every marker
====================================================

This metal-only ECO starts from revision ``0x03`` (``eco/lane_hold/``, named in ``base``) and mends the deskew's count of words without a marker. The count now restarts at every lane's marker, whether the deskew acquires or is locked, so that after a deskew error the deskew opens its next round only on a marker that follows at least ``DESKEW_DEPTH`` words without a marker on any lane. The revision moves to ``0x04``. ``doc/plan.rst`` (section "Revision 0x04: quiet count restarted by every marker") describes the change and its spare cells, and ``doc/interface.rst`` the behaviour.

.. list-table::
   :header-rows: 1

   * - File
     - Contains
   * - ``base``
     - ``lane_hold``, the revision that the change starts from
   * - ``rtl.patch``
     - Revision ``0x03``'s changes, the lane markers taken into ``deskew_control`` for the quiet count's restart, and the revision in ``status_regs``
   * - ``test.patch``
     - Revision ``0x03``'s checks with the expected ID ``0x4D41_0004``, and the new check of extra markers 1 to ``DESKEW_DEPTH`` + 2 words before a round
   * - ``connections.txt``
     - 13 named spare cells of eight groups, and the three revision tie cells that move
   * - ``signoff.toml``
     - The sign-off configuration from the kit's template, starting from revision ``0x03``'s layout

``make eco-bench-depth ECO=deskew_quiet`` runs the patched testbench's ``core_reset`` and ``ring`` runs at ``DESKEW_DEPTH`` 12 (``ECO_DEPTH``, ``ECO_DEPTH_TESTS``).

Targets
-------

The ECO is held to release 2.3's targets at each speed grade, on top of the locked limits.

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
   * - Sign-off
     - SIGNOFF PASS at 2.8 GS/s and 3.2 GS/s with every check run, DRC included
   * - Base layers
     - 0 cells added, removed, moved or resized against revision ``0x03``, fill, decap and tap cells included, and every net that the list does not name wired as in revision ``0x03``, the clock trunk included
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
