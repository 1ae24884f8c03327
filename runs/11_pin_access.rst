Pin access of the release 1.0 abstract
======================================

The integration notes said that the abstract's obstruction covers the pin shapes and that no chip router had been
tried against it. The abstract check was also described as if it left the obstruction open near each pin. We read
the LEF, built a trial top and routed it with the layout tool's router. No opening is needed, so the abstract stays as
``write_abstract_lef -bloat_occupied_layers`` writes it, and the integration notes now say so.

The abstract
------------

The ``OBS`` section has one rectangle ``0 0 378 191.16`` on each of M1 to M9 (and on the threshold-voltage layers), so
every pin lies under the obstruction of its own layer. The writer leaves no openings.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Pitch
   * - west (``cmd_*``, ``rsp_*``)
     - 388
     - M4
     - y 29.28 to 100.512
     - 0.096
   * - east (``flush_*``)
     - 259
     - M4
     - y 100.512 to 125.28
     - 0.096
   * - south (``apb_*``, ``scan_*``)
     - 104
     - M5
     - x 2.208 to 87.744
     - 0.096
   * - north
     - ``clk``, ``rst_n``
     - M7, M5
     - x 6.144, 8.16
     -

Each pin is 0.084 um deep from the die edge and sits on every other track of its layer.

Runs
----

``make pin-access`` on the 1.0 views, with ``THREADS=4``, took 1 s for the trial top and its route (pin access
0.13 s, global route 1.4 s, detailed route 0.9 s) and 212 s for the GDS merge and the two DRC runs of the bands.

.. code-block:: text

   trial top 1612.368 x 211.320 um, copies 398.016 um apart (channel 20.016 um), 753 nets to copy_1
   PASS  access  pin access ran, 9028 access points, 0 pins without one
   PASS  route  detailed route ended, 0 violations left
   PASS  connected  753 of 753 nets join their top pin to the block's pin, 0 unrouted, 0 open
   PASS  outline  0 shapes of the top inside a copy beyond its own pin
   PASS  gds_drc  165 markers in the bands with the top's wires, 38 with the block alone; the top's wires add 127
         (M5.S.5 2, V5.M6.AUX.2 125), 0 at the copy's outline
   PIN ACCESS PASS

The same trial top through OpenROAD's own ``pin_access`` found 2,470 planar access points and no pin without one.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Command
     - Result
   * - ``cmd_valid`` moved 2 um into the block, under the obstruction
     - ``make pin-access PIN_ACCESS_LEF=build/pin_access_moved/memtable_engine.lef
       PIN_ACCESS_BUILD=build/pin_access_moved``
     - ``No access point for copy_1/cmd_valid``, the route stops, ``PIN ACCESS FAIL errors access route ...``,
       exit 2
   * - routed DEF with one wire cut short of its pin and another run 2 um into the copy
     - ``judge.py`` on that DEF
     - ``FAIL connected ... 1 open; apb_paddr[0]`` and ``FAIL outline ... apb_paddr[1] on M5``
   * - routed DEF with an M5 wire 12 nm beside ``apb_paddr[0]``, reaching 0.05 um into the copy
     - ``gds_drc.py`` and ``judge.py`` in ``build/pin_access_spacing``
     - ``FAIL gds_drc ... 2 at the copy's outline (M5.S.1 2)``, and ``FAIL outline``

Not checked
-----------

The trial top routes one copy, so each channel carries at most 388 nets of the 647 that it is sized for. Only the
layout tool's router routed it, and OpenROAD's only found access points. The KLayout deck sees no short, since merged
metal raises no marker, so the outline check is what rules out a short against the block's wires. No LVS was run on
the merged GDS.
