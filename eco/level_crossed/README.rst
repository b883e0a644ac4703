Revision 0x02: level crossed
============================

This metal-only ECO adds STATUS bit 22, level crossed, a core sticky flag that ``trig_valid`` sets and CLEAR and the core reset clear, and moves the revision to ``0x02``, on release 2.1's base layers. ``doc/plan.rst`` (section "Revision 0x02: level crossed") describes the change and its spare cells, and ``doc/interface.rst`` the flag.

.. list-table::
   :header-rows: 1

   * - File
     - Contains
   * - ``rtl.patch``
     - The flag, its snapshot and view bits, its read at STATUS bit 22, and the revision, in ``status_regs`` and ``meridian_acq``
   * - ``test.patch``
     - The expected ID ``0x4D41_0002`` and seven checks of the flag in the ring, core reset and ring reset runs
   * - ``connections.txt``
     - 13 named spare cells of groups 15, 18, 28, 45, 46 and 47, and the two revision tie cells that move
   * - ``signoff.toml``
     - The sign-off configuration from the kit's template, with nothing added

Targets
-------

The ECO is held to these targets at each speed grade, on top of the locked limits.

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
   * - Sign-off
     - SIGNOFF PASS at 2.8 GS/s and 3.2 GS/s with every check run, DRC included
   * - Base layers
     - 0 cells added, removed, moved or resized, fill, decap and tap cells included, and every net that the list does not name wired as released, the clock trunk included
   * - Stage margins
     - Every stage's routed margin still met at the grade's period
   * - Hold
     - Non-negative in the functional, shift and capture modes at ss, tt and ff
   * - Clock
     - Port registers within 300 ps of the mean clock arrival and taps within 0.15 ns, unchanged from release 2.1
   * - Function
     - The layout proved equal to the patched RTL, resynthesized, and to the RTL itself
   * - Testbench
     - Every run passes on the patched copies, within the bench's 40 seconds, with gate-level simulation, coverage and mutants at their bars
