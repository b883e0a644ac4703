Metal-only ECOs
===============

A metal-only ECO changes a released layout in its metal and via layers alone, so that the masks of the base layers can be reused. It rewires spare cells and the revision's tie cells, which the release already holds, and keeps every cell, pin and the outline as released. The frozen design's RTL, testbench and scripts stay as they are, so that make still rebuilds the released database. The ECO is kept beside them in ``eco/NAME/``, and make builds it on that database and judges it with a sign-off configuration of the ECO.

Each ECO folder contains these files:

.. list-table::
   :header-rows: 1

   * - File
     - Contains
   * - ``connections.txt``
     - The connection changes that the ECO stage applies to the released layout. Its format is described with that stage in the sky130hd flow kit notes.
   * - ``rtl.patch``
     - The same change as a unified diff against ``rtl/``
   * - ``test.patch``
     - The testbench change as a unified diff against ``tb/``, which may be empty
   * - ``signoff.toml``
     - The ECO's sign-off configuration
   * - ``base``
     - Only in an ECO on an earlier revision: the name of that revision's folder, whose patched layout the ECO starts from. Its patches then hold the earlier revision's changes too, since they apply to ``rtl/`` and ``tb/``.

Starting an ECO
---------------

You start an ECO with ``make eco-new ECO=NAME``. It creates the folder with empty patches, a connection list with a title line only, and a sign-off configuration from the kit's template. The name becomes part of the sign-off name, so it may hold only letters, digits and ``_ . + -``. ``signoff validate eco/NAME/signoff.toml`` checks the configuration once you have edited it.

You make the RTL and testbench changes in a scratch copy of the project, never in ``rtl/`` or ``tb/`` themselves, and write each patch with paths from the project's root behind one level that is stripped (``a/rtl/status_regs.sv``, as ``git diff`` and ``diff -u --label`` write it). A patch is applied to a copy with ``patch -p1`` and no fuzz. Note that a hunk that needs fuzz, a rejected hunk, a patch that was already applied, or a file outside its folder stops the build. ``rtl.patch`` may add a module, which is then added at the end of the design's file list. ``test.patch`` changes the copy of the testbench only, because the testbench itself is locked.

Building and judging
--------------------

Each target takes ``ECO=NAME`` and works in ``build/eco/NAME/``:

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``eco-copy``
     - Copies ``rtl/`` and ``tb/``, applies both patches, and writes ``design.json`` with its file lists pointing to the patched copies. The test cases and the model stay where they are.
   * - ``eco-synth``
     - Synthesizes the patched RTL into ``synth/`` with the rule of ``make synth``
   * - ``eco-layout``
     - Applies ``connections.txt`` to the released layout in ``build/flow/``, or to the patched layout of the folder that ``base`` names, which it builds first, and writes the patched layout to ``flow/`` (``final.def``, ``final.odb``, ``final.v``, ``final.gds``)
   * - ``eco-net-report``
     - Extracts the patched layout and times it at ss and ff at both grades' clock periods, and writes ``net_report.txt`` with a row for each net that the connection list changed: driver, loads, routed length, worst slew and capacitance against their limits, and the worst setup and hold slack through the net. It fails after writing the report when a limit or a slack is missed, or a net cannot be measured.
   * - ``eco-clock-report``
     - Extracts the patched layout and reports its clock taps and port registers at ss, tt and ff into ``clock.txt``, to compare with the release's ``build/flow/final_clock.txt``
   * - ``eco-bench``
     - Runs the sign-off's design and testbench checks on the patched copies, into ``build/signoff_eco_NAME/bench``
   * - ``eco-bench-all``
     - Runs ``eco-bench`` for every folder in ``eco/``. CI runs it, so the patched testbench of a released revision is run on every landing
   * - ``eco-bench-grade``
     - Runs the patched testbench at the core period of ``GRADE``, into ``build/eco/NAME/bench_3g2`` at the 3.2 GS/s grade
   * - ``eco-handoff``
     - Writes the hand-off views of the patched layout into ``build/eco/NAME/handoff`` (``handoff_3g2`` with ``GRADE=3g2``) by the rules of ``make handoff``, with the spare map after the change: each spare's state, the function of each used spare, and the free cells of each group
   * - ``eco-signoff``
     - Builds the patched layout, its netlist and its net report, and runs the whole sign-off of the ECO into ``build/signoff_eco_NAME/full`` once the net report passes

``GRADE=3g2`` judges the ECO at the 3.2 GS/s grade, under the name ``meridian_acq_eco_NAME_3g2`` and into ``build/signoff_eco_NAME_3g2/``. ``make signoff`` and ``make signoff-3g2`` build and judge every folder in ``eco/`` after the block itself, so a trial ECO must not stay in a release commit. With no folder in ``eco/`` they judge the block alone.

Sign-off configuration
----------------------

The configuration includes the block's locked limits and the block's settings (macros, modes, clocks, ports, power and crossings), so the ECO is held to what the release is held to. It judges the patched layout, with the resynthesized patched RTL as its synthesized netlist, so that the equivalence check proves the layout against the changed function and the RTL check proves it against the patched RTL.

Its ``[frozen]`` table starts from the routed DEF that the ECO starts from (``base``, which make passes) and keeps the ports, the base layers (every cell, fill included, in its place), the clock tree's cells and sinks, the pins, their order on each edge, and the outline. A spare flop is already a sink of the tree, so using one changes nothing there. If an ECO must change something that the table keeps, you list it under ``except`` with a reason.

The ECO is judged under a name of its own, which keeps its record rows apart from the block's. You write them with a whole run, ``make eco-signoff ECO=NAME SIGNOFF_FLAGS=--record``, at each grade, and commit them with the ECO. Its open items go into the pending list under that name, as ``meridian_acq_eco_NAME*:CHECK`` for both grades. Note that a row under ``signoff:CHECK`` would stand for every ECO, because each configuration file is named ``signoff.toml``.
