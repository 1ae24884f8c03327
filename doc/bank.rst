Memtable bank
=============

A bank holds one skip-list memtable of 511 entries in four SRAM macros and runs
every search, splice and flush read on it through one three-cycle traversal
pipeline. Node keys sit in two ``fakeram_256x128`` macros and node records in two
more, nodes 0 to 255 in the low pair and 256 to 511 in the high pair. Each access
reads or writes the key macro and the record macro of one half at the same
address, so the bank makes at most one SRAM access a cycle. The five head pointers
are registers, and node 0 is never given out, so pointer 0 means nil. The engine
has four banks (``u_bank_0`` to ``u_bank_3``), each a ``memtable_bank`` with its
``BANK`` parameter, placed in its own channel between its key and record macros.

Up to three contexts interleave in the pipeline. Each context of the engine has a
copy of its key and bound in every bank, written once by the START message, so
the 128-bit key compare and the 48-bit sequence compare stay inside the bank.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``memtable_bank``
     - Relay registers, SRAM wrappers, pipeline registers, capture registers,
       results
   * - ``bank_context_store``
     - Per-context copy of the START message, traversal position, recorded
       predecessors and successors, context state
   * - ``bank_compare_stage``
     - Key and sequence compare, and the next pointer for both outcomes
   * - ``bank_issue_scheduler``
     - Choice of the one access of a cycle, age order of contexts
   * - ``bank_link_sequencer``
     - Link token, recheck, node write, bottom-up links, head pointers
   * - ``bank_flush_walker``
     - Level-0 walk of a frozen bank
   * - ``memtable_bank_pkg``
     - Access kinds, pipeline records, record field helpers, the descent rule

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Use
   * - ``clock``
     - in
     -
     - Bank clock, gated by ``u_clock_gate_bank_N``
   * - ``relay_clock``
     - in
     -
     - Always-enabled clock of the relay registers (``u_clock_gate_relay_N``)
   * - ``reset``, ``relay_reset``
     - in
     - ``clock``, ``relay_clock``
     - Synchronous resets, active high
   * - ``broadcast_in``, ``broadcast_out``
     - in, out
     - ``relay_clock``
     - West-to-east message chain. The bank acts on its own relay output.
   * - ``result_out``
     - out
     - ``relay_clock``
     - This bank's result, registered
   * - ``relay_in[3]``, ``relay_out[3]``
     - in, out
     - ``relay_clock``
     - Results of the banks east of this one, one register each. Entries
       ``3 - BANK`` and above are unused and driven 0.
   * - ``flush_in``, ``flush_out``
     - in, out
     - ``relay_clock``
     - Flush entry chain. The register takes this bank's entry when it has one,
       else the entry from the west.
   * - ``flush_space_in``, ``flush_space_out``
     - in, out
     - ``relay_clock``
     - Space level from the flush unit, relayed west. The walker reads it after
       this bank's register.

Messages
--------

The bank acts on ``broadcast_out`` when ``valid`` is set and ``bank_mask[BANK]``
is set.

.. list-table::
   :header-rows: 1

   * - Kind
     - Action
   * - START
     - Copies key, bound, ``is_put``, node, height, locator and opcode into the
       context. Takes a snapshot of the head pointers as the context's current
       pointers, and starts the descent from the head (see Search).
   * - CLEAR
     - Head pointers to nil, every context idle, no result owed, walker and
       link sequencer idle, pipeline emptied.
   * - FLUSH_START
     - The walker starts at the head's level-0 pointer. With a nil pointer it
       sends nothing.

A START must name an idle context of the bank, which the context table ensures,
since a context is freed only after its response has left.

Pipeline
--------

A traversal step takes exactly three cycles. The issue cycle of one step is the
third cycle of the step before it, so a context that wins the scheduler every
time reads one node every three cycles, and three contexts fill the pipeline.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Logic
     - Registered at its end
   * - 3 (issue)
     - Context update from the registered step. The scheduler picks one access
       and drives address, chip enables, write enable and write data of the four
       macros directly. The macros register them.
     - ``read_access`` (kind, context, level, node)
   * - 1 (read)
     - The macro pair of the accessed half gives its word (about 240 ps after the
       edge at SS with derate). A 2:1 select by node bit 8 feeds the capture
       registers. The context's key and bound are selected by the context number
       of ``read_access``.
     - ``read_key``, ``read_record`` (next to the macros), ``compare_key``,
       ``compare_bound``, ``compare_access``
   * - 2 (compare)
     - Key and sequence compare against ``compare_key`` and ``compare_bound``.
       The next pointer is worked out for both outcomes and one is chosen by the
       compare. A get that ends here writes its result. A flush read writes its
       entry and the walker's next pointer.
     - ``step`` (outcome, next level, candidate, record mask, the node's
       pointers), ``result_out``, ``flush_out``

The key and bound are selected in the read cycle and registered, so the compare
cycle holds only the compare and the select of the next pointer. The critical
paths are the issue cycle (step register, arbitration, address to the macro pins,
50 ps macro setup) and the compare cycle (128-bit magnitude compare to the step
register and the result register).

Access kinds
------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Access
     - Macros
     - Issued by
   * - ``ACCESS_SEARCH``
     - read
     - key and record
     - search
   * - ``ACCESS_CHECK_PREDECESSOR``
     - read
     - record
     - link sequencer, recheck of a recorded predecessor
   * - ``ACCESS_CHECK_STEP``
     - read
     - key and record
     - link sequencer, step right during a recheck
   * - ``ACCESS_NODE_WRITE``
     - write
     - key and record
     - link sequencer
   * - ``ACCESS_LINK_READ``, ``ACCESS_LINK_WRITE``
     - read, write
     - record
     - link sequencer, read-modify-write of a predecessor
   * - ``ACCESS_FLUSH``
     - read
     - key and record
     - flush walker

Scheduler
---------

Each cycle the scheduler issues at most one access, in this order:

1. the link sequencer's access, which is never refused, or an idle slot that it
   asks for ahead of its node write,
2. the walker's read,
3. the oldest search that is ready.

A search is ready when its context waits with a candidate, or when its step
leaves the compare cycle in this cycle and needs another read, so a context that
wins goes on without a lost cycle. Age is the order of START messages, kept as a
matrix of ``NUM_CONTEXTS`` by ``NUM_CONTEXTS`` bits. A waiting search is passed
only by contexts that started before it, and the sequencer and the walker each
have at most one access in flight, so no search starves. The same
age order picks the next holder of the link token.

Search
------

A node sorts before a target (K, S) when its key is below K, or its key equals K
and its sequence is above S. For a get, S is the bound; for a put, its own
sequence. A context keeps its current node (0 for the head), that node's five
pointers, its level, the next node to read (the candidate) and the nearest node
already found not to sort before the target (the bound node).

A step reads the candidate at the current level. If it sorts before the target,
the context moves to it and takes its pointers. Otherwise it becomes the bound
node and the search goes down one level. From the new level down, a level whose
pointer is nil or is the bound node is passed without a read, because its answer
is already known, and the first other level gives the next candidate. A get does
not pass the bound node at level 0, because it needs that node's record for its
result, so it reads it again. The search ends when no level is left.

A put records, for every level it leaves, the current node as predecessor and the
pointer at that level as successor. Levels above the highest non-nil head pointer
are recorded as head and nil at START.

A get ends on the first level-0 node that does not sort before (key, bound). The
result carries ``hit`` when that node's key equals the get's key, and then its
sequence, locator and opcode; otherwise those fields are 0.

Put protocol
------------

A put whose search has ended waits for the bank's link token. The link
sequencer gives it to the oldest waiting put when it is free and copies that
put's predecessors and successors into its own registers. The put then goes
through three phases.

1. Recheck, one level at a time from height - 1 down to 0. The predecessor's
   pointer at the level is read again, from the head register when the
   predecessor is the head, else by ``ACCESS_CHECK_PREDECESSOR``. If it still
   equals the recorded successor, the level is done without a further read,
   because the recorded successor was compared during the search, or is nil,
   and a node never changes its key or sequence. Otherwise the sequencer reads
   the node it points to (``ACCESS_CHECK_STEP``). If that node sorts before the
   new one it becomes the predecessor and the sequencer goes on from its pointer,
   again stopping when the pointer equals the recorded successor. If not, it
   becomes the successor and the level is done.

2. Node write. The sequencer leaves one cycle without an access and then writes
   the node's key and whole record in one access: sequence, locator, opcode,
   height, and the successors found at levels below the height (nil above). The
   idle cycle frees the read cycle's key and bound select, which the node write
   uses to take the put's key and sequence.

3. Link, bottom-up from level 0. A head predecessor is linked by writing the
   head register, which takes no SRAM access. Otherwise the predecessor's record
   is read (``ACCESS_LINK_READ``, issued in cycle T), and in cycle T + 2 the same
   record, as captured, is written back with the new node in the pointer of that
   level (``ACCESS_LINK_WRITE``). The next level's read comes no earlier than
   T + 3, so a predecessor shared by several levels is read again after each
   write.

The context then owes a RESULT_LINKED result, and the token is free in the next
cycle. Since nothing else links in the bank while the token is held, every
pointer that the put writes is current, and every level is a sorted list at every
cycle. A search that read a record before a link sees the older list, which is
also sorted and complete up to the new node.

Pipeline model
--------------

The Murphi model of the bank pipeline checks the same token, recheck and link
order at two levels, three contexts and four nodes. The RTL follows it, with
these differences, none of which lets a second writer in while the token is
held:

.. list-table::
   :header-rows: 1

   * - RTL
     - Model
     - Why the RTL is still covered
   * - A recheck stops without a read when the predecessor's pointer still
       equals the recorded successor.
     - Every recheck reads the node after the predecessor.
     - The recorded successor was compared during the search (or is nil), and
       a node never changes its key or sequence.
   * - A search passes, without a read, a level whose pointer is the node
       already found not to sort before the target, except a get at level 0.
     - A search passes only nil pointers.
     - That read would give the same comparison again.
   * - The link write is issued two cycles after the link read.
     - Three cycles after it.
     - No other link happens in between, and a search that reads the record
       in between sees the older list in both.
   * - A head link takes no SRAM access, and one idle slot comes before the node
       write.
     - The head link takes an issue slot, and there is no idle slot.
     - Slots only change timing, never the order of writes.
   * - A search issues its first read no earlier than the cycle after START.
     - In the START cycle.
     - Timing only.
   * - Flush reads take the second priority.
     - No flush reads.
     - A flush walks a frozen bank, where no put links.

Flush walk
----------

After FLUSH_START the walker keeps one read in flight. It issues a read of its
next node when ``flush_space`` (after this bank's relay register) is high and no
read of its own is outstanding. In the compare cycle of that read the entry
(key, sequence, locator, opcode, ``bank`` = ``BANK``, ``first`` on the first
entry, ``last`` when the level-0 pointer is nil) is written into ``flush_out``,
and the level-0 pointer becomes the next node. A walk reads one entry every three
cycles at most, so 511 entries take at least 1,533 cycles. Gets may search a
bank while it is walked; the walker's reads go ahead of theirs.

Results
-------

At most one result leaves a bank a cycle. A get that ends in the compare cycle
writes ``result_out`` at once. A get that ends at START (every head pointer nil)
and a put that has linked set a result-owed bit in their context, and the lowest
owed context is sent in a cycle without a get result.

Resets and clocks
-----------------

Only registers that hold state are reset: context states, owed results, the
pipeline valid bits, head pointers, the walker, the link sequencer, the age
matrix and the relay registers. Key, bound, record copies and captured data are
written before they are read and have no reset. A reset or a CLEAR leaves the
SRAMs as they are. The bank clock must run during ``reset`` (the top enables the
bank's gate while the bank is in reset), and ``relay_reset`` must not end before
``reset``. The relay registers use ``relay_clock``, so a bank whose clock is
stopped still passes broadcasts, results, flush entries and the space level.

Registers
---------

.. list-table:: Registers of one bank with ``NUM_CONTEXTS`` = 8
   :header-rows: 1

   * - Group
     - Bits
   * - START copy, 221 bits per context
     - 1,768
   * - Traversal state, predecessors and successors, 169 bits per context
     - 1,352
   * - Age matrix
     - 64
   * - Link sequencer and head pointers
     - 155
   * - Flush walker
     - 12
   * - Pipeline, capture and compare registers
     - 556
   * - Relay registers (bank 0, which relays three result buses)
     - 798

Each context adds about 390 registers to every bank. Most of the bank's logic is
the load select of registers written once per command, since the kit has no
flip-flop with an enable. The cell counts of each unit are in the run records.

Assertions
----------

Every assertion of the bank, and of the units outside it, checks only while its
input ``check_enable`` is high and the unit is out of reset. The top drives
``check_enable`` from the output of the core reset synchronizer, which falls as
soon as ``rst_n`` falls, from any start state, and rises only after the pipelined
reset has reached every unit. So a check never judges state that has not been
through a reset. Only assertions read the port, and synthesis leaves nothing of
it.

.. list-table::
   :header-rows: 1

   * - Name
     - Module
     - Checks
   * - ``a_one_access``
     - ``memtable_bank``
     - At most one macro half is enabled, and a key macro only with its record
       macro
   * - ``a_one_winner``
     - ``memtable_bank``
     - At most one of splice, flush and search issues
   * - ``a_write_not_nil``, ``a_read_not_nil``
     - ``memtable_bank``
     - No access to node 0
   * - ``a_splice_first``
     - ``memtable_bank``
     - The link sequencer's access is always the one issued
   * - ``a_node_write_select``
     - ``memtable_bank``
     - The node write finds the read cycle empty
   * - ``a_flush_chain_free``
     - ``memtable_bank``
     - This bank's entry never meets an entry from the west
   * - ``a_one_splice``
     - ``bank_context_store``
     - At most one context holds the link token
   * - ``a_start_idle``, ``a_start_context``, ``a_start_height``
     - ``bank_context_store``
     - START names an idle context below ``NUM_CONTEXTS``, and a put has a
       height of 1 to 5 and a node other than 0
   * - ``a_grant_requested``, ``a_step_in_flight``, ``a_grant_waiting``,
       ``a_finish_splicing``
     - ``bank_context_store``
     - Issue grants, steps, token grants and link ends meet a context in the
       right state
   * - ``a_one_search``, ``a_oldest_found``, ``a_one_waiting``
     - ``bank_issue_scheduler``
     - The age order picks exactly one requester
   * - ``a_link_read_back``
     - ``bank_link_sequencer``
     - A link write rewrites the record that its own read captured
   * - ``a_write_not_nil``, ``a_check_not_nil``, ``a_head_link_once``
     - ``bank_link_sequencer``
     - No write to node 0, a recheck never runs off the end of a level while its
       successor is a node, and a head link changes the head
   * - ``a_walk_order``, ``a_walk_not_nil``
     - ``bank_flush_walker``
     - Walk reads come back in order and never read node 0

The order of the level lists needs the keys of both nodes, which the bank does
not hold at a link. The engine's testbench checks it through every flushed run
and every get.
