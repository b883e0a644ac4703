sky130hd flow kit
=================

The flow kit in ``flow_kit/`` takes a flat sky130hd block from its synthesized netlist to a filled GDS and checks the result against the team's bounds. Meridian-ACQ was the first block through it, and the chip's other blocks use it unchanged, so that their timing and layouts are judged alike and a fix to the method reaches every block. Your block keeps what is its own: the design description, outline and floorplan, pins, power grid and feed points, clock trunk, scan, constraints and sign-off configuration.

The stages run OpenROAD-flow-scripts with the router, and synthesis, equivalence and the simulator come from ``tools/``. The tools and their versions are listed in *Tools*, the README of ``tools/``. Your block needs the same ``tools/`` folder, because the kit takes the router's command and the synthesis targets from ``tools/tools.mk``.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``tech/make_tech.py``
     - Technology set-up in ``build/tech/``: cells barred from use, clock tree cell families, layer and via RC for the min, nom and max RC sets, and the run-time views of the SRAM macro
   * - ``technology.mk``
     - The ``tech`` target and the list of its outputs (``TECH_OUTPUTS``)
   * - ``corners.mk``
     - Libraries and corners for the layout, included by the block's ``config.mk``
   * - ``derates.tcl``
     - On-chip variation and macro derates, sourced by every SDC
   * - ``stages.mk``
     - Stage rules from the netlist to the final views, with their stamps and reports
   * - ``extract.tcl``
     - Extraction of the routed design with the PDK's OpenRCX rules, max for the slow corner and min for the fast one, as sign-off extracts
   * - ``route_report.tcl``, ``picture.tcl``, ``routed_picture.tcl``
     - Report of the routed design at both corners on the extracted wires, and pictures of the placed and routed design
   * - ``fill_layers.py``, ``gds_final.py``
     - Metal fill on the PDK's fill layers, and the pin shapes copied to the drawing datatype in the GDS
   * - ``spare_cells.tcl``, ``spare_common.tcl``, ``scripts/spare_report.tcl``
     - Spare cell groups placed after global placement, and their report on the routed design
   * - ``metal_eco.mk``, ``metal_eco.tcl``, ``metal_eco_route.tcl``, ``metal_eco_def.py``
     - The metal-only ECO stage on a released routed design
   * - ``eco.mk``, ``eco_net_report.tcl``, ``eco_signoff_template.toml``
     - Targets that build and judge a metal-only ECO in ``eco/NAME``, the report of its changed nets, and the pattern of its sign-off configuration
   * - ``checks.mk`` and ``scripts/``
     - Setup margin at synthesis and at each stage, RC correlation of the pre-route estimate with extraction, clock report, clock agreement between the tree stage and the routed design, clock wires by level and layer, content stamps
   * - ``signoff.mk``
     - Sign-off and CI targets
   * - ``signoff_template.toml``
     - Pattern of a block's sign-off configuration

What your block provides
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``design.json``
     - Top module, sources, clocks and testbench, read by synthesis and sign-off
   * - ``Makefile``
     - Name of the top and the build settings, and the includes shown below
   * - ``flow/config.mk``
     - The flow's design configuration, in the sections below
   * - ``flow/flow.mk``
     - Hook scripts of each stage, the main clock and the clock report's ports, then the kit's stage rules
   * - ``flow/*.tcl``
     - Floorplan, taps, power grid, feed points, clock trunk, repair after the tree, route hooks and the placement report
   * - ``constraints/MODE.sdc``
     - One SDC for each mode, with ``func.sdc`` the mode that the layout is built for
   * - ``signoff/TOP.toml``
     - Sign-off configuration made from the template
   * - ``signoff/TOP.limits.toml``
     - Limits from the block's specification
   * - ``signoff/signoff.mk``, ``signoff/own_checks.mk``
     - Your own checks and CI steps, which include the kit's ``signoff.mk`` and ``checks.mk``

The top ``Makefile`` sets the block's names and includes the parts in this order:

.. code-block:: make

   DESIGN ?= design.json
   TOP ?= my_block
   BUILD ?= build
   THREADS ?= 4
   PDK_ROOT ?= /opt/pdk
   export PDK_ROOT
   FLOW_KIT = flow_kit
   STAMP = python3 $(FLOW_KIT)/scripts/stamp.py
   SIGNOFF_SDC_HELPER = /opt/signoff/sdc.tcl

   include $(FLOW_KIT)/technology.mk
   include tools/tools.mk
   include tools/simulator.mk
   -include flow/flow.mk
   FORCE:
   -include signoff/signoff.mk
   -include signoff/own_checks.mk

Make variables
~~~~~~~~~~~~~~

Set these in ``flow/flow.mk`` and ``signoff/signoff.mk`` before the kit's files are included. File lists are paths from the project's root.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Variable
     - Meaning
   * - ``FLOW_SDC``
     - Constraints of the layout and of the checks (default ``constraints/func.sdc``)
   * - ``FLOW_CLOCK``
     - Main clock, whose period sets the stage margins and whose tree the clock report measures
   * - ``GRADE_SDC``, ``GRADE_SUFFIX``
     - Constraints that the stage margins and the synthesis check judge the block by, when it is built at one period and sold at another, and the suffix that keeps that grade's reports apart (defaults ``FLOW_SDC`` and none)
   * - ``FLOW_CLOCKS``, ``CLOCK_TRUNK_NETS``
     - Clock ports whose nets the clock wire report follows, and the name prefixes of nets that it counts as trunk
   * - ``FLOW_FLOORPLAN_FILES``, ``FLOW_PLACE_FILES``, ``FLOW_CTS_FILES``, ``FLOW_ROUTE_FILES``
     - Hook scripts of each stage, which its stamp covers
   * - ``FLOW_PLACE_REPORT``, ``FLOW_PLACE_REPORT_FILES``
     - The placement report script and the scripts that it sources
   * - ``FLOW_FLOORPLAN_OUTPUTS``, ``FLOW_PLACE_OUTPUTS``
     - Files that the hooks write into the results folder and that are copied to ``build/flow/`` (feed points, scan chains)
   * - ``FLOW_CTS_MESSAGES``
     - Pattern of the clock tree hooks' log lines to show after the stage
   * - ``CLOCK_REPORT_TAPS``
     - Output pins of the clock trunk's taps, such as ``clock_trunk_tap_*/X``. Leave it empty for a block without a trunk
   * - ``CLOCK_REPORT_INPUTS``, ``CLOCK_REPORT_OUTPUTS``
     - Ports whose registers the clock report compares with the mean clock arrival, at ss, tt and ff, after the clock tree and on the routed design
   * - ``FLOW_ROUTED``
     - Routed database that the fill and final views start from (default ``build/flow/route.odb``). Set it before the kit's stage rules are included, to the result of your own ECO stages on the routed design
   * - ``SIGNOFF_CONFIG``
     - Sign-off configuration (default ``signoff/TOP.toml``)
   * - ``SIGNOFF_SCRIPTS``
     - Own checks that ``make signoff`` runs after the sign-off command
   * - ``CI_FUNCTION_CHECKS``, ``CI_STEPS``
     - Sign-off checks of CI's function step, and the make targets that CI runs in order

Flow configuration
~~~~~~~~~~~~~~~~~~

``flow/config.mk`` is split into sections headed ``## Design``, ``## Technology``, ``## Floorplan``, ``## Place``, ``## Clock tree``, ``## Route`` and ``## Finish``. Each stage's stamp covers its own section, so a change there rebuilds that stage and those after it. The Design section must set ``DESIGN_NICKNAME`` to the top's name, because the stage rules find the results under it, and ``PLATFORM`` to ``sky130hd``. The Technology section takes the kit's libraries and corners, then adds the block's macros:

.. code-block:: make

   ## Technology
   FLOW_TECH_DIR ?= $(BLOCK_ROOT)/build/tech
   include $(BLOCK_ROOT)/flow_kit/corners.mk
   export ADDITIONAL_LEFS = $(SRAM_LEF)
   export ADDITIONAL_GDS = $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
   export ADDITIONAL_LIBS = $(SRAM_LIB)

The stage rules pass ``FLOW_TECH_DIR``, so the default only serves a run of the flow by hand. Libraries in ``ADDITIONAL_LIBS`` are read at both corners, which suits macros that have a typical view only.

Hooks
~~~~~

Your clock tree hooks must price the tree as described in `Clock tree`_, and two of your hooks report figures that the kit's checks read:

- The repair after the clock tree (``POST_CTS_TCL``) must read the SDC again with ``::clock_tree_built`` set to 1, so that the port budgets count from the built tree, and then repair timing. After the repair it must print a line that starts with ``cts_repair: setup WNS``, followed by ``report_checks -path_delay max -format end`` at the slow corner. The stage margin check times the stage's database again (see `Targets`_), so the table is for reading.
- An ECO stage on the routed design can use two functions of ``stages.mk``. ``$(call flow_write_def,ODB,DEF)`` writes a database as DEF, and ``$(call flow_extract,DEF,NAME)`` extracts it as sign-off does, into ``build/flow/NAME_slow.spef`` and ``NAME_fast.spef``. Remove the filler cells before the edits and place them again after routing, since the route stage has already filled the rows. Time port paths with one corner loaded, as sign-off does: with several corners loaded, the port budgets count from a register that suits all of them, which showed 0.11 ns more hold at ff on Meridian-ACQ's scan inputs (run 023).
- The placement report (``FLOW_PLACE_REPORT``) runs on the placed database. It must write ``3_place.def`` into ``RESULTS_DIR`` and ``3_place_report.txt`` into ``REPORTS_DIR``, with an endpoint table of the main clock's setup paths at the slow corner.

Clock tree
~~~~~~~~~~

The tree step prices its wires by the OpenRCX rules of the slow corner, through the router's forecast of extraction, and not by the layer RC that the rest of the flow uses. The router's estimate does not read the layer RC's clock wire setting (met3 and met4) at all: it prices leaf nets as signal wires and the nets above them on met3 and met4 by layer. On the layer RC alone, the long clock nets in the channels between the SRAMs came out 20 to 50% above the estimate in capacitance once routed, while the short branches next to a trunk did not. The tree was then balanced on delays that it did not get, and the port registers beside the trunk were clocked up to 0.34 ns early at ss (run 023). Priced by the rules, the taps' spread before routing came within 0.012 ns of the routed one.

The last lines of your ``PRE_CTS_TCL`` begin the pricing, and your ``POST_CTS_TCL`` ends it once the taps are balanced, before timing repair:

.. code-block:: tcl

   # end of PRE_CTS_TCL
   source $::env(CLOCK_ESTIMATE_TCL)
   clock_estimate_begin $::env(CLOCK_ESTIMATE_RULES)

   # POST_CTS_TCL, after the tap balance
   clock_estimate_end
   estimate_parasitics -placement

The repair after the tree keeps the same pricing, since the router's default estimate model follows the rules once they are read. Timed on the layer RC alone, Meridian-ACQ's tree stage read 0.25 ns more setup slack at 10 ns than on the rules (run 027).

``corners.mk`` sets ``CLOCK_ESTIMATE_RULES``, and ``tools/tools.mk`` sets ``CLOCK_ESTIMATE_TCL``. The ``cts`` target fails when the stage's log does not show the pricing. Do not balance the clock again on the global routes. That estimate misjudged the taps' means by up to 0.27 ns, and its pads clocked the lanes next to the trunk 0.2 ns early. Holding all clock nets to met3 and met4 left the worst port register 0.06 to 0.08 ns further from the mean (run 023). Left to choose, the router gave the west half of Meridian-ACQ's trunk slower layers than its east half, and the taps spread 0.155 ns at ss. Its route hook therefore holds the clock nets above the leaves to met4 and met5 (``set_routing_layers -clock met4-met5``), which brought the routed taps to 0.106 ns (runs 033 and 034). The leaves keep the router's choice.

To check your tree at its own stage, run ``make clock-report``. It times ss, tt and ff on the same pricing, each with its own RC set, and the port registers should stand within 0.300 ns of the mean and the taps within 0.150 ns at ss. ``make route-report`` then compares the routed clock with it, register by register, in ``build/flow/clock_agreement.txt``, and lists the clock nets' length on each layer, with their extracted and estimated resistance and capacitance, in ``build/flow/clock_wires.txt``. Each clock's insertion delay, the buffers on the clock nets and the clock power at tt are in ``build/flow/clock_figures.txt``.

Spare cells
~~~~~~~~~~~

``spare_cells.tcl`` puts groups of spare cells into the layout after global placement, ahead of the scan stitching, so that a later fix can be made in metal alone. Source it from your ``POST_GLOBAL_PLACE_TCL`` before the stitching, with these settings in the Place section of ``config.mk``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Meaning
   * - ``SPARE_GROUP_CELLS``
     - Cell and count pairs of one group
   * - ``SPARE_GROUPS``
     - Clock port and number of groups for each clock, whose flops that port clocks
   * - ``SPARE_TIE_CELL``, ``SPARE_HIGH_PINS``
     - The tie cell with both outputs that ties each group's inputs, and the input pins that it ties high
   * - ``SPARE_SCAN_ENABLE``
     - The spare flops' scan enable pin, the port that drives it, and their scan data pin, which the stitching connects
   * - ``SPARE_CONTROL_WIDTH``, ``SPARE_CONTROL_UNITS``, ``SPARE_PORT_PATTERNS``
     - What counts as a control register: registers of buses up to this width, every register of these top-level instances, and the registers at these ports
   * - ``SPARE_KEEP_OUT``
     - Boxes in um that stay free of spares, beside the macros, their halos and channels, the soft blockages and the clock trunk's row band, which the script finds itself

Each clock's control registers, traced through the clock gates to their port, are clustered into that clock's groups, so the groups follow the control logic. A group is placed in the free rows nearest its cluster's centre and fixed there. The combinational spares and the tie nets are dont_touch, and the flops are left free of it, because the tree builder cannot connect a dont_touch flop. Set ``FLOW_SPARES`` in ``flow.mk`` and add ``spares.txt`` to ``FLOW_PLACE_OUTPUTS``. ``make route-report`` then writes ``build/flow/spare_report.txt``, which fails when a spare is missing, moved, resized or no longer fixed, and gives the spares' kinds, area, utilization with and without them, the distance from each unit's control registers to the nearest group, and their power at tt.

Constraints
~~~~~~~~~~~

Write one SDC for each mode. After the clocks, case analysis, drive and load, every SDC sources the kit's derates, and then the sign-off installation's SDC procedures for the port budgets:

.. code-block:: tcl

   source flow_kit/derates.tcl
   set_max_transition 0.75 [current_design]
   source /opt/signoff/sdc.tcl
   set outside [at_mean_arrival clk]

The derates must come before ``at_mean_arrival``, which measures the clock arrival with them. The path is taken from the project's root, where every tool reads the SDCs, and synthesis is allowed to read in ``flow_kit/``. Propagate the clocks only when ``::clock_tree_built`` is set. The flow sets ``FLOW_SCAN_FREE`` in the environment, so hold the scan enable by case analysis only when that variable is absent, to let the flow buffer the enable and repair hold on shift paths.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

Copy ``flow_kit/signoff_template.toml`` to ``signoff/TOP.toml`` and replace every placeholder. Leave out the macro, scan and second mode entries if your block has none of them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Placeholder
     - Value
   * - ``@BLOCK@``, ``@TOP@``
     - Name of the block, and the top module
   * - ``@SRAM_MODEL@``, ``@SRAM_INSTANCE@``
     - Simulation model of the SRAM macro, and a pattern for its instances (such as ``*u_sram``)
   * - ``@MODE@``
     - A second mode, such as ``shift``
   * - ``@SCAN_ENABLE@``, ``@TEST_MODE@``, ``@SCAN_IN@``, ``@SCAN_OUT@``
     - Scan ports that the layout adds
   * - ``@WORKLOAD_TEST@``
     - Testbench run that gives the activity for the power and IR checks
   * - ``@VPWR_FEED_POINTS@``, ``@VGND_FEED_POINTS@``
     - Feed points that the floorplan hook writes to ``build/flow/power_sources.toml``
   * - ``@SCHEME@``, ``@FROM@``, ``@TO@``, ``@REASON@``
     - One entry for each group of clock domain crossings

Port budgets and clocks come from the limits file, and entries that your SDCs need beyond it go into ``signoff/TOP.toml``. The template does not parse until the feed points are in, so ``signoff validate signoff/TOP.toml`` shows whether any placeholder is left.

Metal-only ECO
--------------

A metal-only ECO changes a released layout in its metal and via layers alone, on the spare cells and tie cells that its base layers already hold. No tool derives such a change from RTL, so you write its connection changes as a list, beside the RTL patch that states the same change. ``metal_eco.mk`` applies the list to the release's routed database, takes the nearest free spare cells, frees their tie connections, routes only the changed nets with every other wire held, fills the metal again and writes the final views:

.. code-block:: sh

   make metal-eco ECO_LIST=eco/rev02/connections.txt ECO_BASE=build/flow ECO_OUT=build/eco/rev02/flow FLOW_CORES=8

``ECO_BASE`` holds the release's ``final.odb``, ``final.def`` and ``final.sdc``. It can be ``build/flow`` or the output folder of an earlier ECO, which a later ECO then starts from. ``eco.mk`` sets it so for an ECO folder whose file ``base`` names the earlier ECO's folder, and builds that ECO's layout first. The stage reads the release and never rebuilds it. It takes about a minute, and three with the fill and the GDS. ``eco/README.rst`` describes how an ECO folder is laid out and built and judged with ``make eco-signoff``.

Connection list
~~~~~~~~~~~~~~~

Each line holds one command, and ``#`` starts a comment. Cells, pins and nets are named as in the DEF, with bus brackets escaped or not.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Does
   * - ``spare LABEL CELL near INSTANCE ...``
     - Takes the free spare of this cell (``nand2_1`` or the full name) nearest to the centre of the named cells, and names it ``LABEL``. A spare flop is taken on the clock of the named flops.
   * - ``spare LABEL INSTANCE``
     - Takes the named spare, which must be free
   * - ``connect TARGET/PIN NET``
     - Connects a pin of a cell or of a label to an existing net, or to a new net written ``new:NAME``. A pin that is on another net leaves it.
   * - ``disconnect TARGET/PIN``
     - Leaves the pin open

A spare is free while its inputs, other than its clock and scan pins, are on tie nets, and its outputs are open or carry a scan chain alone. An input that you connect leaves its tie net, and the inputs that you don't mention stay tied. When an output that carries a scan chain alone, such as a spare flop's ``Q``, moves to another net, the chain's pins move with it, so that the chain stays whole. A net that is left without pins is removed. The example below changes Meridian-ACQ's revision from 0x01 to 0x02 and replaces a flop of the ring node by a spare flop. The old flop keeps its place on its chain through a net of its own:

.. code-block:: text

   disconnect u_status.u_revision.bit_tie[0].u_tie/HI
   connect u_status.u_revision.bit_tie[0].u_tie/LO _2813_
   disconnect u_status.u_revision.bit_tie[1].u_tie/LO
   connect u_status.u_revision.bit_tie[1].u_tie/HI _2816_

   spare flag sdfrtp_1 near u_ring_node.read_upper[22]$_DFFE_PP0P_
   connect flag/D u_ring_node._0395_
   connect flag/RESET_B net14046
   connect u_ring_node.read_upper[22]$_DFFE_PP0P_/Q new:read_upper_22_scan
   connect u_status.view[100]$_DFFE_PP0P_/SCD read_upper_22_scan
   connect flag/Q u_ring_node.read_upper[22]

The stage stops before anything is routed if the list has an unknown command, cell, pin, net or label. It also stops for a kind of spare that the layout lacks or has no free one of, an input left open, a net with inputs and no driver, or a net with two drivers, and it lists every such error at once. It records the spares that it took in its report. The stage does not time the change (see `Changed nets`_): count the new wire's load on its driver, since a spare 100 um away overloaded a small gate in Meridian-ACQ's first trial (run 035), and use a spare buffer of the driver's own group where the wire is long. Name them in the list (``spare LABEL INSTANCE``) once the masks of a revision are made, so that a rebuild can never take others.

Routing and checks
~~~~~~~~~~~~~~~~~~

The router moves the wires of ordinary nets to make way, the clock trunk's included, whatever their wire type or dont_touch. A scratch session therefore reads the release's DEF, turns every other net into special wiring, and routes the changed nets alone. Wires of a non-default rule are held grown by the rule's extra spacing. The new wiring is then written into the release's database. The metal fill is made again by the flow's fill step, so it changes only near the new wires. The stage fails unless every check below passes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Passes when
   * - Detailed route
     - No violation touches a changed net. Faults among the held wiring, which the grown wires cause, are listed but not counted.
   * - ``check_drc`` on the patched wiring
     - It finds no violation that the release does not have
   * - Non-default spacing
     - No new wire lies within a rule's spacing of a wire of that rule
   * - Antennas
     - No more nets violate than in the release
   * - DEF comparison, before and after the fill
     - No cell is added, removed, moved or resized, every other net keeps its connections and wiring, the changed nets are wired as routed, and pins, vias, rules, blockages and supplies are unchanged. The fill that changed is reported.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Output in ``ECO_OUT``
     - Contains
   * - ``eco_report.txt``
     - Spares used with place and distances, tie pins freed, scan chains carried along, nets changed and routed again with their wire length, and the checks
   * - ``eco.odb``, ``eco.def``, ``eco.v``
     - The patched layout before the fill
   * - ``final.odb``, ``final.def``, ``final.v``, ``final.sdc``, ``final.gds``
     - The final views, as the flow writes them
   * - ``compare.txt``, ``metal_eco.log``, ``work/``
     - The comparison with the release's final DEF, the log, and the scratch route with its edits

``ECO_ROUTING_LAYERS`` (``met1-met5``) sets the routing layers, and ``ECO_DETAILED_ROUTE_ARGS`` adds options to the detailed route. ``tools/tools.mk`` sets the latter, so that antennas are cured by metal alone. A cure that adds a cell stops the stage. Timing and hold repair inside a metal-only ECO use spare cells alone, written into the list like any other change: each group holds a delay cell for hold and a diode for an antenna.

The ECO's sign-off configuration, from ``eco_signoff_template.toml``, includes your locked limits and your block's settings file, so that the ECO is held to what the release is held to. Its ``[frozen]`` table starts from the release's routed DEF and keeps ports, base layers, clock tree, pins, pin order and outline, and the sign-off command proves the layout equal to the resynthesized patched RTL. Your project writes no check of its own for these.

Changed nets
~~~~~~~~~~~~

Before the long sign-off run, you can judge a connection list in about two minutes with ``make eco-net-report ECO=NAME``, which ``eco-signoff`` runs first. It extracts the patched layout as sign-off does and times it in one session for each corner and grade: ss and ff at each grade that ``ECO_NET_GRADES`` names (the block's ``GRADE`` by default, and ``2g8 3g2`` in Meridian-ACQ's ``Makefile``), with the SDC that ``GRADE_SDC`` names for the grade. ``build/eco/NAME/net_report.txt`` gives each changed net its driver, loads and routed length, its worst slew and capacitance against their limits, and the worst setup and hold slack through it, followed by every pin's figures and a summary line for each check. Once the report is written, the target fails if a limit is exceeded, a slack is negative or a net cannot be measured. A net with no timed path through it, such as a tie net, is shown as ``unconstrained``, a net left with its driver alone, such as a tie net whose inputs were all taken, as ``drives nothing``, and the timer does not check the load of a constant net. Scan enable is left free, as in the flow's other reports, so a scan chain net that the ECO moves gets a hold slack. The first list of Meridian-ACQ's trial, whose spare flop stood about 100 um from the small gate that drives it, fails here with 1.62 ns of slew (limit 0.75 ns) and 29.4 fF (limit 26.6 fF), as sign-off found (run 040). The sign-off command remains the judge.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Does
   * - ``tech``
     - Technology set-up in ``build/tech/``
   * - ``synth``, ``synth-timing``
     - Synthesis, and its setup margin at the slow corner without wires
   * - ``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``finish``
     - Each stage, up to the final database, DEF, netlist, SDC and GDS in ``build/flow/``
   * - ``placed-def``, ``place-report``, ``placed-picture``
     - DEF, report and picture of the placed design
   * - ``clock-report``
     - Tap spread and port registers after the clock tree, at ss, tt and ff
   * - ``route-report``, ``routed-picture``
     - Timing of the routed design at both corners on extracted wires, with its clock report at ss, tt and ff, the clock agreement with the tree stage, the clock wires, and its picture
   * - ``stage-margins``, ``stage-margins-early``
     - Setup margin of every stage, or of synthesis and placement alone, against its share of the main clock's period in ``GRADE_SDC``. Each stage's database is timed again at the slow corner with those constraints: placement and the clock tree on the placement estimate, the latter priced by the slow corner's rules as the tree step prices it, and the routed design on its extraction
   * - ``rc-correlation``, ``rc-correlation-min``
     - Global-route estimate against extraction on the routed design, at the slow corner with the max RC set and at the fast corner with the min set
   * - ``signoff``
     - Synthesis, the flow to GDS, the whole sign-off and every check in ``SIGNOFF_SCRIPTS``
   * - ``signoff-early``, ``signoff-bench``, ``signoff-quick``, ``signoff-ci``
     - Sign-off of the constraints on the placed design, of the testbench, of slack and electrical limits, and of CI's function checks
   * - ``ci``
     - Every step in ``CI_STEPS``, counting passes and failures
   * - ``flow-clean``
     - Removes ``build/flow/``

A block that ships in several speed grades builds one layout at the fastest grade's constraints and judges it at each: give each grade its own SDC and run the checks with that grade's ``GRADE_SDC`` and ``GRADE_SUFFIX``. The port budgets are in nanoseconds, so they bind harder at the faster grade.

Every stage rebuilds only when the content of its inputs changes. Set ``FLOW_CORES`` for the router's threads and ``THREADS`` for the other tools. A layout is reproduced exactly only with the same ``FLOW_CORES``.

Fixed and free settings
-----------------------

The following settings are the same for every block, and you must not change them in your block:

- the technology set-up, that is the cells barred from use, the clock tree cells, the layer and via RC of each RC set, and the SRAM's run-time views
- the clock tree step's pricing by the slow corner's extraction rules
- the corners (ss_100C_1v60 for setup, ff_n40C_1v95 for hold) and their libraries
- the derates, 5% early and late on cells and wires and 10% on macros with a typical view only
- the checks and their bounds

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Bound
   * - Stage margins
     - Worst setup slack of the main clock at least 15% of its period after synthesis, 10% after placement, 5% after the clock tree and 0 after routing
   * - RC correlation
     - The 500 longest nets within 10% in capacitance, and the 100 worst setup paths within 5% in delay, at each corner with its RC set
   * - Clock report
     - Tap spread within 0.150 ns at the slow corner. Port registers are counted beyond 0.300 ns of the mean clock arrival (0.500 ns at macros), which only sign-off's clocks check fails
   * - Clock agreement
     - Each port register's offset from the mean within 0.100 ns, and the tap spread within 0.050 ns, between the clock tree stage and the routed design at each corner. A miss is reported, not failed, and the run record names the wires that make it

If one of these must change, the change is made in ``flow_kit/`` for every block, and every block is built and checked again.

Everything else is yours: the sections of ``config.mk`` other than Technology, the hook scripts, the SDCs apart from the derates, the sign-off configuration, your own checks and the CI steps. Note that sign-off's limits come from the block's specification and are locked, so neither the kit nor your block changes them.
