Memtable engine interface
=========================

The memtable engine takes puts, deletes and gets from the host command processor
on its west edge, answers each command once on the response port, and streams
every full memtable as a sorted run to the DRAM writer on its east edge. An APB
slave on the south edge gives access to control, status and the sequence
counter. This document is the contract that the testbench checks. Everything
that a port shows, and every outcome where two requests meet on one key, bank or
resource, is stated here. Where the order of two events is left open, that is
said too.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``
     - in
     - Core clock, 937.5 ps (1,066.7 MHz) at SS. Every port except the APB and scan ports is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Synchronized inside.
   * - ``apb_clk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``. It may stop while no APB
       access is under way. The core does not need it.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asynchronous assertion. Synchronized inside.

Releases 1.0 to 1.2, the 933 MHz grade, run ``clk`` at 1,072 ps. Release 1.2
otherwise has this interface, apart from the port outputs at a core reset (see
Resets) and the end of the sequence range (see Sequence numbers). Release 1.1
lacks bit 31 of ``FILL``, and release 1.0 lacks the register.

Command port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``cmd_valid``
     - in
     - 1
   * - ``cmd_ready``
     - out
     - 1
   * - ``cmd_data``
     - in
     - 256

A command is accepted in a cycle where ``cmd_valid`` and ``cmd_ready`` are both
high. ``cmd_ready`` is driven from registers and does not depend on
``cmd_valid`` or ``cmd_data`` in the same cycle. The host may lower
``cmd_valid`` or change ``cmd_data`` before its command is accepted. The engine
takes the word on the port in the cycle of acceptance. Commands are taken in
port order, and "accepted before" below always means earlier in that order.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [127:0]
     - key
     - all opcodes
   * - [143:128]
     - tag
     - returned in the response
   * - [191:144]
     - snapshot sequence
     - gets
   * - [173:144]
     - value locator
     - puts
   * - [193:192]
     - opcode
     - 0 get, 1 put, 2 delete, 3 reserved
   * - [255:194]
     - unused
     - ignored

Bits that an opcode does not use are ignored. A delete carries no locator.

Response port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``rsp_valid``
     - out
     - 1
   * - ``rsp_ready``
     - in
     - 1
   * - ``rsp_data``
     - out
     - 128

A response leaves in a cycle where ``rsp_valid`` and ``rsp_ready`` are both high.
``rsp_valid`` and ``rsp_data`` are driven from registers and do not depend on
``rsp_ready`` in the same cycle. Once ``rsp_valid`` is high, it stays high and
``rsp_data`` stays stable until the response is taken (outside a core reset).

.. list-table:: Response word
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - tag
   * - [19:16]
     - status
   * - [49:20]
     - locator
   * - [63:50]
     - zero
   * - [111:64]
     - sequence
   * - [127:112]
     - zero

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Sent for
     - Locator
     - Sequence
   * - 0
     - found
     - a get whose newest visible entry is a put
     - the put's locator
     - the put's sequence
   * - 1
     - deleted
     - a get whose newest visible entry is a delete
     - 0
     - the delete's sequence
   * - 2
     - absent
     - a get that sees no entry of its key
     - 0
     - 0
   * - 3
     - written
     - a put or delete, once it is linked into its bank
     - the put's locator (0 for a delete)
     - the sequence given to it
   * - 4
     - error
     - a command with the reserved opcode 3, or a put or delete after sequence
       2^48 - 1 has been given out (see Sequence numbers)
     - 0
     - 0

Every accepted command gets exactly one response, and responses may leave in any
order. Tags are returned as given and need not be unique.

Flush stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``flush_tvalid``
     - out
     - 1
   * - ``flush_tready``
     - in
     - 1
   * - ``flush_tdata``
     - out
     - 256
   * - ``flush_tlast``
     - out
     - 1

The stream follows AXI4-Stream: a beat moves when ``flush_tvalid`` and
``flush_tready`` are high together, and ``flush_tvalid``, ``flush_tdata`` and
``flush_tlast`` hold until then (outside a core reset).

.. list-table:: Flush beat
   :header-rows: 1

   * - Bits
     - Field
   * - [127:0]
     - key
   * - [175:128]
     - sequence
   * - [205:176]
     - locator (0 for a delete)
   * - [207:206]
     - opcode (1 put, 2 delete)
   * - [209:208]
     - bank
   * - [210]
     - first entry of a run
   * - [255:211]
     - zero

A run is one packet: every entry of one frozen bank, in ascending key order and,
for equal keys, in descending sequence order, with ``flush_tlast`` on the last
entry and bit 210 on the first. Since a bank freezes only when all of its 511
nodes hold entries, every complete run has exactly 511 beats. Runs leave in the
order the banks froze.

The DRAM writer must hold ``flush_tready`` low while the last beat of a run
(``flush_tlast`` high) is offered, until the whole run, that entry included, can
be found by the host's lookups in DRAM. The engine stops searching a bank at that
handshake, so a get accepted afterwards would otherwise answer "absent" for a key
that the host cannot find yet. When a beat with bit 210 set arrives while a
packet is open (a core reset cut it short), the receiver drops the open packet.

APB port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``
     - out
     - 1
   * - ``apb_pslverr``
     - out
     - 1

The port is an APB3 completer in ``apb_clk``. Every access takes wait states
while it crosses to ``clk`` and back, at most five (for an access that follows
the previous one at once). Addresses are byte addresses of 32-bit registers;
``apb_paddr[1:0]`` is ignored. An access to an unlisted address, or a write to a
read-only register, completes with ``apb_pslverr`` high and changes nothing.
Bits that a register does not list read 0 and are ignored by writes.
``apb_prdata`` is 0 in every cycle where ``apb_pready`` is low, and for writes
and errors.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - read
     - 0x4C534D01
     - fixed identifier
   * - 0x004
     - ``CONTROL``
     - read/write
     - 0
     - bit 0 ``FLUSH_PAUSE``: while 1, no new run starts. A run already
       started finishes.
   * - 0x008
     - ``STATUS``
     - read
     - see text
     - bits [2:0], [6:4], [10:8], [14:12]: state of banks 0 to 3. Bits [17:16]:
       the active bank. Bits [27:24]: contexts in use. Bit 31: puts are waiting
       for an empty bank.
   * - 0x00C
     - ``HEIGHT_SEED``
     - read/write
     - 0xACE1
     - bits [15:0]: state of the height generator. A write loads it. A write
       whose bits [15:0] are 0 completes with an error and changes nothing.
   * - 0x010
     - ``SEQUENCE_LOW``
     - read/write
     - 1
     - bits [31:0] of the next sequence to be given out, 0 when there is none
       (see Sequence numbers). A write holds the value until ``SEQUENCE_HIGH``
       is written.
   * - 0x014
     - ``SEQUENCE_HIGH``
     - read/write
     - 0
     - bits [15:0]: bits [47:32] of the next sequence, 0 when there is none.
       A write loads the whole 48-bit counter from this value and the held low
       word, if no bank holds an entry (the active bank has given out no node
       and every other bank is empty) and no context is in use. Otherwise it
       completes with an error and changes nothing.
   * - 0x018
     - ``PUT_COUNT``
     - read
     - 0
     - puts and deletes accepted, modulo 2^32
   * - 0x01C
     - ``GET_COUNT``
     - read
     - 0
     - gets accepted, modulo 2^32
   * - 0x020
     - ``RUN_COUNT``
     - read
     - 0
     - runs whose last beat was taken, modulo 2^32
   * - 0x024
     - ``FILL``
     - read
     - 0
     - bits [8:0]: nodes given out in the active bank, 0 to 511. Bit 31,
       ``NEARLY_FULL``: 1 while bits [8:6] are all 1 (448 nodes or more).

The held low word is 1 after a core reset, the low word of the counter's reset
value. A read of ``SEQUENCE_LOW`` returns the counter's low word, not the held
value.

.. list-table:: Bank states in ``STATUS``
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - empty
     - holds nothing, is not searched
   * - 1
     - active
     - takes every put and delete, is searched
   * - 2
     - frozen
     - full, waits for the stream, is searched
   * - 3
     - flushing
     - its run is streaming, is searched
   * - 4
     - draining
     - its last beat was taken; gets that were searching it finish, new gets skip it

After a core reset bank 0 is active and banks 1 to 3 are empty, so ``STATUS``
reads 0x00000001.

``FILL`` counts the nodes that the active bank has given out. A put or delete
is given its node when it leaves the engine's input register for the bank, one
or more cycles after it is accepted, so ``FILL`` can lag the accepted puts by
the commands still in that register. The count rises by one for each such put
or delete and never falls while the bank stays active. It reaches 511 when the
last node is given out, and reads 511 until every put of the bank is linked. In
the cycle in which the bank freezes it returns to 0, and it stays 0 while puts
wait for an empty bank (``STATUS`` bit 31) and after the next bank becomes
active, until that bank gives out its first node. A core reset clears it. A
``SEQUENCE_HIGH`` load is taken only while the active bank has given out no
node, so ``FILL`` reads 0 before and after it. Like ``STATUS``, ``FILL`` is
sampled once in ``clk`` while the access crosses, so a read returns the count
of a cycle between the start of the access and ``apb_pready``.

``FILL`` bit 31, ``NEARLY_FULL``, tells the controller that the active bank is
close to freezing without a compare of the count: it reads 1 while the count in
bits [8:0] is 448 or more, that is while bits [8:6] are all 1, and 0 otherwise.
It is taken from the same count in the same read, so a read never returns a
count of 448 or more with the bit at 0, or a lower count with it at 1. The bit
rises with the count's step from 447 to 448, when the bank's 448th node is
given out, and stays 1 while the count rises to 511 and while the bank waits for
its puts to be linked. It falls in the cycle in which the bank freezes, when the
count returns to 0, and stays 0 while puts wait for an empty bank (``STATUS``
bit 31) and while the next bank gives out its first 447 nodes. A core reset
clears it. A ``SEQUENCE_HIGH`` load is taken only while the active bank has
given out no node, so the bit reads 0 before and after it. A write to ``FILL``
completes with ``apb_pslverr`` high and changes nothing, bit 31 included.

Scan ports
----------

``scan_en`` and ``scan_in[9:0]`` are inputs and ``scan_out[9:0]`` are outputs.
In functional operation ``scan_en`` is held at 0 and ``scan_out`` is not
observed. Chains 0 to 8 are clocked by ``clk`` and chain 9 by ``apb_clk``.

Operation
---------

Sequence numbers
~~~~~~~~~~~~~~~~

Each put or delete is given the next sequence number when it leaves the input
register, in port order, starting at 1 after a core reset and counting up by
one. A get's bound is the lower of its snapshot and the last sequence given out
before it was accepted (0 if none).

Once a put or delete has been given 2^48 - 1, the counter has no next value,
and ``SEQUENCE_LOW`` and ``SEQUENCE_HIGH`` read 0. Every later put or delete is
accepted (``PUT_COUNT`` counts it) and then handled like a command with the
reserved opcode. It is answered with the error status, locator 0 and sequence 0,
and is not written, so no get sees it. It takes no node or height, so ``FILL``
and ``HEIGHT_SEED`` do not move. Gets are still answered, with a bound of
the lower of their snapshot and 2^48 - 1. A new range starts with a
``SEQUENCE_HIGH`` write, which is taken only on an empty engine, or with a core
reset, which returns the counter to 1.

Gets
~~~~

A get answers with the entry of its key that has the highest sequence at or
below its bound, among every put and delete accepted before it whose bank was
searchable when the get was accepted, or whose run had not yet been handed over
(see below). It may also answer from a put or delete whose response had not yet
left when the get was accepted, even after that put's run was handed over. A put
entry answers "found", a delete entry "deleted", and no entry "absent". Gets see
every put and delete that was accepted before them and given a sequence, even
one that is still being linked, and none accepted after them.

Example: put K (sequence 10, locator A), put K (11, B), delete K (12). A get of K
with snapshot 9 answers absent, with 10 found A 10, with 11 found B 11, and with
12 or more deleted 12. A get accepted between the first and second put answers
found A 10 whatever its snapshot above 10.

Puts and deletes
~~~~~~~~~~~~~~~~

A put or delete that is given a sequence goes into the active bank and is
answered "written" once it is linked there. Two entries with the same key and
different sequences both stay in the bank, the newer first. Puts to one key or
one gap, in any number and at any spacing, all end up in the bank in the order
above.

Bank rotation
~~~~~~~~~~~~~

Banks become active in the order 0, 1, 2, 3, 0. A bank freezes once all 511 of
its nodes are given to puts and every one of those puts is linked. The next bank
in order then becomes active if it is empty. While it is not, puts and deletes
wait: the command that waits stays in the engine's input register,
``cmd_ready`` stays low, and commands behind it (gets too) wait as well.

The oldest frozen bank streams its run unless ``FLUSH_PAUSE`` is set. When its
last beat is taken, the bank stops being searchable. A get accepted on the port
before the cycle of that handshake searches the bank, and a get accepted more
than 16 cycles after it does not. For a get accepted in between, either may
happen, and both answers are right for the host, because the run can already be
found in DRAM (see Flush stream). Once every get that was searching the bank has
finished its search there, the bank becomes empty, which can be a few cycles
before those gets answer.

An accepted get never waits for a put. A put or delete that has to wait for an
empty bank holds ``cmd_ready`` low, so nothing behind it is accepted until it
goes in.

Back-pressure
~~~~~~~~~~~~~

The engine holds up to ``NUM_CONTEXTS`` commands (6 in this build) between
acceptance and the moment their response is taken, the one in the input register
included. With all of them in use, ``cmd_ready`` stays low until a response
leaves. Holding ``rsp_ready`` low therefore stops command intake after exactly
``NUM_CONTEXTS`` commands, or fewer while a put or delete waits in the input
register for an empty bank. Holding ``flush_tready`` low stops the stream. Once
the active bank has frozen and no bank is empty, gets are still accepted and
answered until the next put or delete reaches the input register, which then
waits as above.

Latency
-------

Latency is counted in ``clk`` cycles, from the cycle in which a command is
accepted to the cycle in which its response leaves. The engine bounds it only
when it is idle. A get, put or delete finds the engine idle when, at its
acceptance, every other command in flight has the reserved opcode and every bank
that has filled was handed over (its last beat taken) more than 16 cycles before,
and when ``rsp_ready`` then stays high and no other command is accepted until its
response leaves. With b the bank that takes the next put and n the entries it
holds, the response then leaves within these bounds:

.. list-table::
   :header-rows: 1

   * - Command
     - Latency on an idle engine
   * - get
     - at most 13 + 2b + 3n cycles
   * - put or delete
     - at most 61 + 2b + 3n cycles

A search reads each entry of the bank at most once (a get reads the entry it
ends on twice), one every three cycles, and the messages and results of bank b
pass b more relay stages each way. The responses of k reserved commands in
flight may leave first, one every two cycles, so the bound is 2k + 5 cycles where
that is larger. For example, a get is answered within 13 cycles while bank 0 is
empty, and a put into bank 3 holding 510 entries within 1,597 cycles. With random
keys a search reads only a few entries, so latencies stay far below the bound for
a large bank.

The first beat of a run is offered within 202 cycles after the response of the
last put or delete of its bank has left, if ``FLUSH_PAUSE`` stays clear, every
earlier run was handed over more than 16 cycles before that response, and every
get accepted up to 16 cycles after that handover has been answered by then (such
a get can hold the previous bank and delay the start by a cycle). Most of this
time goes into reading the bank's first 64 entries, one every three cycles,
before the first beat can leave. When ``FLUSH_PAUSE`` is cleared while a bank is
frozen, the same 202 cycles count from the completion of that write, under the
same other conditions.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 64 ``clk`` cycles
     - Every bank is emptied, every command in flight is dropped without a
       response, the sequence counter returns to 1, ``CONTROL``,
       ``HEIGHT_SEED`` and the counters return to their reset values. A run in
       progress stops without ``flush_tlast``.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - The APB port returns to idle. The core keeps running and its registers
       keep their values. A write cut by the reset either takes effect whole or
       not at all.

``cmd_ready``, ``rsp_valid`` and ``flush_tvalid`` change only on rising edges of
``clk``, at a core reset too. After ``rst_n`` falls, ``cmd_ready`` and
``rsp_valid`` are low from the second rising edge and ``flush_tvalid`` from the
third, and all three stay low until the core leaves reset. No command, response
or beat moves from the fourth edge until then, and a command taken at an earlier
edge is dropped without a response, like every command in flight. An edge that
comes too soon after the fall of ``rst_n`` for the engine to see it does not
count. The core leaves reset within 8 ``clk`` cycles after ``rst_n`` rises. APB
accesses made while the core is in reset complete with ``apb_pslverr`` high,
read 0 and change nothing. While ``apb_rst_n`` is low, ``apb_pready`` is low.
The two resets may be asserted in any order and overlap in any way.

The minimum lengths cover what each reset must clear. The core reset asserts a
two-stage synchronizer at once and passes a reset pipeline of three stages, so
it clears every core register at the fourth ``clk`` edge after ``rst_n`` falls.
The synchronizer releases only at the second edge after ``rst_n`` rises, so even
the shortest pulse holds the registers in reset through the fifth edge, and the
ports open at the sixth. The APB side never has to see the core reset, because
the core side of the APB handshake keeps running through it and answers every
request with an error while the core is in reset. 64 cycles (60.0 ns) leaves a
wide margin over the 6 that the shortest reset takes. The APB reset must clear
its two-stage synchronizers, and the core side must see the request fall, which
takes 3 ``clk`` cycles, well inside one ``apb_clk`` cycle.
