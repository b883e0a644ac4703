Release 2.1 at 2.8 GS/s
=======================

``make signoff THREADS=8 FLOW_CORES=8`` in a clean clone of commit ``2df51d1`` (release 2.1),
beside the locked limits, with an empty ``build/``. The flow built the same final DEF as runs 034,
036, 037 and 039 (``bb763a5dd8be6eb0f9441b3b604e3a8b``). The sign-off command's run was killed by the
kernel for lack of memory after its timing checks, when a short ECO check and a hand-off build ran
beside two sign-offs. The project's own checks then ran as usual: synthesis timing, floorplan (28 of
28), scan shift, the four-state reset check and the stage margins passed; the RC correlation failed
as listed in ``signoff/pending``. ``signoff run signoff/meridian_acq.toml -j 8 --out
build/signoff/full`` was then run again on the same build, alone beside one other sign-off::

    SIGNOFF PASS meridian_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed against run 036's figures, which this run repeats: setup +2.403 ns at ss,
hold +0.064 ns at ff, 204.6 mW, IR 0.81% on ``VPWR`` and 0.77% on ``VGND``, port registers within
0.220 ns, 61,810 placed cells.
