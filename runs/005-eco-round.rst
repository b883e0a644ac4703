ECO round on the routed block
=============================

Netlist: the routed database of run 004, before the scan stitch change. Flow target ``eco``.

The round reads the routed database and the parasitics of each corner (sign-off's ``CORNER.spef``
where ``ECO_SPEF_DIR`` names them, else the flow's extraction), repairs slew, setup and hold,
legalises only new and resized cells, destroys the wires of every net at a changed cell, routes
them again, fills the rows and joins the supplies. It writes ``build/flow/eco.odb``.

At the default hold margin of 0.05 ns the block needed nothing, and the round wrote an unchanged
database. To exercise every step, it was run with a hold margin of 0.12 ns:

::

    eco: before, setup WNS 1.050 ns at slow, hold WNS 0.096 ns at fast, 0 limit violations
    [INFO RSZ-0032] Inserted 1131 hold buffers.
    eco: 1282 new, resized or moved cells, 2319 nets to route again
    eco: after, setup WNS 1.084 ns at slow, hold WNS 0.161 ns at fast, 0 limit violations
    eco: 0 net violations after the round

The first version of the round repaired no slew after the hold cells and left 3 slew violations;
a second slew repair now follows hold repair. Detailed routing of the touched nets ended with no
violation, in 24 seconds for the whole round.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (hold margin 0.12 ns)
   * - setup WNS at ss
     - 1.050 ns
     - 1.084 ns
   * - hold WNS at ff
     - 0.096 ns
     - 0.161 ns
   * - router, antenna, limit violations
     - 0, 0, 0
     - 0, 0, 0

The ``before`` figures come from the extraction of the filled final database and the ``after``
figures from the round's own extraction without metal fill, so they differ by about 30 ps even
where nothing changed.
