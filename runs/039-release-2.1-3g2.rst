Release 2.1 at 3.2 GS/s
=======================

``make signoff-3g2 THREADS=8 FLOW_CORES=8`` in a clean clone of commit ``2df51d1`` (release 2.1),
beside the locked limits, with an empty ``build/``. The flow built the same final DEF as runs 034,
036 and 037 (``bb763a5dd8be6eb0f9441b3b604e3a8b``)::

    SIGNOFF PASS meridian_acq_3g2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed against run 037's figures, which this run repeats: setup +0.975 ns at ss
and 10 ns, hold +0.064 ns at ff, 221.9 mW, IR 0.86% on ``VPWR`` and 0.82% on ``VGND``, port registers
within 0.220 ns, 61,810 placed cells. The project's own checks after the command: synthesis timing,
floorplan (28 of 28), scan shift, the four-state reset check and the stage margins passed; the RC
correlation and the testbench at 10 ns failed as listed in ``signoff/pending``.
