Runs
====

Each row is a run of the flow on the RTL of its time, at SS, before the clock tree: timing on ideal clocks with
placement parasitics, in the functional mode. Area is the placed cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - `01 <01_first_placement.rst>`_
     - placed
     - +50.0
     - 0
     - +15.9
     - 0.099
     - not routed
     - 16,719
   * - `02 <02_placement.rst>`_
     - placed
     - +3.0
     - 0
     - +15.7
     - 0.099
     - not routed
     - 15,831
   * - `03 <03_placement.rst>`_
     - placed
     - +26.2
     - 0
     - +20.4
     - 0.099
     - not routed
     - 16,001
