Protocol models
===============

The bank protocol is checked by two Murphi models in ``model/``, built and run
by ``make model`` (``model/run``) with rumur outside CI. ``messages.m`` follows
puts, deletes and gets as messages between the command intake, the banks, the
in-flight match, the bank manager, the flush unit and the DRAM writer.
``pipeline.m`` follows one bank cycle by cycle: the three-cycle traversal
step, the issue scheduler, the link token and the SRAM accesses of a put.
Both pass. ``model/run --faults`` plants seven faults in copies of the models
and passes only when rumur reports each of them.

Message model
-------------

Each bank is a set of nodes kept in sort order (key ascending, sequence
descending). Every request and reply travels on its own channel per context
and bank, and any two channels may deliver in either order, so a put with a
long search can link after a later one. A receiver that gets a message its
state does not expect stops the check with an error.

A search is not followed step by step. It must return at least the best entry
that was linked when its get was accepted, and it may or may not see an entry
that linked afterwards, because it may already have passed that place. The
pipeline model shows that a real search behaves within these bounds.

The model checks the following:

* every accepted put or delete is held in exactly one node, and every streamed
  run holds every node of its bank exactly once;
* a get returns the entry with the highest sequence at or below
  min(snapshot, last sequence given), taken from the in-flight candidate and
  the searchable banks; if it answers absent, the host finds the right entry
  in the runs visible in DRAM;
* an entry answered "written" is always linked in a searchable bank or visible
  in DRAM;
* a bank is emptied only when no get is still searching it;
* every command is answered. Counters bound the run, so the state graph has no
  cycles, and rumur's deadlock check (a state with no rule enabled, other
  than the quiet end) stands for this.

Pipeline model
--------------

The bank has two levels, four nodes and three contexts. Node 1 (key 1,
sequence 1, both levels) and node 2 (key 4, sequence 2, level 0) are linked at
the start. Up to two puts (keys 1 to 3, height 1 or 2, nodes 3 and 4,
sequences 3 and 4) and two gets (keys 1 to 4, bound at or one below the last
sequence) arrive in any cycle while a context is free.

The model checks, after every cycle, that each level is a sorted list of
written nodes whose heights reach that level, that every upper level is a
sublist of the one below, and that no node is lost from a level it was linked
into. A get must return the node that was the correct answer on level 0 in at
least one cycle between its acceptance and its result, so a get sees no broken
level and finds every node linked before it passed that place. rumur's
liveness check shows that every command can finish from every state.

Cover properties show that the R1 cases are reached: two puts in one gap with
the first to link sorting after the second and with it sorting before, and two
puts of one key (sequence 3, then 4). A cover that is not reached fails the run.

Sizes and run times
-------------------

These figures come from two runs of ``model/run`` with four threads each.
``model/run --faults`` takes about 75 s more, with one thread per copy.

============  ==============================================  ===========  ========
Model         Size                                            States       Time
============  ==============================================  ===========  ========
messages      2 banks of 2 nodes, 3 contexts, 2 keys,         5,454,542    91-92 s
              5 writes, 1 get
pipeline      2 levels, 4 nodes, 3 contexts, 2 puts, 2 gets   1,228,106    71-91 s
============  ==============================================  ===========  ========

The pipeline time is mostly rumur's liveness proof (the states themselves take
about 12 s). A first version of the message model, with no limit on gets and
no symmetry reduction of the contexts, was stopped after 30 minutes at 149
million states. With rumur's liveness proof instead of the deadlock check, 4
writes and one get took 10 million states and did not finish in 4 minutes.
The default size therefore keeps one get. A variant with one key and two gets
passed with 5,447,830 states in 99 s, but it is not part of ``make model``.

What the models leave out
-------------------------

The message model leaves out the response queue and ``rsp_ready``
back-pressure, resets, the APB sequence load, opcode 3, the end of the sequence
range, the page buffers (one beat register stands for them), the timing of a
search and all levels above 0. It has two banks instead of four and takes at
most one get in a run.

The pipeline model leaves out flush reads. They share the scheduler at second
priority, but they only read a frozen bank, where no put links. It also leaves
out the in-flight match (in the message model), more than two puts, levels
above two, and ``NUM_CONTEXTS`` above three. Heights are chosen freely, not
drawn from the generator.

Neither model estimates throughput.

Decisions
---------

These rules were not fixed by the plan. The models use them, and the RTL
follows them, with the differences listed in the bank document.

Message level:

#. A put's node is allocated in the active bank when the put is accepted. The
   model's acceptance stands for the RTL's dispatch from the input register,
   at which the put also takes its sequence. The put stays in the in-flight
   match until its context is released, which happens after its level-0 link,
   so it is always either matched or linked. It is answered "written" when its
   context is released.
#. The freeze rule is evaluated when a put's link completes: the bank freezes
   when all nodes are allocated and, after that put, no put is unlinked.
#. Banks become active strictly in rotation order. When the next bank is not
   empty, puts wait, even though a later bank may be empty. Frozen banks are
   streamed in the same order.
#. The in-flight candidate is the highest sequence at or below the get's bound
   over every put and delete context of the same key. Sequences are unique,
   so there are no ties.
#. A get accepted in the same cycle as a bank's last-beat handshake still
   searches that bank, because the searchable set is taken from the bank
   states registered at acceptance. This is safe because that get holds
   the bank's release. The message model takes the two events in either
   order.
#. A bank is emptied only when every get that searched it has its result
   taken by the merge, not only when the bank has sent it.
#. The DRAM writer must make a run visible before it asserts
   ``flush_tready`` for the run's last beat. The integration notes state this
   as a requirement on the receiver.
#. A get with no searchable bank and no in-flight candidate answers absent
   at once.

Pipeline:

#. Every access (a node read, the node write, a link read, a link write and
   a head register write) takes its context through one three-cycle step.
   The context issues its next access in cycle 3.
#. An access issued in cycle 3 is performed in the next cycle (cycle 1 of
   its step). A write is seen by every access performed after it. There is no
   bypass, and a read that was performed before a write keeps the old data.
#. The select in cycle 3 uses the head registers as they were at the start
   of the cycle. Moving down past nil pointers happens inside the select
   without an access.
#. A search starts in the cycle it is accepted, which counts as its cycle 3.
   Its first read is the node in the head's top pointer.
#. A search that moves down from a node uses the forward pointers captured
   when that node was read. It does not read that node again.
#. A put re-reads its predecessors from its top level down to level 0. A head
   predecessor needs no read. A node predecessor costs one read, plus one read
   for each node it steps past.
#. Each link at a node predecessor is two steps: a read of its record, then a
   whole-record write with one pointer changed. The write goes to the record
   macro only, because the key macro is written once with the node. A link at
   the head is one register write, which uses an issue slot like any splice.
#. Splice priority covers every access of the put that holds the link token:
   its re-reads, its node write and its links. Put searches and get searches
   share the age order.
#. The token goes to the oldest waiting put. It is passed on in the cycle
   the last link write is performed, so the next holder's first re-read is
   performed after it.

Findings
--------

The plan's rules pass both models as decided above. With the age order and
two searches of equal length, two puts into one gap always take the token in
the order they were accepted. The second can link first only when its search
is shorter, for example when a node linked meanwhile on a higher level lets it
skip part of level 0. The pipeline model, with two puts, does not reach that
order. The message model, where link order is free, covers it, and in the
pipeline model both sort orders of the first linker are reached.

Counterexamples as testbench cases
----------------------------------

Each planted fault gave the following counterexample, and each is a directed
case of the testbench, stated here at the ports. Cycle counts are from
acceptance on ``cmd_valid``/``cmd_ready``.

=====  ==============================  =====================================================================
Case   Fault planted                   Directed case
=====  ==============================  =====================================================================
M1     in-flight match keeps the       Delete key K while no entry of K is linked, then get K with snapshot
       newest put only (R2)            at or above the delete's sequence, accepted before the delete links.
                                       Expect "deleted" with the delete's sequence. Repeat with put K
                                       (sequence 10) and put K (11) in flight and gets at snapshots 9, 10
                                       and 11, expecting absent or the older entry, 10 and 11.
M2     freeze on the last node's       Fill a bank to 509 entries. Put A takes node 510 with a long search
       link (R3)                       (a key that sorts last in a tall list), put B takes node 511 with a
                                       short one, and B links first. Expect both answered "written", no
                                       freeze before A links, and 511 beats in the run, A included.
M3     DRAM writer takes the last      Fill a bank with key K. Hold ``flush_tready`` low on the last beat,
       beat before the run is          then accept it, and accept get K in the next cycle. Expect absent
       visible                         from the engine, and the testbench's DRAM model holds K. The
                                       testbench's writer asserts that a run is stored before it accepts
                                       ``flush_tlast``.
M4     release ignores searches        Accept get K while bank 0 streams its run and keep its search
                                       waiting (other gets ahead of it), complete the last beat, then fill
                                       the other banks until the rotation needs bank 0. Expect ``cmd_ready`` low
                                       until the get's response leaves, the right answer for the get, and
                                       correct answers for the puts that then go to bank 0.
P1     no link token (R1)              Bank holds key K. Two puts of key K (height 1) are accepted in
                                       cycles 0 and 1. Both record the head as their predecessor. Expect
                                       both answered "written", both in the run in sequence order (newest
                                       first), and gets at each of their sequences finding them.
P2     token without re-reading        As P1 with the second put accepted in cycle 5, so that its search
       the predecessors (R1)           ends before the first put links. Same checks.
P3     a put's compare ignores         Bank holds key K at sequence s. Put K is accepted (sequence above
       the sequence                    s). Expect the run to list it before the older entry, and a get at
                                       snapshot s to return the older entry.
=====  ==============================  =====================================================================

The review's own R1 case runs as well: entries with keys 10 and 30,
then puts of keys 27 and 25 in both acceptance orders, and puts of one key at
sequences 10 and 11, all within 50 cycles. The run and gets at each sequence
check the results.
