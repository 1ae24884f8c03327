Integration notes
=================

The memtable engine is delivered as one flat hard block. The controller carries
four copies, one per key-space shard. This page lists what the chip needs to
know to place, connect, time and power each copy. The port contract is in the
interface document, and the design in the specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Notes
   * - GDS
     - ``make gds``
     - merged with the standard cells and the SRAM abstracts of the kit
   * - LEF
     - ``make views``
     - pins on M4 to M7 at the edges given below, obstruction over the core
   * - Liberty
     - ``make views``
     - one file for each of SS, TT and FF, each written in a session with that
       corner alone, from constraints without a driving cell
   * - Netlist
     - ``make views``
     - the routed netlist, with scan stitched
   * - SPEF
     - ``make views``
     - extracted from the routed database, one file for each corner
   * - SDC
     - ``constraints/``
     - ``func.sdc`` and ``shift.sdc``
   * - Clock report
     - ``make clock-report``
     - insertion delay at every SRAM clock pin and its neighbouring flops

``make views`` writes all of them into ``build/flow/views`` from the routed
database. The views of run 07 come from the signed-off layout.

Clocks
------

``clk`` enters at the north-west corner of the block, where the chip's clock
spine ends, and drives one tree inside the block to every flop, clock gate and
SRAM clock pin. The chip must bring ``clk`` to that corner with its own insertion
delay known, because the block's port budgets count from the mean clock arrival
at the block's registers. ``apb_clk`` enters on the south edge and has its own
small tree. The two clocks are asynchronous to each other.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget
   * - ``cmd_*``, ``rsp_*``
     - west
     - 480 ps input and output delay against ``clk``
   * - ``flush_*``
     - east
     - 540 ps against ``clk``; 10 fF load on outputs
   * - ``apb_p*``
     - south
     - 4 ns against ``apb_clk``
   * - ``scan_*``
     - south
     - 4 ns in shift mode; not observed in functional mode

Drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 4 fF unless given above.

Flush stream receiver
---------------------

The DRAM writer must follow two rules that the block relies on.

First, it holds ``flush_tready`` low while the last beat of a run is offered,
until the whole run, that entry included, can be found by the host's lookups in
DRAM. The engine stops searching a bank at that handshake, so a get accepted
afterwards would otherwise answer "absent" for a key the host cannot find yet,
and the host would go on to an older value.

Second, a core reset can cut a run short without ``flush_tlast``, and the DRAM
writer is not reset with the engine. Bit 210 of every beat marks the first entry
of a run. When such a beat arrives while a packet is open, the receiver drops
the open packet.

Resets
------

``rst_n`` and ``apb_rst_n`` are asynchronous, active low, and synchronized inside.
The core reset must be held for at least 64 ``clk`` cycles, and the APB reset for
at least 4 ``apb_clk`` cycles.
Either can be asserted alone. The interface document gives what each does.

Power
-----

The block's grid has straps on M8 and M9 that carry power only, so the chip's
signal routing over the block is limited to M7 and below, and the chip must not
route signals on M8 or M9 over it. Power enters through the controller's bump
array, which has each rail's bumps on a 50 um grid landing on the M9 straps as
16 um pads. The block's static IR-drop analysis feeds the grid at those landing
points only, and its limit of 3% per rail is the block's share. The chip's own
drop from the bumps down adds to it. Each SRAM is counted at 3 mW.

Scan
----

There are ten chains. Chains 0 to 8 are clocked by ``clk`` and chain 9 by
``apb_clk``, so no lockup latch is needed inside the block. Shift runs at 100 MHz
with ``scan_en`` high. ``SDFHx1`` inverts from SI to QN, so the chains invert
along their length. The chain lengths and order are written by the flow next to
the netlist.
