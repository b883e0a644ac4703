Lane placement and the core reset tree
======================================

Netlist: the 40,342-cell netlist of run 004. Flow targets ``place-report`` and ``placed-picture``
for each placement, and ``route-report`` for the routed runs, on 6 threads. The baseline
placement on 6 threads gave the same figures as the run 004 placement on 8.

Cause
-----

The placer draws the lane units toward the crossbar. Lane 0 sat 330 um east of its pins and lane
7 650 um west of its own, the crossbar took the bottom of the middle of the band, and lanes 3 and
4 were pushed aside. The two end eighths of the die held 887 and 162 cells, against about 14,000
in each middle eighth, so the end clock taps drove 121 and 21 sinks against 1,325 in the middle.
Repair builds the core reset from the synchronizer to 8,375 reset and set pins as chains of up to
18 buffers. Its recovery slack was +3.13 ns on the routed block.

Fix tried
---------

Each lane unit and its deskew buffer were given a placement region under the lane's pins, found
from the ``lane_data`` pins and the instance names, and the regions were released before repair,
so that repair and tree buffers were not held out of them. Further regions were tried for the
write registers of each bank (below the lower banks, in the row channel for the upper banks), for
the capture registers at each bank's read data pins, and for the crossbar and decimator in the
middle third. A reset tree was also built by location before repair (four levels, 512 leaf
buffers), and repair then rebuilt it.

.. list-table:: Placement, judged at the placement report
   :header-rows: 1

   * - Regions
     - Setup WNS at ss (ns)
     - With global-route parasitics (ns)
     - Overflow
     - Global route wire (m)
   * - none
     - 1.238, 1.192
     - 1.028, 0.953
     - 4, 1
     - 5.01, 5.17
   * - lanes 200 um high, write and capture registers
     - 1.132
     - 0.359
     - 25
     - 5.96
   * - lanes 130 um high, write and capture registers
     - 1.077, 1.361
     - 0.666, 0.730
     - 22, 17
     - 5.71, 5.56
   * - as above, with crossbar and decimator in the middle third
     - 0.937
     - 0.247
     - 25
     - 6.19
   * - lanes 130 um high
     - 1.332, 1.219
     - 1.029, 0.502
     - 12, 28
     - 5.38, 5.32
   * - lanes 130 um high, capture registers
     - 1.489
     - 1.180
     - 7
     - 5.45

Two figures in a cell are two placer seeds. TNS was 0 in every run. Setup slack moved by up to
0.5 ns between seeds, which is more than any region setting moved it. The write-register and
middle regions cost wire and slack in every run, because the rotators and the crossbar's fanout
to the trigger were then stretched across the band.

Results
-------

.. list-table:: Routed block
   :header-rows: 1

   * - Figure
     - Before (run 004)
     - Lanes and capture registers, reset tree
   * - setup WNS, TNS at placement (ss)
     - 1.238, 0 ns
     - 1.178, 0 ns
   * - setup WNS, TNS routed (ss, extracted)
     - 1.390, 0 ns
     - 1.318, 0 ns
   * - hold WNS at ff
     - 0.118 ns
     - 0.126 ns
   * - core reset recovery, removal
     - 3.13, 0.19 ns
     - 2.59, 0.26 ns
   * - global route overflow
     - 0
     - 11
   * - routed wire length
     - 3.87 m
     - 4.24 m
   * - router, antenna, limit violations
     - 0, 0, 0
     - 0, 0, 0
   * - utilization with macros
     - 47.8%
     - 48.0%
   * - clock sinks on taps 0 and 7
     - 121, 21
     - 296, 276
   * - longest reset buffer chain
     - 18
     - 29
   * - port registers against the mean, ss
     - -0.186 to +0.157 ns
     - -0.305 to +0.194 ns, FAIL

::

    placement_regions: lane_0, 2269 cells, 514 x 130 um at (10, 10), 36% full
    reset_tree: _2507_ reaches 8375 reset pins through 778 buffers
    reset_tree: level 0, 512 sky130_fd_sc_hd__buf_6
    clock_report: input register lane[6].u_lane.u_comma_aligner.current_word[0]$_DFF_PN0_ at -0.305 ns from the mean
    clock_report: port registers from -0.305 to +0.194 ns of the mean at slow, limit 0.300 ns (0.500 at macros), 1 over, FAIL

The lanes then sat under their pins and the end taps were loaded evenly, but every other figure
was worse. Repair resized the reset tree's buffers down to ``buf_2`` and cut its long wires into
chains of slew buffers, so the chains grew from 18 to 29 buffers. Once the lanes were spread along
the strip, repair alone also built chains of up to 27. The overflow stayed at the mouth of the
middle channel below the lower banks, where it was before. All changes were withdrawn, and the
flow is as in run 004.

A second routed run without the reset tree read the constraints with ``scan_en`` left free,
which changed during the run, so it is not compared here. Signoff was not run on either
database. A reset tree that repair keeps would need its nets under ``dont_touch`` and repeaters
sized and spaced like those of the clock trunk, and that was not tried.
