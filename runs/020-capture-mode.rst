Scan capture mode
=================

Block: the layout of release 1.0 for the first run, then the layout after the port ECO of run 019
(commit ``45bfd9a`` for the constraints). Capture mode is ``test_mode`` at 1 and ``scan_en`` at 0,
with both clocks at the 50 ns scan clock.

Procedure and constraints
-------------------------

The tester shifts with both clocks together and then gives each pattern one capture pulse on one
domain only, and changes ``scan_en`` only while both clocks are stopped. ``constraints/capture.sdc``
follows from that. Within a domain, setup and hold are timed at 50 ns. Paths between the domains
have no hold check, because at the last shift edge, which both domains share, every flop takes its
scan input, and no capture pulse of one domain meets a launch of the other. Their setup is bounded
by one tester period with ``set_max_delay -ignore_clock_latency``. The reset pins reach the flops
directly and are bounded by 50 ns with no hold check, as in shift mode. The procedure is stated in
the plan and the integration notes.

Sign-off and the third mode
---------------------------

The locked limits give clock entries for the functional and shift modes only. Without an entry for
capture, sign-off's ``sdc`` check failed:

::

    fail period/capture: core_clk: 50 ns (at most 11.428, the design's target_ns, where no [[timing.clock]] gives its period_ns)
    fail uncertainty/capture: core_clk, ring_clk: no [[timing.clock]] gives uncertainty_ns

With an entry of the project's for capture mode (period 50 ns, uncertainty 0.05 and 1.5 ns, as in
shift mode) it judges the mode like the other two. The reset-bypass crossing entry must name
capture as well: without it, ``crossings`` failed on 9,150 unlisted crossings from
``core_rst_n``.

Result
------

Sign-off's timing checks on the layout after the port ECO (``--only corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions``) passed in all three modes. In capture mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Recovery
   * - ss
     - +21.273 ns (``ring_in_valid`` to ``u_config.image_settings[180]``)
     - +0.386 ns
     - +40.610 ns
   * - tt
     - +22.464 ns (SRAM ``dout1`` to the read register of bank 7)
     - +0.136 ns
     - +44.856 ns
   * - ff
     - +22.652 ns (SRAM ``dout1`` to the read register of bank 7)
     - +0.068 ns
     - +46.659 ns

The worst hold at every corner is the functional mode's worst path, from the deskew buffer of lane
3 to the crossbar, so capture adds no hold limit of its own. The ``crossings`` check passed with
the mode added, on the release 1.0 layout. The mode adds 8 exceptions and 19,038 excepted
endpoints to the record's figures.
