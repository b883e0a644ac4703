Release 1.0, plain sign-off
===========================

``make signoff THREADS=8 FLOW_CORES=8``, without ``--record``, ran in a fresh clone of commit
``9d61668`` beside the locked limits, with an empty ``build/``. That commit adds run 017's record
to ``runs/signoff.csv`` and changes nothing that the layout is built from. The run rebuilt the
final DEF of run 017 (``0c922218fda163240bbaec0b7f8982d3``).

The sign-off command gave SIGNOFF PASS, 30 checks, with the ``record`` check among them:

::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=1.3323 hold_slack_ns=0.067514 ... power_mw=202.36 ...
    SIGNOFF PASS meridian_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 017's. The project's own checks then gave the same result as in run 017:
every stage meets its setup margin (+1.960, +1.370, +1.520 and +1.290 ns), and all pass but the
RC correlation at both corners, which stays in ``signoff/pending``:

::

    rc_correlation: FAIL, 226 of 500 nets outside 10% in capacitance, 2 of 100 paths outside 5% in delay
    rc_correlation: FAIL, 179 of 500 nets outside 10% in capacitance, 42 of 100 paths outside 5% in delay

The run took 75 minutes, niced, beside the flow runs of run 019.

Commit ``623ab7c``, named as release 1.0 until now, holds run 013's figures in
``runs/signoff.csv``, so a plain sign-off of it fails the ``record`` check on ``setup_slack_ns``
(1.3323 ns against 1.6485 ns). That was read from the file at that commit and not run again here.
Release 1.0 is therefore ``9d61668``.
