Integration notes
=================

The memtable engine is delivered as one flat hard block. The controller carries
four copies, one per key-space shard. This page lists what the chip needs to
know to place, connect, time, power and test each copy. The port contract is in
the interface document, and the design in the specification.

``make signoff`` builds release 2.0, the speed grade 8533. It drops into the
same slots as release 1.2, with the same pins, outline, macros, power grid and
routing over the block, and the same function and cycle behaviour apart from the
two port changes that the section Release 2.0 lists. The sections Views to Scan
describe the block as built for the 933 MHz grade, release 1.0, with figures
from run 09 in the run records, whose layout release 1.0 (run 10) repeats. The
sections Release 1.1 and Release 1.2 list what those releases changed, with
figures from runs 13, 14 and 16. What these sections say holds for 2.0 unless
the section Release 2.0 says otherwise, and their figures are the 933 MHz
grade's. The make targets and scripts that the sections Release 1.1 and Release
1.2 name are in those releases' commits.

Views
-----

``make views`` builds every view into ``build/flow/views`` from the final
routed database. The parasitics are the sign-off command's own extraction of
that layout, with via resistance, and the timing models and the clock report
are computed on them. A failing clock report stops the views.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``memtable_engine.gds``
     - merged with the standard cells; the SRAMs are the kit's abstracts
   * - LEF
     - ``memtable_engine.lef``
     - 378.00 by 191.16 um, pins on the edges below, obstruction over the die
       on M1 to M9, ``VDD`` and ``VSS`` pins on the M9 straps
   * - Liberty
     - ``memtable_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - each written in a session with its corner alone, from the functional
       constraints without a driving cell, timed as the sign-off timer times
   * - Netlist
     - ``memtable_engine.v``
     - the routed netlist, with the scan chains stitched
   * - SPEF
     - ``memtable_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the sign-off extraction of the routed layout
   * - SDC
     - ``memtable_engine_func.sdc``, ``memtable_engine_shift.sdc``
     - plain SDC, written by ``scripts/handoff_sdc`` from the project's
       constraints, with the port budgets against ``clk`` and ``apb_clk``
   * - Clock report
     - ``memtable_engine_clock_report.txt``
     - latency of every sink at SS, TT and FF, on the sign-off parasitics
   * - Scan chains
     - ``memtable_engine_scan_chains.txt``
     - chain, position and flop of every scan cell

Two checks of our own hold the views to the layout, and ``make signoff`` runs
both. ``scripts/check_timing_model`` times the routed layout with its SPEF and,
in sessions of their own, a one-cell wrapper of the Liberty model, at SS and at
FF, with the same constraints read before the clocks are propagated, so that
every port delay counts from the clock edge at the port as the model's arcs do.
It compares the worst setup and hold slack at every port and the earliest and
latest clock insertion, and allows 5 ps. The reset inputs are listed and not
compared, because the layout bounds them by a maximum delay that leaves out the
clock latency, while the model gives them a recovery arc against the clock
port. On the release views every compared figure agrees within 0.86 ps (run 09).
The models are written with a gate's inputs that share a signal timed one by
one, as the sign-off timer times them; the layout tool's optimizing stages time
them as switching together, and a model written that way was 5.67 ps more
pessimistic at the setup arc of ``flush_tready`` at SS, which the check failed. A
copy of the SS model with the setup arc of ``cmd_valid`` raised by 20 ps failed
the check at ``cmd_valid``.

``scripts/check_abstract`` holds the LEF to the routed DEF and the floorplan.
The size must equal the die, and every pin must have the DEF's name, direction,
rectangle and layer on the edge that the floorplan gives it. The obstructions
must cover the core on M1 to M7, and the supply pins must lie on the M9 straps.
The check would accept an opening in the obstruction within one core margin
(2.16 um) of a pin on the same layer, but it asks for none, and the release
abstract has none: its obstruction is one rectangle over the whole die on every
layer, pins included (see Routing over the block). All 15 items pass on the
release views. Copies with a wider size, with ``cmd_valid`` moved to M6 and
with a 10 um gap in the M3 obstruction each failed it.

Clocks
------

``clk`` enters at the north-west corner of the block, where the chip's clock
spine ends, and drives one tree inside the block to every flop, clock gate and
SRAM clock pin. ``apb_clk`` enters on the south edge and has its own small tree.
The two clocks are asynchronous to each other. A sink's latency is counted from
an ideal edge at the port to its clock pin, midway between its early and late
arrival, on the sign-off parasitics.

.. list-table:: Clock latency inside the block (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Mean over registers
     - Latest sink
     - Skew
   * - ``clk``
     - SS
     - 288.8
     - 326.8
     - 344.0
     - 55.2
   * - ``clk``
     - TT
     - 227.7
     - 261.9
     - 277.0
     - 49.3
   * - ``clk``
     - FF
     - 194.7
     - 228.0
     - 242.6
     - 47.9
   * - ``apb_clk``
     - SS
     - 47.2
     - 47.7
     - 48.1
     - 0.9
   * - ``apb_clk``
     - TT
     - 35.6
     - 36.2
     - 36.6
     - 1.0
   * - ``apb_clk``
     - FF
     - 29.8
     - 30.3
     - 30.8
     - 1.1

The ``clk`` sinks include the 18 SRAM clock pins, which are scheduled about
19 ps ahead of the registers that drive them. The chip balances the four copies
on the mean register arrival, since the port budgets count from it, and each
copy's latest sink sets how late its registers launch against the chip's own.

Port timing
-----------

The budgets count from the block's mean clock arrival at its registers. The
plain SDC writes them against the clock port, so the chip adds the mean arrival
of the corner from the table above. For example, in release 1.0 the 480 ps
input budget of ``cmd_*`` at SS means the data must settle 480 ps after the
edge reaches the block's registers, which is 806.8 ps after the edge at the
``clk`` port. In 2.0 the budget is 420.0 ps and the mean arrival is that of the
2.0 clock report. Every input may change 0 ps after the mean arrival, and every
output may change as early as the mean arrival. The last column gives the
block's own hold margin at FF in the functional mode with those minimum delays,
in release 1.0. Where it is small, the chip must hold its data for at least the
minimum delay and may not count on more.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget, 1.0 to 1.2 (1,072 ps)
     - Budget, 2.0 (937.5 ps)
     - Own hold margin at FF
   * - ``cmd_valid``, ``cmd_data``
     - west
     - 480 ps input delay against ``clk``
     - 420.0 ps input delay against ``clk``
     - 20.2 ps
   * - ``rsp_ready``
     - west
     - 480 ps input delay against ``clk``
     - 420.0 ps input delay against ``clk``
     - 28.6 ps
   * - ``cmd_ready``, ``rsp_valid``, ``rsp_data``
     - west
     - 480 ps output delay against ``clk``
     - 420.0 ps output delay against ``clk``
     - 58.2 ps
   * - ``flush_tready``
     - east
     - 540 ps input delay against ``clk``
     - 472.5 ps input delay against ``clk``
     - 23.4 ps
   * - ``flush_tvalid``, ``flush_tdata``, ``flush_tlast``
     - east
     - 540 ps output delay against ``clk``, 10 fF load
     - 472.5 ps output delay against ``clk``, 10 fF load
     - 50.9 ps
   * - ``apb_psel`` to ``apb_pwdata``
     - south
     - 4 ns input delay against ``apb_clk``
     - the same
     - 19.8 ps
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - south
     - 4 ns output delay against ``apb_clk``
     - the same
     - 48.0 ps
   * - ``scan_in``, ``scan_out``
     - south
     - 4 ns in the shift mode, not observed in the functional mode
     - the same
     - 20.9 ps
   * - ``rst_n``, ``apb_rst_n``
     - north, south
     - asynchronous, at most 1,072 ps from the port to the synchronizers
     - asynchronous, at most 937.5 ps from the port to the synchronizers
     - not timed for hold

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
writer is not reset with the engine. ``flush_tvalid`` still changes only on
``clk`` edges, and the last beat of a cut run can move up to the third edge
after ``rst_n`` falls (interface document, section Resets). Bit 210 of every
beat marks the first entry of a run. When such a beat arrives while a packet is
open, the receiver drops the open packet.

Resets
------

``rst_n`` and ``apb_rst_n`` are asynchronous, active low, and synchronized inside.
The core reset must be held for at least 64 ``clk`` cycles, and the APB reset for
at least 4 ``apb_clk`` cycles. Either can be asserted alone. The core ports
change only on ``clk`` edges, at a core reset too. The APB outputs
(``apb_pready``, ``apb_pslverr`` and ``apb_prdata``) are gated by the output of
the APB reset synchronizer, which asserts with no clock, so they can fall
between ``apb_clk`` edges. That is harmless, because ``apb_rst_n`` is the APB
reset (PRESETn in AMBA APB), which also resets the requester. The interface
document gives what each reset does.

Routing over the block
----------------------

The chip routes no wire across the block. The abstract obstructs the whole die
on every layer from M1 to M9, the pin shapes included: the block's signal wires
fill M1 to M7, and its power straps fill M8 and M9. Signals reach the block
only at its edge pins, on M4 and M5 with ``clk`` on M7, and the chip's supply
joins the block's pins on the M9 straps from the bumps above. Nets between the
four copies go around them.

Each signal pin is a stub 0.084 um deep at the die edge, on every other track of
its layer (0.096 um apart). The router reaches it along its own track from
outside the block and ends its wire on the stub, so the obstruction needs no
opening. ``make pin-access`` shows this on a trial top of four copies in a row,
with one net from the top's die edge to each of the 753 signal pins of the
second copy. The channel between two copies carries the 259 ``flush_*`` nets
of the west copy and the 388 ``cmd_*`` and ``rsp_*`` nets of the east one, 647
in all, which run along it on M3, M5 and M7. Those layers give 64 tracks per
um, and at every other track 32, so the channel is 20 um wide (20.016 um, which
keeps every copy's pins on the top's M5 and M7 tracks). The router used M2 to
M7. The trial top routes only one copy, which loads each channel to at most 388
nets.

.. list-table:: Trial top on the release abstract
   :header-rows: 1

   * - Check
     - Result
   * - Access points
     - 9,028 over the four copies, no pin without one
   * - Violations after detailed routing
     - 0, and 0 in the rule check of the routed top
   * - Nets
     - 753 of 753 join their top pin to the block's pin
   * - Top wires inside a copy beyond their own pin
     - none
   * - Kit's KLayout deck on the merged GDS, bands 2 um either side of the
       copy's edges along its pins
     - no marker that reaches the copy's outline

In the merged GDS the top's wires add 127 markers of the kit's KLayout deck,
all in the channels: 125 of V5.M6.AUX.2 at the kit's M5 to M6 vias, and 2 of
M5.S.5 where two neighbouring ``flush_tdata`` nets step onto adjacent M5
tracks 0.12 um east of the block with a 23 nm parallel run (44 nm is the
least). The router does not know these rules. The block's own wires raise the
same kinds in the same bands (20, 2 and 16 of M4.S.5) although it passed the
sign-off DRC, so we read them as the deck being stricter than sign-off. A chip
that signs off with this deck must keep its own wires clear of them. The
deck checks widths, spacings, areas and enclosures, so the "inside a copy"
check above is what rules out a short between the top's wires and the block's.

A copy of the abstract with ``cmd_valid`` moved 2 um into the block, under the
obstruction, failed ``make pin-access`` with no access point for that pin.
OpenROAD's own pin access also found access from outside for every pin of the
release abstract. No other chip router was tried.

Power
-----

The block draws 113.6 mW at TT (0.7 V) on the testbench's workload run at the
signed-off period, so each rail carries about 162 mA. The standard cells take
28.6 mW of it, 8.7 mW of that in the clock network. The SRAMs take 31.0 mW by
their Liberty power at the workload's activity, and the sign-off command adds
the specification's 3 mW per SRAM for the IR analysis on top, another 54.0 mW.
The SRAM figures rest on typical-only views and are estimates.

Power enters through the controller's bump array, each rail's bumps on a 50 um
grid landing on the block's M9 straps as 16 um pads: 28 landings of ``VDD`` and
24 of ``VSS`` over the block, five points on the strap under each pad, which
the sign-off configuration lists as its power sources. Fed at those points, the
static IR drop is 1.75% (12.2 mV) on ``VDD`` and 2.11% (14.8 mV) on ``VSS``, within the limit
of 3% per rail that is the block's share of the chip's budget. The chip's own
drop from the bumps down adds to it.

Scan
----

There are ten chains, which ``memtable_engine_scan_chains.txt`` lists flop by
flop. Chains 0 to 8 are clocked by ``clk`` and chain 9 by ``apb_clk``, so no
lockup latch is needed inside the block. Shift runs at 100 MHz with ``scan_en``
high, which also holds every clock gate open. ``SDFHx1`` inverts from SI to QN
and each flop's QN drives the next SI, so the data inverts at every flop, and a
chain of odd length delivers its input inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - At ``scan_out``
   * - 0, 2, 5, 8
     - ``clk``
     - 2,154
     - as shifted in
   * - 1, 3, 4, 6, 7
     - ``clk``
     - 2,153
     - inverted
   * - 9
     - ``apb_clk``
     - 82
     - as shifted in

The scan shift simulation of the routed netlist (``make scan-shift``) shifts a
pattern through every chain and passed in run 09. No ATPG was run,
so there are no test patterns and no fault coverage figure.

Release 1.1
-----------

Release 1.1 adds the read-only register ``FILL`` at 0x024 (see the interface
document of release 1.1) and 214 groups of spare cells, by ECO on release 1.0's
routed layout. For the chip it is a drop-in replacement of 1.0: the outline,
pins, pin order, power pins, placement of every 1.0 cell and the clock tree
are 1.0's, which the sign-off's frozen check holds against the 1.0 layout in
run 14 (cells moved, removed and resized 0, clock nets rerouted 0). ``make
eco-views`` writes the views into ``build/eco/views`` under the same names.

.. list-table:: Views of 1.1 against 1.0 (runs 13 and 14)
   :header-rows: 1

   * - View
     - Change
   * - LEF
     - the same size, pins, shapes and obstructions; the ``VDD`` and ``VSS``
       pins now come first in the file
   * - SDC, scan chains
     - unchanged, byte for byte; no flop was added, so the chains are 1.0's
   * - Netlist, GDS
     - 51 cells of the ``FILL`` logic and 2,568 spare cells added, fillers
       changed where they went; no 1.0 cell moved, was removed or resized
   * - SPEF
     - 265 new nets, 109 nets whose pins changed, and 108 nets that the router
       moved to make way (482 rerouted in all, against the 1.1 configuration's
       bound of 600); the clock nets keep their wires
   * - Liberty
     - arcs moved as listed below
   * - Clock report
     - equal to 1.0's at every corner within 0.1 ps (insertion 344.0 ps at SS
       and 242.6 ps at FF, skew 55.2 and 47.9 ps)

Timing-model arcs that moved by more than 0.5 ps (``make eco-view-change``,
which interpolates the 1.1 tables at 1.0's index points; positive is later or
larger in 1.1):

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS
     - FF
   * - ``rsp_data[36]`` clock to output, both the early and the late arc
     - +12.9 to +13.0 ps
     - +5.7 ps
   * - 13 other outputs at SS, 3 at FF (``rsp_data``, ``flush_tdata``,
       ``scan_out[1]``), clock to output
     - +0.5 to +1.9 ps
     - +0.6 to +0.8 ps
   * - ``cmd_data`` setup
     - up to +1.37 ps (9 arcs)
     - up to +0.63 ps
   * - ``cmd_data`` hold
     - down by up to 1.26 ps (8 arcs)
     - down by up to 0.58 ps
   * - clock tree paths, capacitances, minimum period and pulse width
     - under 0.5 ps
     - under 0.5 ps

The ``rsp_data[36]`` path runs from its register through two repeaters to the
output buffer at the west edge. The wire between the repeaters
(``net12043``) now runs beside wires of two nets whose pins the ECO changed
(``u_bank_manager._067_``, a bit of the count that ``FILL`` reads, and
``_0581_``), which add 3.6 fF of coupling while other neighbours lose 0.6 fF
in sign-off's SS extraction (10.4 to 12.8 fF in all;
``eco/trace_coupling.py``). Flat timing of the two layouts, as the timing-model
check times them, agrees: the setup slack at ``rsp_data[36]`` fell by 11.8 ps at
SS and 6.0 ps at FF, and no other port moved by more than 1.9 ps. The block's
own sign-off still meets every output
budget, so a chip that kept to the port budgets of the interface needs nothing
new; a chip that timed ``rsp_data[36]`` against 1.0's model with less than
13 ps to spare at SS must time it again.

Clock sinks: 68 sinks at SS and 17 at FF moved by more than 1 ps against 1.0
(``make eco-clock-change``), all registers of bank 0 below one branch net of
its relay clock gate (``u_clock_gate_relay_0``), the largest by +3.40 ps at SS and +2.59 ps at FF (the
``u_bank_0.broadcast_out`` registers on leaf ``clknet_leaf_12__0036_``); no
other sink moved by more than 1 ps. Their clock wires are 1.0's. New wires of
the bank manager's count nets (``_048_``, ``_066_``, ``_069_``, ``_072_``),
which now run to the ``FILL`` logic at the APB bridge, pass beside the branch
net ``clknet_2_1__f__0036_`` (+2.4 fF, 20.9 to 23.3 fF) and beside that leaf
(+1.9 fF, 8.7 to 10.7 fF) in sign-off's SS extraction (``make
eco-clock-trace``). The branch's extra load delays the five leaves below it
by 0.6 to 1.2 ps at SS, and the leaf's own load adds the rest on
``clknet_leaf_12__0036_``; the relay gate's other 28 leaves moved by 0.02 ps
at most. The earliest,
mean and latest sinks did not move, so the chip's balance of its four copies
on 1.0's latency holds.

The project's checks of the 1.1 layout and views, in run 14:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ECO equivalence: the final netlist against the synthesis of the
       patched RTL, registers paired by name
     - no register input differs
   * - timing-model check
     - 0 failed, worst difference 0.85 ps (``rsp_data[17]``, SS clock to
       output), within 5 ps
   * - abstract check
     - 15 of 15 items
   * - pin access on the 1.1 abstract (trial top as in Routing over the
       block)
     - 9,028 access points, 0 violations, 753 of 753 nets; the top's wires
       add the same 127 deck markers in the channels, none at the outline
   * - scan shift of the 1.1 netlist
     - 10 of 10 chains
   * - floorplan and scan check on the ECO's layout, area check
     - 84 of 84 items; hold buffers 4.85%, SLVT 3.96%

Power at TT on the workload (113.6 mW) and the static IR drop (1.75% on
``VDD``, 2.11% on ``VSS``) are 1.0's at the figures' precision (run 14), and
the power pins and bumps are unchanged.

Spare cells
~~~~~~~~~~~

The 214 spare groups (``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``TIELOx1`` and ``TIEHIx1``; the
specification's section Spare cells gives the plan and a picture) stand in free
sites over the whole core, denser in the west and east strips. Their inputs
are tied low and their outputs are open, so later logic changes can be made in
the metal layers alone, keeping the base layers, the placement and the clock
tree. A later change that needs a flop is a base-layer change and adds a clock
sink; the specification says how.


Shift-mode setup at SS
~~~~~~~~~~~~~~~~~~~~~~

The sign-off's shift-mode setup slack at SS fell from +120.1 ps in 1.0 to
+113.5 ps in 1.1. The worst path is the same in both layouts. It starts at
the APB bridge's register ``request_write_data[0]``, passes ``rebuffer14``
and 28 gates of the control registers and ends at
``u_control_registers.held_low_below[31]``, under the 1,072 ps bound on paths
from ``apb_clk`` to ``clk``. We timed the routed netlists of both layouts
with the shift constraints and the sign-off command's SS parasitics in
OpenROAD's timer and got sign-off's figures, +120.13 and +113.53 ps. The
next three endpoints, ``held_low_below[30]`` to ``[28]``, share the path up
to its last gates and lost 6.5 to 6.6 ps each. The flow's own extraction
shows only 1.6 ps of the loss (+117.3 to +115.7 ps in the final shift
reports).

The clock side did not move. The bound ignores clock latency, and the
latencies are 1.0's anyway (47.80 ps at the launching register, 329.20 and
329.21 ps at the capturing one, at SS). The clock slews at both registers
agree within 0.01 ps, and the setup time changed by 0.003 ps. So all of the
6.60 ps is data arrival, and about 6 ps of it comes from the first two nets
of the path. The ECO changed neither their pins nor their wires, but it laid
new wires next to both.

.. list-table:: Stages of the worst shift-mode path that moved by more than 0.1 ps (run 14's build, sign-off parasitics at SS, loads as the timer counts them with pins)
   :header-rows: 1

   * - Stage
     - Net it drives
     - Load 1.0, 1.1 (fF)
     - Delay 1.0, 1.1 (ps)
     - Change (ps)
   * - ``request_write_data[0]``, clock to output
     - ``u_apb_bridge._067_``
     - 5.99, 6.48
     - 77.31, 79.50
     - +2.19
   * - wire to ``rebuffer14``
     - ``u_apb_bridge._067_``
     -
     - 2.06, 2.24
     - +0.18
   * - ``rebuffer14`` (``INVx2``)
     - ``net14``
     - 14.23, 14.95
     - 48.98, 51.79
     - +2.81
   * - wire to ``u_control_registers._1140_``
     - ``net14``
     -
     - 8.85, 9.24
     - +0.40
   * - ``u_control_registers._1140_`` (``OR2x2``)
     - ``u_control_registers._0376_``
     - 2.43, 2.44
     - 42.31, 42.78
     - +0.47
   * - ``u_control_registers._1512_`` (``NAND2x1``)
     - ``u_control_registers._0704_``
     - 2.71, 2.77
     - 15.43, 15.63
     - +0.19
   * - all other stages, none by more than 0.09 ps
     -
     -
     -
     - +0.36
   * - data arrival
     -
     -
     - 935.44, 942.03
     - +6.60
   * - slack
     -
     -
     - +120.13, +113.53
     - -6.60

The register's output net ``u_apb_bridge._067_`` runs mostly on M7, 27.2 um
up the west strip. Its capacitance rose from 3.76 to 4.25 fF in sign-off's SS
extraction, all of it ground capacitance of that M7 run, while its coupling
stayed at 0.78 fF. Under the run, the ECO laid new M5 wires of nets whose
pins it changed. The longest are ``u_apb_bridge._099_`` (the bit
``request_address[0]``, which now also drives the ``FILL`` logic) for
24.4 um at 0.15 um to the side, and ``u_apb_bridge._101_``
(``request_address[2]``) for 27.7 um at 0.43 um. Nothing new lies on M6 to
M8 within 3 um of the run. The coupling of ``_067_`` to those nets rose by
only 0.002 fF, so we take it that the extraction counts the new wires below
as ground capacitance. The extra load slows the register's output by
2.19 ps. Its slower edge (72.4 to 77.3 ps at the inverter's input) adds
1.49 ps to ``rebuffer14``, as we found by giving that input its 1.0 slew in
the 1.1 session. With the wire and a little on the next gate, this net
accounts for about 4.0 ps.

The inverter's output ``net14`` has nine loads in the control registers,
the height generator and the command intake, and 47.5 um of its wire is on
M7. Its capacitance rose from 9.66 to 10.38 fF. Two nets of the ``FILL``
logic now run beside it on M7. ``eco_fill_4_y`` runs 0.26 to 0.32 um away
over 24 um and adds 0.29 fF of coupling, and ``eco_fill_50_y`` runs 0.26 um
away over 7.2 um and adds 0.12 fF (``eco/trace_coupling.py``). The ground
capacitance of the same M7 run rose by another 0.33 fF, where
``eco_fill_9_y`` also runs on M7 0.45 um away. This load adds 1.32 ps to
``rebuffer14``, 0.40 ps to the wire and about 0.3 ps to ``_1140_`` through
its slower input, about 2.0 ps in all. The last 0.6 ps is spread along the
path. The largest part, 0.19 ps on ``_1512_``, comes from 0.05 fF more on
its output, which now runs beside the tie-low nets of spare groups 18 and 21.

The paths from ``request_address[2]`` to the same registers lost far more,
60.5 ps (``held_low_below[13]`` went from +270.9 to +210.4 ps), and are now
97 ps behind the worst. Here the ECO added loads. The address register's
output ``u_apb_bridge._101_`` now also drives ``FILL`` logic over the M5
wire above (1.13 to 5.00 fF, +10.6 ps), and ``FILL`` gates now load
``u_control_registers._0233_`` (3.04 to 7.39 fF, +25.2 ps at its driver) and
``u_control_registers._0235_`` (6.35 to 7.44 fF, +12.8 ps).

Release 1.2
-----------

Release 1.2 sets bit 31 of ``FILL``, ``NEARLY_FULL``, while the active bank has
given out 448 nodes or more (see the interface document of release 1.2). For
the chip it is a drop-in replacement of 1.1 whose base-layer masks are 1.1's:
nine of 1.1's spare gates are wired in by new wires and vias on M1 to M4, and
no cell or filler is added, moved, removed or resized. The sign-off's frozen
check holds the ports, pins, pin order, outline, base layers, clock tree and
the layers M5 to M9 with their vias to 1.1's final DEF in run 16. ``make
eco12-views`` writes the views into ``build/eco_1_2/views`` under the same
names.

.. list-table:: Views of 1.2 against 1.1 (run 16)
   :header-rows: 1

   * - View
     - Change
   * - LEF, SDC, scan chains
     - unchanged, byte for byte
   * - GDS
     - six layers differ from 1.1's: M2 (114 shapes in the XOR), V1 (94), V2
       (130), M3 (112), V3 (123) and M4 (57); the base layers, M1, V0 and
       everything from V4 up are 1.1's, so only those six masks are made
       again
   * - Netlist
     - the same cells; nine spares (``spare_54_4``, ``spare_54_9``,
       ``spare_55_9``, ``spare_57_9``, ``spare_58_3``, ``spare_58_4``,
       ``spare_58_5``, ``spare_207_1``, ``spare_213_9``) take new inputs and
       drive nine new nets, and the D input of
       ``u_apb_bridge.response_read_data[31]`` takes the last of them
   * - SPEF
     - 9 new nets and 20 of 1.1's nets whose pins changed (13 gained pins, 7
       tie nets lost them); no other net and no clock net was rerouted
   * - Liberty
     - every arc within 2 ps of 1.1's, as listed below
   * - Clock report
     - equal to 1.1's: insertion 344.0 ps at SS and 242.6 ps at FF, skew 55.2
       and 47.9 ps; every sink within 0.05 ps of 1.1's at SS and 0.03 ps at FF

Timing-model arcs that moved by more than 0.5 ps (``make eco12-view-change``;
positive is later in 1.2):

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS
     - TT
     - FF
   * - ``rsp_data[34]`` clock to output
     - +1.79 ps
     - +1.32 to +1.33 ps
     - +1.11 to +1.15 ps
   * - ``rsp_data[15]`` clock to output
     - -1.41 to -1.57 ps
     - -0.88 to -1.01 ps
     - -0.67 to -0.76 ps
   * - ``rsp_data[99]``, ``rsp_data[37]`` clock to output
     - +0.55 to +0.61 ps
     - under 0.5 ps
     - under 0.5 ps
   * - setup, hold, clock tree paths, capacitances, minimum period and pulse
       width
     - under 0.1 ps
     - under 0.1 ps
     - under 0.1 ps

No port's arc belongs to the new logic, which ends at an internal register.
The moves above were not traced net by net, since none reaches the bound of
2 ps; their cause is not known. A chip that kept to the port budgets of the interface needs nothing new.
The 1.1 coupling (``rsp_data[36]`` 13 ps later than 1.0, 68 sinks up to
3.4 ps later) stays as released.

The new path itself is inside the block: setup at SS fell from +72.6 to
+67.9 ps, and it ends at ``u_apb_bridge.response_read_data[31]``. Hold, power
at TT on the workload (113.6 mW) and the static IR drop (1.75% on ``VDD``,
2.11% on ``VSS``) are 1.1's at the figures' precision (run 16). The project's
checks of the 1.2 layout and views in run 16 are listed in the run's record;
among them, pin access on the 1.2 abstract (trial top as in Routing over the
block) found 9,028 access points, 0 violations and 753 of 753 nets joined, as
for 1.1.

Release 2.0
-----------

Release 2.0 is the speed grade 8533 (specification, section Speed grade 8533).
It has release 1.2's function, apart from the port outputs at a core reset and
the end of the sequence range, with ``clk`` at 937.5 ps (1,066.7 MHz) at SS,
the transfer rate of LPDDR5X-8533 DRAM divided by eight, so that the flush
stream reaches the DRAM writer without a crossing. Its layout is built anew
from the RTL, so every view is the 2.0 layout's own, and ``make views`` writes
them under the names of the section Views.

.. list-table:: What changes for the chip
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - ``clk`` at SS
     - 1,072 ps (933 MHz)
     - 937.5 ps (1,066.7 MHz), which the chip's clock spine must deliver at
       the north-west corner
   * - budget of ``cmd_*`` and ``rsp_*`` (west)
     - 480 ps
     - 420.0 ps, which leaves the block 517.5 ps inside
   * - budget of ``flush_*`` (east)
     - 540 ps
     - 472.5 ps, which leaves the block 465.0 ps inside
   * - bound on the paths between ``clk`` and ``apb_clk``, and from
       ``rst_n`` and ``apb_rst_n`` to their synchronizers
     - 1,072 ps
     - 937.5 ps
   * - timing models
     - Liberty at SS, TT and FF from the 1.2 layout
     - new Liberty at SS, TT and FF from the 2.0 layout, which the chip must
       use in place of 1.2's
   * - power at TT on the workload
     - 113.6 mW
     - 120.4 mW (run 24), since the power of the cells and the SRAMs rises
       with the clock
   * - spare groups
     - 214 groups, seeded by ECO in release 1.1; release 1.2 uses nine of
       their gates
     - placed by the flow at placement, for later metal-only changes
   * - ``cmd_ready``, ``rsp_valid`` and ``flush_tvalid`` at a core reset
     - fall when ``rst_n`` falls, between ``clk`` edges
     - change only on ``clk`` edges (interface document, section Resets)
   * - a put or delete after sequence 2^48 - 1
     - given sequence 0 and written, the counter running on
     - answered with an error and not written (interface document, section
       Sequence numbers)

The clock insertion and skew targets stay at 350 ps and 80 ps, and the chip
balances the four copies on the mean register arrival of the 2.0 clock report.
The DRAM writer keeps the two rules of the section Flush stream receiver.

The pins and the outline, 378.00 by 191.16 um, are 1.2's. The pin check
(``scripts/check_pins``) holds the outline and every pin's name, direction,
use, layer and rectangles of the 2.0 abstract to a list written from 1.2's LEF
(``signoff/pins_release_1_2.txt``). The 18 macros are 1.2's, and so are the
function and the cycle behaviour at every port, apart from the two port rows of
the table above. The power grid and the bump landing points are 1.2's, since the
sign-off configuration lists the same power sources. The abstract obstructs the
whole die on every layer, pins included, as 1.2's does, so the chip routes
around the block and reaches its pins as the section Routing over the block
describes.

The measured figures of the 2.0 layout, its clock report, timing-model arcs,
power and IR drop, stand in the table that follows.

.. list-table:: Figures of the 2.0 layout (run 24, the release run), against release 1.2 (run 16)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - clock insertion at SS and FF (latest sink)
     - 344.0 and 242.6 ps
     - 323.1 and 233.2 ps
   * - clock skew at SS and FF, SRAM pins included
     - 55.2 and 47.9 ps
     - 56.9 and 48.1 ps
   * - mean register latency at SS, FF (which the chip balances on)
     - 326.8, 228.0 ps
     - 301.8, 213.6 ps
   * - power at TT on the workload
     - 113.6 mW
     - 120.4 mW
   * - setup and hold slack inside the block (sign-off)
     - +67.9 and +18.0 ps
     - +51.2 and +17.9 ps
   * - static IR drop, worst rail, at the listed power sources
     - 2.11% (14.8 mV)
     - 2.37% (16.6 mV, VSS)

.. list-table:: Largest value in each SS timing-model table, by port group (ps, run 24; scripts/liberty_arcs)
   :header-rows: 1

   * - Arc
     - Release 1.2
     - Release 2.0
   * - ``rsp_data`` clock to output
     - 1,030.8
     - 931.0
   * - ``cmd_ready`` clock to output
     - 920.9
     - 878.5
   * - ``flush_tdata`` clock to output
     - 944.4
     - 895.5
   * - ``cmd_data`` setup
     - 58.8
     - 41.7
   * - ``rsp_ready`` setup
     - 24.7
     - 41.9
   * - ``flush_tready`` setup
     - 12.8
     - 63.8

The tables' largest entries sit at their slowest input slew and largest
load, so they bound the arcs rather than give the value at the chip's own
load; the chip must read the 2.0 Liberty itself. The 1.2 column is read from
run 16's SS view by the same script.
