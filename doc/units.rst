Units outside the banks
=======================

This part covers every unit of the engine except ``memtable_bank``: the west strip
(command intake, contexts, bank manager, height generator, merge and response
port), the flush unit in the east strip, the APB bridge and control registers in
the south, and the top level with its reset pipeline and clock gates.

Command intake
--------------

The intake holds one command at a time in its input register. ``cmd_ready`` is a
register, and it is high only while the input register will be empty in the next
cycle and a free context has been reserved for the next command, so every
accepted command already owns a context. The reserved context is the lowest free
one. A command is accepted at one clock edge, leaves the input register at the
next edge at the earliest, and ``cmd_ready`` rises again at that same edge, so the
port takes at most one command every two cycles. The fields of the input register
load in every cycle where ``cmd_ready`` is high, accepted or not, and only its
valid bit depends on ``cmd_valid``, which keeps the late port input off the wide
load enable.

A command leaves the input register (dispatch) in port order:

* A get dispatches as soon as the bank manager sends no message in that cycle.
  Its bound is the lower of its snapshot and the last sequence given out, which
  is kept in its own register so that no subtraction sits in the path. The banks
  it searches are the searchable banks seen in the cycle it was accepted.
* A put or delete dispatches when, in addition, the active bank has a free node.
  It takes the next sequence number, the next node (1 to 511) of the active bank
  and the next height. A delete carries locator 0. While no bank is active the
  put stays in the input register and ``cmd_ready`` stays low.
* A command with the reserved opcode dispatches at once, without a message, and
  is answered with an error.

A flag is set when the counter gives out its last value, 2^48 - 1, and cleared
by a reset or a sequence load. While it is set, a put or delete takes the error
path. It dispatches at once, without a message, and its context is written with
the reserved opcode and no bank pending, so it takes no sequence, node or height
and is answered with an error. The flag does not enter the put bit of the START
message, because bank 0 takes that bit from the input register at the edge after
dispatch, by which time the put that took the last value has already set the
flag.

At dispatch the context is written whole (tag, opcode, key, locator, and the
sequence of a put or the bound of a get), and the START message goes out on the
broadcast chain. Its valid bit, kind, bank mask, bound, node and height are
registered at dispatch. The key, locator, opcode and context come straight from
the input register, which keeps them until the edge after dispatch, where bank 0
captures the message. A bank manager message takes the chain first, and a command
waits one cycle.

A get that waits in the input register holds the banks in its mask, so the bank
manager cannot clear one of them before the get's START has gone out. This keeps
the rule that a get accepted before the last beat of a run is taken searches that
run's bank.

In-flight match
~~~~~~~~~~~~~~~

A get also matches its key against every put and delete context that is busy
when it dispatches, over three stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registered at the end
   * - 1 (dispatch)
     - take the busy put and delete contexts, less the get's own
     - context mask, bound, context of the get
   * - 2
     - 128-bit key equality and sequence at or below the bound, per context
     - hit vector
   * - 3
     - keep the newest hit, select its sequence, locator and opcode
     - candidate for the merge

The key is compared from the input register, which cannot change before the end
of stage 2 because the next command is accepted one edge after dispatch at the
earliest. "Newest" comes from an age matrix of ``NUM_CONTEXTS`` squared bits:
when a put dispatches, its row is set and its column is cleared. Sequences are
given out in dispatch order and can be loaded only while no context is busy, so
the newest hit is the hit with the highest sequence.

The snapshot of busy puts is safe to take at dispatch. A put context is freed
only after its response has left, and its response leaves only after it linked.
A put that linked before the get's START reached its bank is found by the bank
search. A put that is still busy at dispatch is in the match, so a link that
happens while the get searches cannot be missed. A put context cannot be freed
and reused by a new put within the three match stages, and a new put has a
sequence above the get's bound anyway.

Context table
-------------

Each context holds a busy flag, the tag (16 bits), opcode (2), key (128), locator
(30) and sequence or bound (48). The busy flag is set at acceptance and cleared
when the response leaves the port. The other fields are written at dispatch and
have no reset, since nothing reads them while the context is free.

Bank manager
------------

The bank manager keeps the state of each bank (empty, active, frozen, flushing,
draining), the active bank and, for the active bank, the count of nodes given out
and of puts given a node but not yet linked. A put's "linked" result decrements
the second count.

* The active bank freezes in the cycle after 511 nodes are given out and the
  unlinked count is zero. The next bank in the order 0, 1, 2, 3 becomes active in
  the same edge if it is empty, or as soon as it becomes empty.
* When no bank is flushing, ``FLUSH_PAUSE`` is clear and the oldest frozen bank
  (kept by a pointer that follows the freeze order) exists, it becomes flushing
  and a FLUSH_START message goes out.
* The run-done pulse from the flush unit turns the flushing bank into draining.
* A draining bank that no context waits for and no get in the input register
  holds becomes empty, and a CLEAR message goes out. One CLEAR or FLUSH_START is
  sent per cycle, CLEAR first.

The searchable mask is every bank that is active, frozen or flushing. The live
bit of a bank, sent with every broadcast, is set while its state is not empty and
in the cycle that carries its CLEAR. The manager also drives the east-strip clock
enable, which is high while a bank is flushing and from the cycle a FLUSH_START
is decided.

For the sequence load, "every bank is empty" means that the active bank has no
node given out and every other bank is empty.

Height generator
----------------

A 16-bit Fibonacci LFSR (taps 16, 14, 13, 11, reset value 0xACE1) gives the height
from its low eight bits: height 1, plus one for each leading pair of zero bits
(bits 1:0, then 3:2, 5:4, 7:6), at most 5. Each put that dispatches advances the
LFSR by eight steps, so heights depend only on the seed and the number of puts.
A write of ``HEIGHT_SEED`` loads the state.

Result merge
------------

Each context waits for one result from every bank in its pending mask and, for a
get, for the in-flight candidate as a fifth source. Results arrive from bank N
after N relay registers, up to four banks and the candidate in one cycle, with no
back-pressure. The merge has two stages:

1. Of the hits that name the same context in one cycle, only the one with the
   highest sequence (the lower source on a tie) survives. All results are
   registered with the surviving mark, and their context one-hot.
2. Each context compares its surviving hit, if any, with its best so far and
   keeps the higher sequence, and clears the pending bits of every result that
   arrived for it.

A context whose pending mask is empty is done. A put's pending mask is the active
bank at dispatch, a get's is its bank mask plus the candidate, and a reserved
command's is empty. The bank manager sees the union of all pending masks.

Response port
-------------

Done contexts are picked in round-robin order into the output register, where
the response word is built from the context and its best hit:

.. list-table::
   :header-rows: 1

   * - Command
     - Status
     - Locator
     - Sequence
   * - get, best hit is a put
     - found
     - the hit's locator
     - the hit's sequence
   * - get, best hit is a delete
     - deleted
     - 0
     - the hit's sequence
   * - get, no hit
     - absent
     - 0
     - 0
   * - put or delete
     - written
     - the put's locator (0 for a delete)
     - the sequence given to it
   * - reserved opcode
     - error
     - 0
     - 0

The output register loads only while it is empty, so ``rsp_ready`` reaches only
the valid bit and the release of the context, and a response can leave every
second cycle, far more than the command rate needs. The context is freed when its
response leaves. From a bank result at the merge to ``rsp_valid`` takes three
edges (merge stage 1, merge stage 2, output register).

Flush unit
----------

Entries of the flushing bank arrive on the flush chain, at most one per cycle and
without back-pressure. Each entry is written into one of two page buffers of 64
words (``u_page_buffer_0`` and ``u_page_buffer_1``), used in turn. A word holds
the beat's bits 210 to 0 and the last-entry flag in bit 211. A page is handed to
the reader when it holds 64 entries or the last entry of a run, and the writer
moves to the other page, so a new run always starts in a fresh page.

The reader streams one page at a time. A read goes through the pin registers
(address and enable) and the macro's own output register into the output
register, which drives ``flush_tvalid``, ``flush_tdata`` and ``flush_tlast``
directly, or, when the output register is still full, into a skid ring of three
entries behind it. A read is issued only while the output register, the ring and
the reads in flight hold fewer than four entries, which sustains one beat per
cycle while ``flush_tready`` is high and keeps ``flush_tready`` out of the read
path. Every read is written at the ring's tail, and the tail moves on only when
the output register did not take the read at once, so ``flush_tready`` steers
only the output register's load and the ring pointers. A page is free again once
its last read has been issued.

``flush_space`` is high while at least 24 entries can still be written (the
unwritten part of the writer's page, plus 64 if the other page is free). It
travels west through one register per bank, and a bank issues flush reads only
while its copy is high, so 24 entries cover every read in flight around the loop
(4 relay stages west, the bank's three-cycle step, up to 4 chain stages east).

``flush_tlast`` is the last-entry flag of the output register and is low while
the register is empty. When the last beat of a run is taken, a one-cycle run-done
pulse goes west through one relay register per bank channel to the bank manager
and to ``RUN_COUNT``. The bank is no longer searchable for gets accepted from the sixth
cycle after the handshake, inside the 16 cycles that the interface allows.

A core reset clears the pages, the ring and the output register, so a packet in
progress ends without ``flush_tlast``.

APB bridge
----------

The APB side, in ``apb_clk``, is a three-state machine (idle, wait, drain). In
idle, a selected access with acknowledge seen low captures the direction, word
address (``apb_paddr[11:2]``) and write data, and raises the request. In wait,
once acknowledge is seen high in the access phase, it completes the access with
the response (read data only for a read without error), drops the request and
goes to drain, where it waits for acknowledge to be seen low. ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` come from registers that are set for exactly
the completing cycle, and all three are held at 0 while the APB reset is
asserted.

The core side, in ``clk``, sees the request through a two-flop synchronizer. When
it sees the request high and its acknowledge is low, it performs the access on
the control registers in that cycle, registers the read data and error, and
raises acknowledge. When it sees the request low, it drops acknowledge. The APB
side sees acknowledge through its own two-flop synchronizer. The request data is
changed only in idle with acknowledge seen low, so it is stable whenever the core
can see the request high, and the response data is stable while acknowledge is
high. Both are qualified crossings.

An access from idle takes three wait states: one edge to raise the request, two
synchronizer edges and one answering edge in ``clk``, which together take well
under one ``apb_clk`` cycle, two synchronizer edges back, and one edge for the
completing registers. The next request can rise only once acknowledge is seen
low again, so an access that follows the previous one at once takes five, the
most.

Resets of the bridge
~~~~~~~~~~~~~~~~~~~~

The core-side handshake (request synchronizer, acknowledge and response
registers) is not cleared by the core reset. While the core is in reset, from the
first ``clk`` edge after ``rst_n`` falls (the root stage of the reset pipeline)
until the units leave reset, the core side answers every request with an error,
zero read data and no access. This gives these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - access started while the core is in reset
     - completes with ``apb_pslverr`` high, reads 0, changes nothing
   * - core reset while the core side waits for the request, or has answered
     - the request is answered once; an answer given before the reset stands,
       and its effect on core registers is then cleared by the reset
   * - access in the first cycle after the core reset
     - answered normally once the core side sees it, which is after the core has
       left reset unless the request reaches it within the 6 cycles of the reset
       pipeline, in which case it completes with an error
   * - APB reset during an access
     - the request falls at the first ``apb_clk`` edge of the reset; the request
       data has no reset, so a core side that still sees the request acts on the
       whole, unchanged write, and otherwise not at all
   * - access in the first cycle after the APB reset
     - answered normally: acknowledge has been low for a long time when the reset
       ends, since the core side drops it 3 ``clk`` cycles after the request falls

At power-up both resets must be applied. The acknowledge register is defined 3
``clk`` cycles after the APB reset has cleared the request.

Control registers
-----------------

The control registers answer the bridge's access in the same cycle. Errors: any
address outside 0x000 to 0x024, a write to a read-only register, a write to
``HEIGHT_SEED`` whose bits [15:0] are 0, and a write to ``SEQUENCE_HIGH`` unless
every bank is empty (as defined under the bank manager) and no context is busy.
``SEQUENCE_LOW`` writes the held low word (reset value 1), and a read returns
the counter's low word. The write also keeps the held word minus one, so that a
``SEQUENCE_HIGH`` load sets the intake's "last sequence given out" with only a
16-bit decrement in its path. The counters count registered pulses from the
intake, one cycle after the acceptance.

``STATUS`` shows the bank states, the active bank (after a freeze with no empty
bank, the bank that becomes active next), the number of busy contexts and whether
a put waits in the input register with no active bank.

Top level
---------

Reset pipeline
~~~~~~~~~~~~~~

``rst_n`` enters ``u_core_reset_sync`` (two non-scan ``DFFASRHQNx1`` stages,
asynchronous assertion, release on the second edge), clocked by the west clock.
Its output goes through three register stages, all synchronous:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Clock
   * - 1
     - root, in the west strip
     - west clock
   * - 2 and 3
     - two stages per region: west strip, each bank (``reset`` and
       ``relay_reset`` from the same stage 2), east strip
     - west clock, ``relay_clock`` of that bank, ``relay_clock`` of bank 3 for
       the east strip
   * - 4
     - ``core_ready``, and ``east_ready`` for the stream port
     - west clock, ``relay_clock`` of bank 3

Every unit sees its reset at the same depth, so all leave reset in the same cycle.
The west ports are gated by the register ``core_ready`` alone and the stream
port on the east edge by the register ``east_ready`` alone, a local copy on bank
3's relay clock, so that no port path crosses the die and every port changes
only on ``clk`` edges. ``core_ready`` follows the root stage and falls at the
second ``clk`` edge after ``rst_n`` falls, and ``east_ready`` follows the east
strip's stages and falls at the third. Both rise in the same cycle, one cycle
after every unit has left reset, at the sixth ``clk`` edge after ``rst_n`` rises
(two synchronizer edges, three pipeline stages and the ready register). While a
bank or the east strip is in reset, its clock gate is held open, so its
registers see the reset whatever their live bit.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset reaches every register at the fourth ``clk`` edge after ``rst_n``
falls and is still applied at the fifth, whatever the length of the pulse,
because the synchronizer releases only on the second edge after ``rst_n`` rises.
No handshake has to see it, since the APB bridge answers requests during a core
reset. Any pulse therefore clears every register of these units, and after the
shortest the ports open again at the sixth ``clk`` edge. The interface's 64
``clk`` cycles leave a wide margin.

The APB reset clears the APB-side registers at the first ``apb_clk`` edge after
``apb_rst_n`` falls. The core side then sees the request low within two ``clk``
edges and drops acknowledge at the third, about 3.2 ns, well inside the first
``apb_clk`` cycle. Two ``apb_clk`` cycles are therefore enough, and the interface
asks for four.

Clock gates
~~~~~~~~~~~

Every sink sees one ``clock_gate`` wrapper, with ``scan_en`` on its test enable.

.. list-table::
   :header-rows: 1

   * - Instance
     - Sinks
     - Enable
   * - ``u_clock_gate_west``
     - west strip units, APB bridge core side, control registers, core reset
       synchronizer, reset root
     - 1
   * - ``u_clock_gate_relay_0`` to ``_3``
     - relay registers in bank N, bank N's reset stages, run-done and
       east-enable relays (bank 3's also the east strip's reset stages and
       ``east_ready``)
     - 1
   * - ``u_clock_gate_bank_0`` to ``_3``
     - bank N's core logic and its four SRAM clock pins
     - bank N's live bit at its relay register, or bank N's reset
   * - ``u_clock_gate_east``
     - flush unit and both page buffers
     - east enable (the bank manager's flush enable after two relay registers),
       or the east reset
   * - none
     - APB side of the bridge, APB reset synchronizer
     - ``apb_clk`` is not gated

The east enable is set at the edge where a FLUSH_START is decided and reaches the
gate two edges later, several cycles before the message has passed the relays
and the flushing bank's first entry can reach the flush unit. It falls nine edges
after the last beat is taken, after the run-done pulse and ``flush_space`` have
settled.

Register counts
---------------

The context-dependent parts scale with ``NUM_CONTEXTS``: 225 flip-flops per
context in the context table, 87 in the merge and ``NUM_CONTEXTS`` age bits per
context in the intake. Because the kit has no flip-flop with an enable, a
register written with an enable costs two or three more cells per bit, which is
most of the logic in the context table and the merge. The cell counts of each
unit are in the run records.
