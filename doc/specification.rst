Memtable engine specification
=============================

The memtable engine is the ingest stage of a key-value SSD controller. It takes
puts, deletes and gets from the host command processor, keeps the newest writes
in four skip-list memtables held in SRAM, answers gets from all four at once,
and streams each full memtable as a sorted run to the DRAM writer. The
controller carries four engines, one per key-space shard. This document is the
plan the block is built to: the function, the units and their pipeline, the
memories, the clocks and resets, the floorplan and the budgets behind them. The
ports, formats and every ordering rule are in the interface document, which the
testbench checks.

The block is one flat ASAP7 layout with 18 SRAM macros. This document is the
plan of release 2.0, the speed grade 8533, clocked at 937.5 ps (1,066.7 MHz).
Its clock is the LPDDR5X-8533 transfer rate divided by eight, so a flushed run
reaches the DRAM writer without a clock crossing. It has the ports, pins and
outline of release 1.2, the last release of the 933 MHz grade, which section
Releases of the 933 MHz grade describes, and its function apart from the port
outputs at a core reset and the end of the sequence range.

Function
--------

Each memtable is a skip list of 512 nodes in its own bank. Node 0 is the head,
whose five forward pointers are registers, so every pointer value 0 means nil and
each bank holds 511 entries. A node's key sits in a key SRAM and its record in a
record SRAM at the same address.

.. list-table:: Node record (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [47:0]
     - sequence
   * - [77:48]
     - locator
   * - [79:78]
     - opcode (1 put, 2 delete)
   * - [82:80]
     - height, 1 to 5
   * - [91:83], [100:92], [109:101], [118:110], [127:119]
     - forward pointers of levels 0 to 4

Entries are ordered by key ascending and, for equal keys, by sequence
descending, so the newest version of a key comes first. A node N sorts before a
target (K, S) when N's key is below K, or equal to K with a sequence above S.
Every search moves right along a level while the next node sorts before its
target, and drops a level otherwise.

A get searches with its key and its bound, the lower of its snapshot and the
last sequence given out before it was accepted. The first node at level 0 that
does not sort before that target is the bank's answer if its key matches. The
get searches every bank that is searchable when it is accepted, and in parallel
it is compared with every put and delete still in flight. The merge answers with
the highest sequence among the five candidates.

A put (or delete) is given the next sequence number when it leaves the input
register, in port order, with a node of the active bank and a height. Each
further level is taken with probability 1/4, up to five levels. It searches the
active bank and records its predecessor and successor at every level. It then
takes the bank's link token, which one put holds at a time, reads each recorded
predecessor again and steps right while the next node sorts before it, because
another put may have linked into the same gap since its search. It writes its
key and its whole record with the successors it found, and links itself
bottom-up, one read-modify-write of the predecessor's record for each level.
Every level is therefore a sorted list in every cycle, and a concurrent get
never meets a broken one. The put is answered "written" once its last level is
linked. After a put or delete has been given 2^48 - 1, later ones are answered
with an error and not written until a sequence load or a core reset (interface
document, section Sequence numbers).

Banks rotate in the order 0, 1, 2, 3. One bank is active and takes every put. It
freezes when all 511 nodes are allocated and no put that was given one of its
nodes is still unlinked. A put with a long search can take node 510 and link
after a put that took node 511, so "the last node is linked" is not enough. The
next bank becomes active if it is empty, and puts wait otherwise. The flush unit
walks level 0 of the oldest frozen bank and streams it as one packet through two
page buffers of 64 entries, used in turn. When the last beat is taken, the bank
stops being searchable, and it becomes empty once the gets that were searching
it have answered.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Place
   * - ``command_intake``
     - input register, decode, sequence counter, context and node allocation,
       in-flight match of gets against puts and deletes
     - west strip
   * - ``context_table``
     - ``NUM_CONTEXTS`` contexts: tag, opcode, key, bound or sequence, locator,
       banks pending, best candidate
     - west strip
   * - ``bank_manager``
     - bank states, rotation, freeze, flush start, release
     - west strip
   * - ``memtable_bank`` (four)
     - per-context search state, issue scheduler, three-cycle traversal
       pipeline, link sequencer, node writes, level-0 walk, four SRAMs, relay
       registers for the buses that cross it
     - its own channel between its key and record columns
   * - ``result_merge``
     - collects the bank results and the in-flight candidate, builds responses
     - west strip
   * - ``response_port``
     - response queue and output register
     - west strip
   * - ``flush_unit``
     - page buffers, stream output with skid buffer
     - east strip
   * - ``apb_bridge``
     - APB completer in ``apb_clk``, four-phase handshake to the core
     - south, west half
   * - ``control_registers``
     - control, status, sequence load, counters, height seed
     - south, west half
   * - ``height_generator``
     - 16-bit LFSR for node heights
     - west strip

Commands enter the west strip and leave it as a start message on a broadcast
chain that runs east through the four bank channels, registered once in each.
Every bank keeps its own copy of each context's key and bound (176 bits), written
once from that message, so the 128-bit compares stay next to the bank's macros
and no wide bus switches across the die in every cycle. Each bank returns its
results on a bus of its own that is registered once in every bank channel it
crosses on its way west. Flush entries travel east on one shared chain, since
only one bank streams at a time.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - node keys
     - ``fakeram_256x128``
     - 8
     - two for each bank, nodes 0 to 255 and 256 to 511
   * - node records
     - ``fakeram_256x128``
     - 8
     - two for each bank, the same split
   * - page buffers
     - ``fakeram7_64x256``
     - 2
     - one page of 64 beats each

SRAM contents are never cleared. A node can be reached only after its key and
its whole record have been written. The macros have no write mask, so changing
one pointer is a read-modify-write of the whole record. The kit's model of
``fakeram_256x128`` ORs writes into the array and there is none for
``fakeram7_64x256``, so the project has its own simulation models of both.

Traversal step
--------------

A bank issues at most one SRAM access in each cycle. One traversal step takes
three cycles and the context scheduler is built around that number, so up to
three contexts interleave in a bank's pipeline.

.. list-table:: Step budget at SS (937.5 ps, 32 ps uncertainty)
   :header-rows: 1

   * - Cycle
     - Work
     - Estimate
   * - 1
     - SRAM read at the address registered at its pins; read data captured in
       registers next to the macro pins
     - 240 ps clock to output with the 10% derate on the typical-only view, plus
       wire and setup: about 330 ps
   * - 2
     - 128-bit key compare and 48-bit sequence compare against the context's
       copy, which was registered at issue
     - about 8 levels of logic: 300 to 400 ps
   * - 3
     - next pointer select (right or down), nil check, scheduler pick and SRAM
       address drive
     - 500 to 700 ps, the tightest of the three

The scheduler serves a splice first, a flush read second and a search third,
with an age order among searches so that no context starves.

Throughput
----------

The goal is one operation every 24 cycles. It holds while the active bank fills
from empty to full with ``rsp_ready`` high, whatever the other three banks hold.

At 511 entries a search takes about 16 node reads: about 12 moves right and 4
reads that overshoot. A put costs about 19 issue slots in the active bank
(search, revalidation, node write and links) and a get about 16 in every bank.
With puts and gets mixed evenly at one operation per 24 cycles, the active bank
is busy about (19 + 16) / 2 / 24 = 73% of the cycles when it is nearly full. A
get needs about 16 steps of 3 cycles, so about 60 cycles of latency with queuing,
and about three operations must be in flight to sustain the rate, against six
contexts. The workload run measures the figure (section Verification).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Mode
   * - ``clk``
     - 937.5 ps
     - north-west corner port
     - functional; 10 ns in shift
   * - ``apb_clk``
     - 10 ns
     - south edge
     - functional and shift

``clk`` drives one tree from the corner port to every core flop, clock gate and
SRAM clock pin. A trunk with non-default rules runs on M6 and M7 from the corner
to the middle of the die, and taps off it feed the west strip, each bank channel
and the east strip. Every sink sees exactly one clock-gate stage, and the gates
stand at the same level of the tree, at the taps. Groups that are never gated
get an always-enabled gate of the same cell, so gated and free branches are built
alike. Below the gates the tree builder works to a skew bound on the gated nets
listed to it.

Each gate stands at the tap nearest the centre of its registers. For the bank
gates that is the bank's own channel; the relay registers of a bank lie
between it and its neighbours, so a relay gate often stands at the next
bank's tap. In the layout every gate is ``ICGx4_ASAP7_75t_SL``, the stronger
SLVT twin of the RTL's ``ICGx1_ASAP7_75t_R``, since the weak gate made the
tree builder give the relay registers five levels (runs 18 to 20).

The trunk wires are 0.16 um wide, from the width table of M6 and M7. The
250 um from the corner to the middle buffer take about 40 ps at SS and reach it
with a 125 ps edge. Wider trunk wires (0.416 um) gained nothing, because the
extraction rules give every width the resistance of the narrowest, and a
repeater halfway cost more delay than it saved. The trunk and the balance
buffers are kept out of every later repair.

The trees below the gates differ in depth and span, so the gates of the quicker
trees get a delay buffer at their clock input. A balance buffer brings a gate's
mean arrival up to, never past, a target 20 ps under that of the latest gate,
which gets none. The estimates at that stage are 10 to 20 ps off the extracted
layout, gate by gate, and a buffer that brought a gate exactly to the latest
one's arrival often made it the latest sink of the block after routing.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Sinks
     - Enable
   * - ``u_clock_gate_west``
     - west strip, control registers
     - always
   * - ``u_clock_gate_relay_0`` to ``_3``
     - relay registers in each bank channel
     - always
   * - ``u_clock_gate_bank_0`` to ``_3``
     - each bank's logic and its four SRAM clock pins
     - the bank is not empty, or is being cleared
   * - ``u_clock_gate_east``
     - flush unit and page buffers
     - a run is being streamed or the page buffers hold entries

The SRAM clock pins are taken off the net before the tree is built, because the
tree builder would otherwise put them on a macro tree of their own. Each pin is
then driven from the parent of the leaves that clock the registers driving its
address and write data, since one leaf cannot carry a macro pin and 128 capture
flops within the 60 ps clock slew limit. The pin is scheduled about 20 ps ahead
of those registers. The macros need 50 ps of hold on their inputs, and about
12 ps of clock lead covers it at FF, so the hold margin at the macro inputs comes
from the schedule rather than from hold buffers.

.. list-table:: Skew budget (80 ps at SS and FF)
   :header-rows: 1

   * - Part
     - Budget
   * - SRAM clock lead
     - 20 ps
   * - residual between gate stages
     - 25 ps
   * - trunk and tap error
     - 20 ps
   * - leaf spread
     - 15 ps

The insertion delay target is 350 ps at SS and FF, SRAM pins included. The clock
report measures it as follows. The latency of a sink is the arrival of the
rising edge at its clock pin, counted from an ideal edge at the ``clk`` port
with no source latency, midway between its early and late arrival under the
functional constraints (whose 5% derates then cancel). The insertion delay is
the latest latency over every register and SRAM clock pin, and the skew is the
spread of latencies over the same sinks. The report also gives the mean over
the registers alone, which is how the sign-off command defines its mean clock
arrival, and the two agree once both read the same parasitics. The hand-off
figures read the parasitics that the sign-off command extracts from the routed
layout, with via resistance. The flow's own extraction gives an early estimate
only, which read 22 ps low at SS on the layout of run 07. That layout was of
the 933 MHz grade (release 1.0), not of this grade. The clock report gives
each SRAM pin's lead as a figure.

Speed grade 8533
----------------

The chip's next version pairs the engines with LPDDR5X-8533 DRAM. The flush
stream reaches the DRAM writer without a crossing only if the core clock is the
transfer rate divided by eight, 8,533.3 MT/s / 8 = 1,066.7 MHz, so ``clk`` runs at
937.5 ps at SS, 0.63 V and 100 °C. The goal stays at 24 cycles per operation,
so the engine does 14% more operations a second than at 1,072 ps
(1,072 / 937.5 = 1.143). The block is release 1.2's, with ``NEARLY_FULL`` in
bit 31 of ``FILL``, and it behaves cycle for cycle the same at every port,
apart from the port outputs at a core reset and the end of the sequence range
(interface document, sections Resets and Sequence numbers).

Each core port budget keeps its share of the period, rounded up to the half
picosecond. The rest of the period is what the block has inside, between the
port and its register.

.. list-table:: Core port budgets
   :header-rows: 1

   * - Ports
     - Share
     - At 1,072 ps
     - At 937.5 ps
     - Left inside
   * - ``cmd_*``, ``rsp_*`` (west)
     - 44.8%
     - 480 ps
     - 420.0 ps
     - 517.5 ps
   * - ``flush_*`` (east)
     - 50.4%
     - 540 ps
     - 472.5 ps
     - 465.0 ps
   * - ``scan_in`` and ``scan_out`` of chains 0 to 8, and ``scan_en``, in the
       functional mode file and the flow
     - 40%
     - 430 ps
     - 375 ps
     - 562.5 ps

The APB ports keep 4 ns on the 10 ns ``apb_clk``, and in the shift mode every
port keeps 4 ns on the 10 ns clocks.

Every path between ``clk`` and ``apb_clk`` and every path from a reset input to
its synchronizer is bounded by one core period, now 937.5 ps in both mode files
instead of 1,072 ps, which takes 134.5 ps from them. In release 1.0 the
shift-mode path from the APB write data to ``held_low_below[31]`` had +120.1 ps,
and in release 1.2 the ``NEARLY_FULL`` read path had +67.9 ps, both less than
that. The worst internal path of release 1.0, the bank search compare from
``read_record`` to ``step``, had +73.0 ps at 1,072 ps and loses the same
134.5 ps with the period. The crossings and the ``FILL`` and ``NEARLY_FULL``
read are therefore classes of the path report (section Verification).

Synthesis keeps release 1.0's settings with the new period. The outline is
fixed, and the floorplan check allows the cells and macros at most 54% of the
69,818.4 um² core, the 53% start and its tolerance of one point. With
25,583.9 um² of macros, the synthesized cells at the floorplan, before the
spare groups, have a budget of 0.54 x 69,818.4 - 25,583.9 = 12,118 um²,
against 11,245 um² in release 1.0.
Timing is closed by threshold choice and sizing after placement, not by a
tighter synthesis.

The sign-off configuration of this grade is
``signoff/memtable_engine_8533.toml``, with its locked limits in
``signoff/memtable_engine_8533.limits.toml``. Apart from the period, the port
budgets and the bounds above, they are the limits of the 933 MHz grade.

.. list-table:: Limits that stay
   :header-rows: 1

   * - Target
     - Limit
   * - clock uncertainty
     - 32 ps for setup, 10 ps for hold
   * - clock insertion delay
     - at most 350 ps
   * - clock skew
     - at most 80 ps
   * - hold
     - met at SS and FF
   * - hold buffers
     - under 10% of the cell area
   * - SLVT cells
     - at most 32% of the cells
   * - static IR drop
     - at most 3% per rail, with 3 mW for each SRAM
   * - throughput
     - at most 24 cycles per operation
   * - die
     - at most 72,260 um², 53% starting utilization

The top module, ports, pins, outline (378.00 by 191.16 um) and 18 macros are
release 1.2's. The same scripts build the floorplan, pin placement, power grid,
clock tree structure and scan chains. The bench's latency bounds, the first
flush beat within 202 cycles and two cycles a bank for the relays, are release
1.2's and the interface's, so no change may add a cycle that the bench counts.
The traversal step stays three cycles. A ready input with a wide fan-out may get
a skid register, which adds no latency.

Resets
------

Each clock domain has a reset synchronizer built from two non-scan
``DFFASRHQNx1`` cells, which asserts at once and releases on the clock. The
synchronized core reset is then pipelined across the die as a synchronous reset,
because the kit's scan flops have no asynchronous reset. While a domain is in
reset, its ports accept nothing. ``cmd_ready``, ``rsp_valid`` and ``flush_tvalid``
are gated by registers of the core reset pipeline, so they change only on
``clk`` edges, and ``apb_pready`` by the APB reset synchronizer's output. The
minimum lengths and the effect of each reset are in the interface document.

Scan
----

Every flop except the reset synchronizers is a scan flop (``SDFHx1``, whose
output inverts). There are 10 chains, stitched by location within each clock:
chains 0 to 8 on ``clk`` and chain 9 on ``apb_clk``, so no lockup latch is needed.
No chain ends on the first stage of a synchronizer. The clock gates are
``ICGx1_ASAP7_75t_R`` behind a wrapper, with ``scan_en`` on their test enable.
The flow's own constraints leave ``scan_en`` free, so that hold repair sees the
functional and the shift paths in one session. Only the sign-off mode files
hold it by case analysis, at 0 in ``func`` and 1 in ``shift``.

After the power grid, every flop but the reset synchronizer cells becomes
``SDFHx1`` with SE on ``scan_en``. After the first global placement the chains
are stitched by location. The core clock's flops are split by x into nine chains
of equal length, each ordered north through its west half and south through its
east half in bands of 5 um, and the APB clock's flops form chain 9. The two
stages of each synchronizer stay next to each other in their chain, so no chain
ends on a first stage. The order is written next to the netlist.

Sizing
------

``NUM_CONTEXTS`` is 6, the accepted value nearest the estimate of 50,000 cells.
On the RTL of release 1.0 at 1,072 ps, the first synthesis at 8 contexts gave
92,612 cells, and at 6 it gave 77,459 with 19,469 registers, still about 55%
over the estimate and under the ceiling of 100,000. Each context adds about 390
registers to every bank, and most of the logic is the load select of registers
written once per command, because the kit has no flip-flop with an enable.
The counts by unit are in the run record on sizing. The workload measured 15.99
cycles per operation at 6 contexts in releases 1.0 to 1.2, inside the goal of
24.

Floorplan
---------

The RTL was frozen at commit d5579c4, and this grade's RTL is that RTL with
release 1.2's ``FILL`` register added and with the port outputs at a core reset
and the end of the sequence range that the interface gives. The die is fixed at
378.00 by 191.16 um (72,260 um²), the outline that the 53% starting utilization gave the frozen
RTL, and the specification holds it as a limit. The floorplan script takes
the die as a fixed figure rather than deriving it from each synthesis, so a
new tool version or a reasoned RTL fix cannot move it, and the floorplan
check fails when the die differs. A later RTL change needs a reason from a
report, a review or a failing test.

The die is twice as wide as it is tall. It was derived once from the netlist
of the frozen RTL with six contexts (``make floorplan`` on commit d5579c4):
the LEF areas of the synthesized cells and of the macros, divided by 0.53,
with the core twice as wide as it is tall and snapped to the row and track
grid. The floorplan script now prints the utilization that each synthesis
gives in this fixed core.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized cells, before the scan swap
     - 11,243 um²
   * - macros (16 of 16.72 by 84 um, 2 of 33.25 by 46.8 um)
     - 25,584 um²
   * - core area at 53%
     - (11,243 + 25,584) / 0.53 = 69,485 um²
   * - core, on the row and track grid
     - 373.68 by 186.84 um (52.75%)
   * - die, 2.16 um margin on each side
     - 378.0 by 191.16 um
   * - mid strip between the macro rows
     - 18.60 um
   * - west strip, each bank channel, east strip
     - 35.00 um, 33.91 um, 69.27 um

The core height moves in steps of 2.16 um, the least common step of the rows
(0.27 um) and of the M4 tracks (0.048 um), with 1.08 um more so that a flipped
macro's M4 pins land on tracks. Each north macro's top therefore stands 0.24 um
under the core's top edge, less than one row. The synthesized cells take more
area than the plan assumed (7,000 to 9,500 um²), so the core is larger than the
plan's 350 by 175 to 365 by 182 um, and the mid strip is wider than its 7 to
14 um. The bank channels share what the strips and the eight columns leave:
(373.68 - 35 - 36 - 33.25 - 8 x 16.72) / 4, rounded down to the site grid.

- Eight macro columns, two macros high (168 um), stand flush with the north and
  south core edges. The rows between the two macros of each column form a
  west-east mid strip.
- Each bank is two columns. The key column is mirrored (MY south, R180 north) so
  that its pins face east, and the record column (R0 south, MX north) faces west,
  so both face the bank channel between them. The bank's registers, compare
  logic and scheduler sit in that channel, against its four macros. The north
  macros are flipped so that every SRAM clock pin lies next to the mid strip.
  Nodes 0 to 255 are in the south macros and 256 to 511 in the north.
- The record column of one bank stands back to back with the key column of the
  next, 0.1 um apart, because the macro's width of 16.72 um is off the 0.054 um
  site grid and columns snapped closer broke the spacing of their obstructions.
  No row piece lies between them, so no keep-out is needed. The script puts a
  placement blockage over any row piece shorter than 14 um, where a tap would not
  fit, and finds none in this floorplan.
- Banks 0 to 3 run west to east. The west strip holds the command intake,
  contexts, merge and response port next to the west edge pins. The east strip
  holds the flush unit and the two page buffers in the south-east corner, pins
  facing west to the flush logic, with the stream pins on the east edge north of
  them.
- The buses that cross banks (the broadcast chain, the results going west, the
  flush entries going east) route over the macros on M5 to M7 and are registered
  once in each bank channel.
- Signals use M1 to M7. M8 and M9 carry power only.

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``cmd_*``, ``rsp_*``
     - west, each bus as one ordered group
     - M4
   * - ``flush_*``
     - east, from 4 um above the page buffers to the top
     - M4
   * - ``apb_*`` with ``apb_clk`` and ``apb_rst_n``
     - south, along the west strip
     - M5
   * - ``scan_*``
     - south, along bank 0's channel
     - M5
   * - ``clk``
     - north, 4 um from the core's west edge
     - M7
   * - ``rst_n``
     - north, 2 um east of ``clk``
     - M5

Taps stand 25 um apart in every row, inside the 30 um that the kit allows.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width, pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018, 0.54
   * - M5
     - vertical straps
     - 0.12, 5.4 a pair
   * - M6
     - horizontal straps
     - 0.288, 5.4 a pair
   * - M8
     - horizontal straps, in the gaps between M6 pairs
     - 1.4, 10.8 a pair
   * - M9
     - vertical straps, VSS and VDD 25 um apart
     - 1.6, 50 for each rail

The SRAMs' M4 supply stripes meet the M5 straps over them through a macro grid.
The M8 straps lie in the gaps between the M6 pairs, so that the via stacks from
M6 to M9 never cross an M8 strap of the other net. The via arrays from M6 upward
keep a cut pitch that the kit's spacing rules allow (0.34 by 0.114 um), and the
stack from M6 to M9 keeps to two columns of cuts, so its M7 pad stays within the
M7 width limit.

Power enters through the controller's bump array, which has each rail's bumps on
a 50 um grid landing on the M9 straps as 16 um pads. Those landing points, a few
points across each 16 um pad on its strap, are the power sources of the IR-drop
analysis, written into the sign-off configuration by ``scripts/power_sources``.
Each SRAM counts 3 mW. The drop limit is 3% per rail, which is the block's share,
since the chip's own drop from the bumps adds to it.

Verification
------------

The protocol behind the banks was model-checked first, in two Murphi models
(``make model``): one of the messages and one of a bank's pipeline cycle by
cycle. The protocol-models document gives what they check, what they leave out
and the rules they decided, and each counterexample they gave is a directed
case of the testbench. The models do not estimate throughput. The arithmetic in
section Throughput stands in for that, and the workload run measures it.

The self-checking testbench drives the ports only and checks every response and
every flushed run against a transaction-level reference model written from the
interface document. Its runs, their coverage and the mutants they catch are in
the testbench document. The bench and its model come from release 1.2, and they
hold this grade to 1.2's behaviour and latency at the ports wherever the
interface keeps them. The bank and the units outside it are described in their
own documents, which give the pipeline, the put protocol and the assertions in
the RTL.

The project's own checks cover what the sign-off command does not measure: the
clock report on the sign-off parasitics of the routed layout (``make
clock-report``), the area, hold-buffer and threshold-voltage check
(``scripts/check_area``), the floorplan, outline and scan check
(``scripts/check_floorplan``), the four-state reset check (``make xcheck``),
the reset checks bound into the RTL (``make reset-checks``), the scan shift
simulation through every chain, the checks of the timing models and the
abstract against the layout (``scripts/check_timing_model``,
``scripts/check_abstract``), and the pin check against release 1.2's abstract
(``scripts/check_pins``).

The pin check holds this grade's abstract to release 1.2's, so that the block
drops into the same place on the chip. It compares the outline and every pin's
name, direction, use, layer and rectangles with a list that ``scripts/lef_pins``
wrote from 1.2's LEF (``signoff/pins_release_1_2.txt``). It failed on a copy of
the abstract with one M5 pin moved by one track, which is also a fault entry of
the sign-off configuration.

``make path-classes`` reports the worst setup path at SS of each class of paths
that the speed grade puts at risk, in the functional and the shift mode.

.. list-table:: Path classes
   :header-rows: 1

   * - Class
     - Paths
   * - SRAM output capture
     - through the output pins of the macros
   * - key and sequence compare
     - to the banks' ``step`` registers
   * - pointer select and scheduler
     - to the input pins of the bank macros
   * - context broadcast
     - to the banks' context stores
   * - merge
     - to the result merge's registers
   * - west ports, east ports
     - through ``cmd_*`` and ``rsp_*``, and through ``flush_*``
   * - crossings
     - from ``apb_clk`` to ``clk``, and from ``clk`` to ``apb_clk``, each a
       class
   * - ``FILL`` and ``NEARLY_FULL`` read
     - to the APB bridge's read data
   * - every path
     - the worst of the block

By default it reads the placed layout with placement parasitics and ideal
clocks. With ``PATH_STAGE=6_final`` it reads the final layout with propagated
clocks and the sign-off parasitics. The report judges no slack, since the
sign-off does, and stops when a class finds no path.

``make layout-1.2`` rebuilds release 1.2's final layout from its release commit
and holds its DEF to the release's (section Releases of the 933 MHz grade).

Layout closure
--------------

The flow's repairs work on estimates. After fill, the sign-off command extracts
the filled layout, and the ECO stage (``flow/eco.tcl``) reads its SS and FF
parasitics, repairs slew, capacitance, setup and hold to a 10 ps margin, places
only the new and resized cells, routes again every net whose pins changed and
fills once more. The flow's own extraction sets the kit's via resistance on the
cut layers, as the sign-off command's does, and gives the routed report of each
mode. The routed reports and the hand-off views take the inputs of a gate that
carry one signal one by one, as the sign-off timer does; the optimizing stages
time them as switching together, which is a few ps more pessimistic.

Spare cells
-----------

The flow places groups of spare cells for later metal-only changes. The group
and its density are those that release 1.1 seeded by ECO. ``flow/spares.tcl``
runs in the placement stage after detailed placement, with its settings in
``flow/settings.tcl``. It places the groups at the centres of their tiles and
legalizes them with every other cell held in place. The spares are then set
``dont_touch``, so that no later repair moves, resizes or removes them. A group
holds the combinational cells that such changes use most:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``INVx1``
     - 2
     - inversion, and the select inverter of a multiplexer
   * - ``BUFx2``
     - 1
     - a buffer or delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input logic
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or logic
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with one of the inverters, since the kit has no
       multiplexer cell
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the tie of the group's inputs, and a constant for a change

A group takes 1.02 um² (3.78 um of one row). All its inputs are tied low
through its ``TIELOx1`` and its outputs are left open, so a later change cuts
the tie and routes in metal. The core is cut into 20 um tiles, and a tile gets
one group for each 36 um² of standard-cell area in the west strip (the command,
register and APB logic) and the east strip (the flush unit), and one for each
72 um² over the SRAM columns, where the logic is the banks' regular datapath.
The first trial placement of this grade gave 204 groups, 208.2 um². That is an
estimate, and the final layout's count replaces it. Release 1.1 seeded 214
groups, 218.4 um², on release 1.0's placement.

There are no spare flip-flops, since each would be a new clock sink. A later
change that needs a flop gets one by a base-layer ECO: a scan flop is placed in
a free site next to a register of the same clock gate and joined to that
register's leaf net, and the clock report is compared sink by sink with the
layout before, which shows how far the extra load moved the other sinks of that
leaf.

Releases of the 933 MHz grade
-----------------------------

Releases 1.0 to 1.2 are the 933 MHz grade, clocked at 1,072 ps for
LPDDR5-7467 DRAM, with the outline, pins and macros that this grade keeps.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
   * - 1.0
     - 0b6280e
     - the block at 1,072 ps
   * - 1.1
     - a723a3d
     - the read-only register ``FILL`` at 0x024, which the controller reads to
       stagger the engines' flushes, made by ECO on 1.0's routed database,
       with 214 spare groups seeded
   * - 1.2
     - 73fe672
     - ``NEARLY_FULL`` in bit 31 of ``FILL``, a metal-only change on nine of
       1.1's spares

``FILL`` returns the bank manager's count of nodes given out in the active
bank, which was already a register, and ``NEARLY_FULL`` is decoded from three
bits of it. Neither change added a flip-flop, so neither added a clock sink.

Each release is built from its release commit. ``scripts/release`` checks the
commit out into ``build/release_VERSION/source``, and ``make signoff-1.2`` runs
that commit's own ``make signoff``, which gives the release's views, checks
and whole sign-off as released. ``make layout-1.2`` rebuilds the release's
final layout there and holds its DEF to the SHA-256 of the release run, listed
in ``signoff/releases.txt``, and fails when they differ. ``make signoff-1.1``,
``layout-1.1``, ``signoff-1.0`` and ``layout-1.0`` do the same for the other
two. A clone without the releases' history stops with a message that says so.
The ECO scripts and patches of 1.1 and 1.2 are in their release commits only,
and the specification at each of those commits describes its ECO steps and the
spares that 1.2 uses.
