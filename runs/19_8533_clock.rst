Run 19: speed grade 8533, clock insertion and pins
==================================================

The layout of run 18 built again, on 2026-12-25, with the tree builder's
slew aim at 60 ps (``tools/hooks.tcl``), then the fixes below, each on the
development build: ``make views``, the project's own checks, and ``signoff run
--record --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc,clocks,electrical``,
whose figures are the rows of ``memtable_engine_8533`` in ``runs/signoff.csv``.

Clock insertion
---------------

With the slew aim at 60 ps the tree came out as the estimate said: the gates
were balanced to 299.4 ps (release 1.0: 299.7 ps) and the clock report on the
sign-off parasitics read a mean of 327.0 ps at SS (1.0: 326.8 ps), skew 57.2 ps
and 248.4 ps of insertion at FF. The insertion at SS was 352.5 ps, 2.5 ps over
the limit, on six registers: ``u_bank_0.relay_out[43]`` at 352.5 ps and five
relay and broadcast registers of bank 1 at 350.0 to 350.3 ps. Their relay
trees reach registers from one end of the die to the other, and the path to
``relay_out[43]`` ends on a ``BUFx12f`` leaf with 22 fF and a 10.8 ps wire.

Three fixes were tried, each on a cause:

#. One size up on the leaf buffer of every sink more than 18 ps past the mean,
   as an ECO step (19 leaves). Timed on the routed parasitics before building
   it, ``relay_out[43]`` came 2.2 ps later: the larger inputs slowed the
   parents more than the leaves gained. Not kept.
#. The relay registers of each bank held to its channel by a placement region,
   as the plan places them. The placer did not keep them there (bank 0's still
   spread from x = 2 to 373 um) and setup at placement fell to -405.9 ps. Not
   kept.
#. The ten clock gates on the SLVT twin of ``ICGx1``, which has the same
   footprint and pins, in the ECO stage on the routed database
   (``flow/eco.tcl``). Every sink of ``clk`` lies one gate below the trunk, so
   the whole tree moved earlier alike. Kept.

.. list-table:: Clock report on the sign-off parasitics
   :header-rows: 1

   * - Figure
     - Run 18
     - Slew aim 60 ps
     - And SLVT clock gates
   * - insertion at SS
     - 388.4 ps
     - 352.5 ps
     - 340.0 ps
   * - skew at SS
     - 62.2 ps
     - 57.2 ps
     - 58.9 ps
   * - insertion at FF
     - 270.9 ps
     - 248.4 ps
     - 243.8 ps
   * - skew at FF
     - 58.5 ps
     - 53.7 ps
     - 54.1 ps
   * - SRAM lead, mean at SS and FF
     - 15.7, 16.1 ps
     - 15.3, 14.1 ps
     - 15.3, 14.1 ps

The ECO stage then read setup +73.0 ps at SS, hold +10.6 ps at FF before its
repair and +17.5 ps after it, with 1,083 nets routed again. The routed report
on the flow's extraction gave +67.0 ps of setup at SS in the functional mode,
+143.6 ps in shift, and +18.1 ps of hold at FF.

Pins
----

The pin check (``scripts/check_pins``) failed on this layout's abstract:

.. code-block:: text

   pin scan_out[7] shape moved: M5 85.344 0 85.368 0.084 is now M5 84.768 0 84.792 0.084
   ...
   PIN CHECK FAIL: 479 differences

The floorplan's pin placer orders the pins of each edge from the netlist, and
the 8533 netlist moved 150 of them (``cmd_data``, ``rsp_data``, the APB ports,
some scan ports). The floorplan now places every signal pin at its shape in
``signoff/pins_release_1_2.txt``. A floorplan built that way matched all 753
signal pins of that list exactly. The layout with the fixed pins is built by
the release run; this run's figures come from the layout before the fix.

Other checks on this layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan (``scripts/check_floorplan`` on the final DEF)
     - 84 passed, 0 failed
   * - area (``scripts/check_area``)
     - 14,508.0 um² of cells, hold buffers 5.01%, SLVT 4.99% of 98,262 cells
   * - timing models against the layout
     - 0 failed, worst difference 0.78 ps (tolerance 5 ps)
   * - abstract
     - 15 passed, 0 failed
   * - scan shift through every chain
     - 10 passed, 0 failed
   * - sign-off, the checks listed above
     - size, placement, bench (16 of 16), power, electrical, slack (42 of 42)
       passed; see below for the rest

.. list-table:: Worst setup path of each class at SS, before (placement, run 18) and after (final, sign-off parasitics)
   :header-rows: 1

   * - Class
     - Placed, func
     - Final, func
     - Final, shift
   * - SRAM output capture
     - +279.0
     - +262.5
     - +9,325.0
   * - key and sequence compare
     - +53.9
     - +79.3
     - +9,141.8
   * - pointer select and scheduler
     - +95.0
     - +110.4
     - +9,172.9
   * - context broadcast
     - +55.2
     - +93.9
     - +9,156.4
   * - merge
     - +21.9
     - +87.5
     - +9,150.0
   * - west ports
     - +121.2
     - +107.5
     - +5,590.0
   * - east ports
     - +81.3
     - +103.2
     - +5,638.2
   * - crossings, ``apb_clk`` to ``clk``
     - +127.0
     - +150.6
     - +150.6
   * - crossings, ``clk`` to ``apb_clk``
     - +698.5
     - +673.0
     - +673.0
   * - ``FILL`` and ``NEARLY_FULL`` read
     - +229.8
     - +180.3
     - +209.1
   * - every path
     - +21.9
     - +72.9
     - +150.6

The worst functional path of the final layout is
``u_context_table.sequence_number`` to ``u_command_intake.compare_hits``, the
in-flight match of the west strip.
