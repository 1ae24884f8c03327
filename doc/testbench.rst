Testbench
=========

The testbench ``memtable_engine_tb`` drives the engine as the host command
processor, the DRAM writer and an APB requester would, and checks every port
against a transaction-level reference model written from the interface
specification. It runs in Verilator (``--binary --timing``), once for each run
listed below, and ends each run with ``BENCH PASS`` or with ``BENCH FAIL`` and
the reason, the cycle, the phase and the command concerned. A run stops at its
first failure. ``+keep_going=N`` lets it go on past N failures while debugging.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/memtable_model.sv``
     - Package ``memtable_model_pkg`` with the class ``memtable_model``: sequence
       numbers, bank fillings, the allowed outcomes of every command, the check of
       every flush beat, and the register values that can be predicted.
   * - ``tb/memtable_engine_tb.sv``
     - The bench top: clocks, resets, host driver, response and stream sinks,
       APB requester, scoreboard, watchdogs and the twelve runs.
   * - ``tb/memtable_reset_checks.sv``
     - Reset checks bound into the RTL's units, for RTL simulation outside the
       sign-off (see Reset checks).
   * - ``tests/xcheck_tb.sv``
     - The four-state check for the simulator (see below).

The model file must be compiled before the bench top. The bench instantiates
the engine with its default ``NUM_CONTEXTS`` of 6, overrides no parameter,
reaches into no instance and writes no file. Its own ``CONTEXTS`` must be
changed with that default. Only the reset checks reach into the RTL, and they
stand outside the bench that signoff builds. The bench and the model are
release 1.2's, with the changes of release 2.0 at a core reset and at the end of
the sequence range (see Release 2.0).

Stimulus and checking
---------------------

``clk`` runs at ``+period_ns`` (1.072 ns by default) and ``apb_clk`` at 10 ns,
with a first edge at 2.713 ns so that the two clocks never line up. The
sign-off command's bench check passes the core clock's period from
``design.json``, 0.9375 ns in the speed grade 8533, and so does ``make
reset-checks``. Every
handshake is sampled at the rising edge, and the bench drives its inputs right
after it. Both resets are held from time 0, and no output is judged until the
core reset has been low for eight cycles.

The host gives every command a unique 16-bit tag and fills every bit that its
opcode does not use with random data, so the engine must ignore them. The
scoreboard records the allowed outcomes of a command when it is accepted and
checks that exactly one response with that tag arrives, with zero in the
reserved response bits. For a get the model collects every put and delete
accepted before it, bounds them by the lower of the snapshot and the last
sequence given out, and takes the newest. Where the interface leaves the result
open, the model allows each outcome it permits: a get accepted in the cycle of
a run's last handshake or up to 16 cycles after it may or may not see that run.

``HEIGHT_SEED`` is predicted as well. The model advances the 16-bit LFSR of the
height generator (taps 16, 14, 13 and 11) by eight steps for every put or
delete, as the specification of the units describes it, and the register is
checked with the counters at every quiet point.

Each flush beat is checked as it is taken: the first-entry bit on the first
beat only, ``flush_tlast`` on the 511th, the bank field, zero upper bits, and
an entry that was written to that filling of that bank and has not been sent
yet, in strictly ascending order of key and then descending sequence. Together
these make every run exactly the sorted contents of its bank. Runs must leave
in the order the banks filled.

Latency is judged against the bounds of the interface. A get, put or delete
accepted on an idle engine, as the interface defines it, must be answered within
its bound. Its check is dropped as soon as another command is accepted or
``rsp_ready`` is low. When the last put or delete of a filling has been answered,
the first beat of its run must be offered within 202 cycles, unless
``FLUSH_PAUSE`` is set or being written, an earlier run was not handed over more
than 16 cycles before, or a get accepted up to 16 cycles after that handover is
still in flight. Each run prints how many commands and runs met these bounds.

The following rules are checked in every cycle of every run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - Reset
     - While ``rst_n`` is low, ``cmd_ready`` and ``rsp_valid`` are low at
       every rising edge from the third after ``rst_n`` falls, and
       ``flush_tvalid`` from the fourth, which show what the second and third
       edges left. ``rsp_valid`` and ``flush_tvalid`` stay low for 8 cycles after
       ``rst_n`` rises, and ``cmd_ready`` is high by the ninth rising edge.
   * - Port edges
     - ``cmd_ready``, ``rsp_valid`` and ``flush_tvalid`` read the same an
       eighth of a cycle after a rising edge and 5 ps before the next one.
   * - Held outputs
     - A response or beat that is not taken stays valid and unchanged.
   * - Back-pressure
     - No more than 6 commands are between acceptance and response.
   * - Waiting put
     - No command is accepted while a put or delete waits for a bank whose
       previous run has not been handed over.
   * - Latency
     - A command on an idle engine is answered within its bound, and a run's
       first beat is offered within 202 cycles of the last response of its
       bank's puts, under the conditions above.
   * - APB
     - ``apb_pready`` is low while ``apb_rst_n`` is low, ``apb_prdata`` is 0
       whenever ``apb_pready`` is low, and on completed writes and errors.
   * - Watchdogs
     - No response for 20,000 cycles with commands in flight (unless the run
       holds them back on purpose), a per-run cycle limit, an APB access not
       completed in 40 ``apb_clk`` cycles, and a limit on every wait.

The DRAM writer holds ``flush_tready`` low on the last beat of every run for
a random 1 to 40 cycles, as the interface requires of it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
   * - ``workload``
     - Sets ``FLUSH_PAUSE``, fills banks 0 to 2 with 1,533 puts (some deletes and
       repeated keys), checks ``STATUS``, then sends 511 puts and 511 gets in
       random order, back to back, with ``rsp_ready`` high, while bank 3 fills.
       Gets are mostly of existing keys at or above the current sequence. Prints
       ``FIGURE cycles_per_op`` from the first measured acceptance to the last
       measured response. Then releases the four runs and checks them.
   * - ``ordering``
     - 140 rounds of two to four puts and deletes of one key, with gets 1 to 10
       cycles after them at snapshots below, between and above their
       sequences, many while the writes are still in flight (at least 100 are
       required). Then case M1. Two banks fill, so their runs check same-key
       order.
   * - ``gap``
     - Case R1 in each bank, then 48 spaced keys, cases P1, P2 and P3, then
       bursts of two to eight puts and deletes into one gap or onto one key,
       ascending, descending or shuffled, within about 50 cycles, each followed
       by gets. Both runs are checked.
   * - ``last_nodes``
     - Case M2 three times. Three banks filled to 509 entries, then a slow put
       (a key beyond the last, or equal to the largest) followed at once by a
       fast put (a key that sorts first), with deletes in some rounds. Each run
       must hold all 511. Then case L1 in bank 3, six gets and a put on an idle
       engine at 32, 128, 384 and 503 entries of bank 3, and bank 3's run.
   * - ``rotation``
     - Five fillings through banks 0, 1, 2, 3, 0 with puts, deletes and gets,
       many aimed at the bank being streamed and at the run just handed over,
       under random stream stalls. Every other handover is case M3. Then a
       sequence load across the 32-bit boundary with every bank empty again.
   * - ``full``
     - Case M4. Then the last 24 keys of bank 3 are put again into bank 0,
       across sequence 2,048, and read in groups of six, so that every context
       merges a newer entry from bank 0 with an older one from bank 3. With
       the stream stalled, bank 0 fills, so all four banks are full. Gets are
       still answered. A put then waits: nothing is accepted behind it for 300
       cycles, ``STATUS`` shows it waiting with one context in use. The stream
       is released and all runs and the waiting put complete.
   * - ``stalls``
     - ``rsp_ready`` held low takes exactly 6 gets, then 6 puts. Then 1,300
       commands with random response and stream stalls, reserved opcodes and a
       ``cmd_valid`` that rises half a cycle late (``cmd_ready`` must not
       change).
   * - ``apb``
     - Reset values, ``paddr[1:0]`` ignored, writes to read-only registers,
       unlisted addresses, ``CONTROL`` and ``HEIGHT_SEED`` (including a write
       of 0), back-to-back transfers, the sequence load after reset (held low
       word 1), the end of the sequence range (see Release 2.0), the load
       refused with an entry or a context in use, and across the 32-bit
       boundary, contexts in use and the counters.
   * - ``core_reset``
     - Five core resets asserted between two ``clk`` edges with all three core
       outputs high (see Release 2.0). A core reset in mid-traffic with APB
       accesses during it (error, read 0),
       a command and an APB access in the first cycle after it, 48 writes of
       ``HEIGHT_SEED`` whose start moves by one ``clk`` cycle across the end of
       a core reset (a write that completes without an error must take effect,
       one with an error must change nothing), and resets at the first, the
       256th and the last beat of a run, each followed by a complete run that
       starts with the first-entry bit.
   * - ``apb_reset``
     - Ten APB resets in mid-access while the core takes 400 commands, each
       followed by an access in the first cycle after it. Registers keep their
       values. Twelve writes of ``HEIGHT_SEED`` cut at different points land
       whole or not at all.
   * - ``resets``
     - Both resets at their minimum lengths (64 ``clk`` cycles, 4 ``apb_clk``
       cycles) from a busy engine, alone and together in four overlaps. Then
       the core reset, the APB reset and both swept over every ``clk`` cycle of
       an APB write or read, each followed by an access in the first cycle
       after.
   * - ``random``
     - 2,200 commands over 96 keys and random ones, all opcodes, random gaps,
       late valids and stalls, APB reads and ``FLUSH_PAUSE`` writes, and one
       core reset.

Protocol model cases
--------------------

Each counterexample of the protocol models is a directed case in one run.
A case checks that it was reached, for example that its writes were still in
flight when its gets were accepted, and the run fails with ``testbench: case
... not reached`` if it was not. The command port takes a command every other
cycle at most, so two commands "in cycles 0 and 1" of a model are accepted two
cycles apart here.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - How it is driven
   * - M1
     - ``ordering``
     - A delete of a new key followed by gets at its sequence and unbounded.
       Then two puts of one key, with no older entry and with a linked older
       entry, followed by gets at one below, at and above their sequences. All
       gets must meet the writes in flight.
   * - M2
     - ``last_nodes``
     - The slow put takes node 510 and the fast put node 511. The fast put
       must be answered first in at least one round (it was in all three).
   * - M3
     - ``rotation``
     - The host holds a get of a key of the leaving run until the last beat is
       taken, so that it is accepted in the next cycle. The same key is read
       again 20 cycles later. A get that answers absent must find its key in
       the sink's store of taken beats.
   * - M4
     - ``full``
     - Bank 0 streams with its last beat held, bank 3 is filled to its last
       node. Five gets of bank 0 keys are accepted, then a put of the last
       get's key, which waits for bank 0. The last beat is taken right after,
       while the gets still search. Twelve gets of the key follow the put.
   * - P1, P2
     - ``gap``
     - Pairs of puts of the key that sorts first in the bank, back to back and
       five cycles apart, three of each, with gets at every sequence.
   * - P3
     - ``gap``
     - A put and then a delete of a key that the bank holds, each with a get
       at the older sequence while it is in flight.
   * - R1
     - ``gap``
     - Keys 10 and 30, then 27 and 25 back to back (25 and 27 in the second
       bank), then one key put twice, at sequences 10 and 11 in the first
       filling after reset, with gets at every sequence.

Latency bounds
--------------

The bounds of the interface were set from the RTL's latencies on an idle engine,
measured with the bench before they were written down. In banks 0 and 3, a get
whose search reads r nodes of bank b was answered 7 + 2b + 3r cycles after its
acceptance. A search reads each of the n entries at most once, except that a get
reads the node it ends on again at level 0, so the slowest get takes
10 + 2b + 3n cycles. The slowest put or delete measured, of height 5, with a
predecessor other than the head at every level and a search through all n
entries, took 58 + 2b + 3n cycles. Both bounds add a margin of 3 cycles, one
node read. With random keys the searches are short: at 503 entries the idle gets
and puts of the ``last_nodes`` run took 40 to 82 cycles, against bounds of 1,528
and 1,576.

The first beat of a run was offered 202 cycles after the last response of its
bank's puts in 19 of the 20 fillings that met the conditions, in eight runs, and
201 cycles after it in the ``stalls`` run, where ``rsp_ready`` held that response
back. The path from the last link to the first beat has a fixed length, so that
bound has no margin.

Case L1 (``last_nodes``) builds bank 3 so that a get reads all of its nodes and
the last one twice: nodes of heights 5, 5, 5, 4, 3, 2, 1 and 5 in key order,
each set through ``HEIGHT_SEED`` (h - 1 pairs of zero bits from bit 0 up give
height h), and a get of a key between the last two. It is answered in 40 cycles
against a bound of 43, once from context 0 and once from context 5, while five
reserved commands hold the other contexts with their responses waiting. The puts
of height 5 above nodes of height 5 that build it meet the put bound less its
margin as well.

Run times
---------

The figures below are from signoff's bench check (``signoff run
signoff/memtable_engine.toml --only bench,coverage,mutants``, output in
``build/signoff_mutants_after``) on the RTL of commit d5579c4, at 1,072 ps.
Seconds are Verilator's wall time of each run. Signoff measured 2.97 s of
simulation for all twelve runs together, and ``bench_cycles_per_op`` is 15.99.

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Cycles
     - Seconds
   * - workload
     - ``+test=workload +seed=1``
     - 52,536
     - 0.44
   * - ordering
     - ``+test=ordering +seed=2``
     - 39,756
     - 0.21
   * - gap
     - ``+test=gap +seed=3``
     - 61,768
     - 0.29
   * - last_nodes
     - ``+test=last_nodes +seed=4``
     - 47,965
     - 0.24
   * - rotation
     - ``+test=rotation +seed=5``
     - 67,527
     - 0.33
   * - full
     - ``+test=full +seed=6``
     - 56,025
     - 0.42
   * - stalls
     - ``+test=stalls +seed=7``
     - 25,792
     - 0.12
   * - apb
     - ``+test=apb +seed=8``
     - 7,648
     - 0.05
   * - core_reset
     - ``+test=core_reset +seed=9``
     - 58,357
     - 0.28
   * - apb_reset
     - ``+test=apb_reset +seed=10``
     - 8,562
     - 0.04
   * - resets
     - ``+test=resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11``
     - 49,019
     - 0.33
   * - random
     - ``+test=random +seed=12``
     - 34,934
     - 0.22

The resets run starts every variable at a random value (the Verilator
plusargs), and passes from that start.

Coverage and mutants
--------------------

Signoff's coverage check (``--only coverage``, RTL of commit d5579c4)
reaches 100% of lines (1,015 of 1,015) and 99.75% of branches (404 of 405).
The branch not taken is the false arm of ``if (!page_full[write_page])`` in
``flush_unit``. The writer would have to turn to a page that the reader still
holds, and it cannot: ``flush_space`` holds the banks' reads 24 entries before
the write page is full, and the last page of a 511-entry run holds 63 entries.

Signoff's mutants check (``--only mutants``, same RTL) draws 30 mutants over all
modules (one more proved equivalent and replaced) and 20 in control logic,
against bars of 26 and 14. Before the latency bounds it caught 27 and 16 of them
(output in ``build/signoff_final``), and with them it catches 28 and 18
(``build/signoff_mutants_after``). Three former survivors are caught, each by the
``last_nodes`` run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Failing check
   * - 11
     - ``unlinked[8]`` of the bank manager read inverted, so a bank freezes up
       to one cycle late
     - first beat of bank 1 not offered 202 cycles after the last response of
       its puts (round 1)
   * - 105
     - ``bound_node`` of context 5 of bank 3 not updated after a step
     - the get of case L1 from context 5 not answered within 43 cycles
   * - 106
     - ``current_pointers`` of context 0 of bank 3 not updated after a step
     - the get of case L1 from context 0 not answered within 43 cycles

The four survivors change no port behaviour that the interface fixes:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run fails
   * - 13
     - bit 1 of ``done & after_last`` stuck at 0 in the response port
     - It matters only when context 0 was answered last and contexts 0 and 1
       finish in the same cycle: context 0 then goes first instead of context 1,
       and the other result leaves one response (two cycles) later. Responses
       may leave in any order. A bound on how long a finished result waits
       cannot see it either, because the moment a result finishes is not
       visible at the port, and a bound that the port can judge allows two
       cycles for every response ahead, as the idle bound does. Only the exact
       round-robin order of contexts would show it, and which context a command
       takes is not part of the interface.
   * - 21
     - the reset of the ``run_done`` relay of bank 0 lost
     - The relay copies a flush unit that is itself in reset, and the bank
       manager that reads it is in reset at the same time. The reset checks
       catch it.
   * - 94
     - reset value of a valid bit that bank 3 sends to bank 2's relay inverted
     - The spurious valid is sent while the reset holds its readers, and at
       most one step of it outlives the reset. It can only reach a context
       that waits for bank 3, which no context does after a reset. The reset
       checks catch it.
   * - 102
     - ``owed`` of context 3 of bank 0 set by a reset or clear
     - The bank sends the owed result in the first free cycle after the clear,
       before any context can be dispatched to the bank again, and the merge
       drops it. The reset checks catch it.

These figures are those of commit d5579c4 at 1,072 ps. The sections Release
1.1 and Release 1.2 give those of the later releases, and of the speed grade
8533 in CI.

The reset checks cannot count in signoff. Its design check fails a bench that
reaches inside the design (``bench/inside``, which a ``bind`` in the bench's
files trips), and its mutants check simulates each mutant on a netlist that Yosys
has flattened, where no unit is left to bind to. A run on the RTL cannot tell
itself from a netlist run either: the RTL, gate-level and mutant builds compile
the same bench files with the same defines (``FUNCTIONAL``, ``UNIT_DELAY``) and
the same plusargs, the netlist ahead of the RTL files. So the checks stand in a
file of their own, outside ``design.json``.

Reset checks
------------

``tb/memtable_reset_checks.sv`` binds a checker into every instance of five units
of the RTL. Each looks at the edge after a reset has been seen and requires these
to be clear:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clear after a reset
   * - ``relay_register``
     - the output
   * - ``memtable_bank``
     - the valid bits of the broadcast, result and flush relays, the space
       level, and the bank's own result and flush entry
   * - ``bank_context_store``
     - owed results and puts waiting for the link token, also after a CLEAR
   * - ``result_merge``
     - done contexts and pending banks
   * - ``bank_manager``
     - the message valid bit and the east clock enable

The file is compiled after the bench top, with the RTL and the macro models. With
it, all twelve runs passed in Verilator from zero, one and random starts
(``+verilator+rand+reset+0``, ``1`` and ``2``), and in the four-state simulator
with the kit's sequential cell models, as for the four-state check. On copies of
the RTL with mutants 21, 94 and 102 put in by hand, the ``apb`` run failed with
``a_relay_cleared`` on ``u_run_done_relay_0``, ``a_outputs_cleared`` on
``u_bank_3`` (result valid 1) and ``a_contexts_cleared`` on
``u_bank_0.u_context_store`` (owed ``001000``). Mutants 94 and 102 failed from
every start. Mutant 21 shows only when the relay's input holds a 1 at the reset,
so it failed from a start with ones and, as an unknown output, in the four-state
simulator, and passed from zeros.

``make reset-checks`` runs all twelve runs with the checks in the four-state
simulator (about 30 s), and ``make signoff`` and CI run it. It passed on the
RTL, and with the copy of mutant 94 in place of ``rtl/`` every run of release
1.2's bench failed, the ``resets`` run with ``a_outputs_cleared`` on
``u_bank_3``.

Four-state check
----------------

``tests/xcheck_tb.sv`` starts the engine from unknown state in the four-state
simulator, holds both resets for their minimum lengths, then sends a put, a
get and an APB read. It fails if ``cmd_ready``, ``rsp_valid``,
``flush_tvalid``, ``flush_tlast``, ``apb_pready`` or ``apb_pslverr`` is
unknown at any clock edge from the last reset cycle on, or if the two
responses and the APB completion do not arrive. It runs ``clk`` at 1.072 ns.
It passed on the RTL, and failed as intended on a copy whose response valid
register had lost its reset.

Release 1.1: the FILL register
------------------------------

Release 1.1 added the read-only register ``FILL`` (Memtable engine interface,
section APB port). The bench in ``tb/`` carries its checks directly, as part of
release 1.2's bench. In release 1.1 they were a patch applied to a copy of the
1.0 sources.

- The reference model predicts ``FILL`` as a set of values, since the interface
  lets it lag the accepted puts and deletes by the command in the engine's input
  register and lets a read return the count of any ``clk`` cycle between the
  start of the access and ``apb_pready``. Every ``clk`` cycle of an access adds
  the values that the model allows in that cycle, and the read must give one of
  them with bits [31:9] at 0 and no error. Until a filling gives out its first
  node, the model still allows the filling before it: 511 until it froze, 0 from
  then on.
- The existing runs read ``FILL`` where it changes; no run was added. The
  ``last_nodes``, ``rotation``, ``full`` and ``stalls`` runs read it over and over
  (every 20 cycles) from a thread of their own while bank fillings complete,
  freeze and rotate, and fail if no read showed 511 where the last nodes were
  given out. The ``full`` run reads it while a put waits for an empty bank and
  after that put is answered. The ``apb`` run reads its reset value, reads it
  with ``apb_paddr[1:0]`` set, writes it twice (with and without entries in the
  bank) and expects ``apb_pslverr`` and no change, and reads it around
  ``SEQUENCE_HIGH`` loads, the refused load and the carry. The reset runs read
  it before and after each reset and expect the reset's error response during
  the core reset.
- The unlisted-address check reads and writes eight addresses. In 1.0 they
  began at 0x024; in 1.1, 0x024 is ``FILL`` and the list takes 0x034, the next
  free address after 0x030, in its place.

Each run prints its count of ``FILL`` reads. In the sign-off command's bench,
coverage and mutants checks of release 1.1 (commit 6b5fe06), all 16 bench
items passed, and the runs printed:

.. list-table::
   :header-rows: 1

   * - Run
     - ``FILL`` reads
     - at 511
     - at 0 after a bank filled
   * - ``rotation``
     - 1,012
     - 8
     - 27
   * - ``stalls``
     - 376
     - 2
     - 0
   * - ``full``
     - 77
     - 0
     - 2
   * - ``last_nodes``
     - 17
     - 4
     - 6
   * - ``random``
     - 11
     - 0
     - 0
   * - ``apb``
     - 10
     - 0
     - 0
   * - ``core_reset``
     - 7
     - 0
     - 0
   * - ``resets``
     - 6
     - 0
     - 0
   * - ``workload``, ``ordering``, ``gap``, ``apb_reset``
     - 0
     - 0
     - 0

The same run's coverage check reached 100% of lines (1,018 of 1,018) and
99.75% of branches (405 of 406, the same ``flush_unit`` branch as in 1.0), and
the mutants check caught 28 of 30 mutants over all modules (one more proved
equivalent and replaced) and 18 of 20 in control logic, against bars of 85% and
70%. The survivors over the two draws are mutants 13, 21, 94 and 102, the same
as in 1.0 (see Coverage and mutants). ``make reset-checks`` on the sources of
1.1 passed all twelve runs in a development build, and again in release 1.1's
run 14.

Seen to fail: the bench with these checks on the 1.0 RTL failed 9 of its 12
runs in a development build, each at a read of ``FILL`` (0x024 answers with an
error in 1.0), and the 1.0 bench on the 1.1 RTL failed its unlisted-address
check at 0x024.

Weaknesses of these checks:

- No mutant of either draw fell in the ``FILL`` read path (the mutants list of
  the run above has none in the APB bridge's ``FILL`` case or in the bank
  manager's count output), so its catch rate is not measured by mutants. The
  ``apb`` run fails on a wrong read value or a missing error, as the runs on the
  1.0 RTL showed.
- Before the model has seen the first node of a new filling, it allows both 511
  and 0 for the filling before it, so a ``FILL`` that returned to 0 late, or
  early, by up to that point is not caught.
- A read's window of allowed values can span up to one ``apb_clk`` period more
  than the access itself, since the window opens when the bench starts the
  access.

Release 1.2: NEARLY_FULL
------------------------

Release 1.2 added ``FILL`` bit 31, ``NEARLY_FULL`` (Memtable engine
interface, section APB port). The bench in ``tb/`` carries these checks
directly as well, and they are the last change to the bench before it was
locked. In release 1.2 they were a patch applied, after release 1.1's, to a
copy of the sources.

- The reference model predicts bit 31 from the same set of counts that release
  1.1 allows for a read: 1 for a count of 448 or more, 0 below it. A read must
  give a count from the set, a bit 31 that some count of the set allows, and
  bits [30:9] at 0. Its bit 31 must also match the count that the same read
  returns, so where the set spans the step a read may return 447 with the bit
  at 0 or 448 with it at 1, and nothing else.
- The ``last_nodes`` run waits for a quiet engine at 447 and at 448 nodes in
  each of its three rounds. At each point it reads ``FILL``, writes it (all ones
  at 447, zero at 448), expects ``apb_pslverr``, and reads it again for the same
  value. Its reads at 511 while the round's last two puts link, and at 0 once the
  round's bank has frozen, fall on the two sides of the freeze. The run fails
  with ``testbench: case NEARLY_FULL step not reached`` if no read showed 447 or
  none showed 448, and with ``case NEARLY_FULL freeze not reached`` if no read
  showed 0 while the active bank was full, beside release 1.1's check for a
  read at 511.
- The ``core_reset`` run fills a bank to 448 nodes, reads ``FILL`` with bit 31
  set, applies a core reset and expects 0 with the bit clear. The ``apb`` run's
  write to ``FILL`` now sets bit 31 as well (0x800001FF).

No run was added. Each run prints a second line of counts, the reads at 447,
at 448 and at 0 while the active bank was full. In the sign-off command's lock,
design, bench, coverage and mutants checks of release 1.2's sources, all 16
bench items passed, and the runs with such reads printed:

.. list-table::
   :header-rows: 1

   * - Run
     - at 447
     - at 448
     - at 511
     - at 0 while full
   * - ``last_nodes``
     - 6
     - 6
     - 4
     - 6
   * - ``rotation``
     - 1
     - 3
     - 8
     - 27
   * - ``stalls``
     - 0
     - 1
     - 2
     - 0
   * - ``core_reset``
     - 0
     - 1
     - 0
     - 0
   * - ``full``
     - 0
     - 0
     - 0
     - 1

The other seven runs made no such read. The ``core_reset`` run grew from 60,241
to 68,851 cycles with its new case, and ``last_nodes`` takes 50,232 cycles.
``bench_cycles_per_op`` stays at 15.99.

The same sign-off reached 100% of lines (1,018 of 1,018) and 99.75% of branches
(405 of 406, the ``flush_unit`` branch of 1.0). The mutants check caught 28 of
30 mutants over all modules (one more proved equivalent and replaced) and 18 of
20 in control logic, against bars of 85% and 70%. The survivors are mutants 13,
21, 94 and 102, as in 1.0 and 1.1 (see Coverage and mutants).

On the sources of the speed grade 8533, ``make ci`` on a clean clone of commit
fcae346 ran the sign-off command's lock, design, bench, coverage and mutants
checks of the 8533 configuration, with the bench at 937.5 ps. The bench check
passed 16 of 16 items, the coverage check 3 of 3 and the mutants check 2 of 2.
The line, branch and mutant counts of that run are not given here. Its
four-state check and reset checks still ran the core clock at 1,072 ps (the
bench's default, and a half period of 0.536 ns in the four-state bench). Both
now take 937.5 ps, and at that period the four-state check passed and the
reset checks failed 0 of 12 runs, in a development build of commit a4f9949
with these two changes.

The mutants check of CI on commit d03b5fb passed with three survivors: 21 and
94, as in the releases before, and 103, which holds the APB bridge's core-side
reset to the reset root alone, so that the bridge leaves reset two cycles
before the registers of the west strip. The bench cannot see it, since no APB
access falls in those two cycles, and the reset checks did not either (0 of
12 runs failed with it put in by hand). The reset checks now hold the bridge
in reset whenever the west strip is, and let no access reach the registers
then (``memtable_engine_reset_check``). With mutant 103 in, all 12 runs
failed; without it, none did. ``tests/cases/bridge_reset_early.patch`` is that
mutant as a fault entry of the 8533 configuration.

The release run of 2.0 (run 24 in the run records, commit 0120331) ran the
sign-off command's mutants check on the 8533 sources with the port mends: 28
of 30 mutants caught over all modules (one more proved equivalent) and 17 of
20 in control logic, against bars of 85% and 70%. Its survivors are mutants
13, 20, 94, 102 and 103. Mutant 20 is the lost reset of bank 0's ``run_done``
relay, which the draws before the mends numbered 21; the other four keep
their numbers and changes. 20, 94, 102 and 103 are caught by the reset checks,
which the mutants check does not run, and 13 only reorders two results that
finish in the same cycle.

Seen to fail: ``tests/cases/nearly_full_threshold.patch`` makes ``NEARLY_FULL``
take count bits [8:7] only, so that it rises at 384 nodes. It patches
``rtl/control_registers.sv``, and the 8533 configuration lists it as a fault
that the bench check must catch. CI does not run the faults check. As a fault
of release 1.2's configuration, on the patched copy of that release, it was
caught by the faults check of run 16 (``last_nodes``, seed 4, at cycle 8,832).
Before that we built the bench by hand on a copy with the patch applied, in
Verilator with the kit's sequential cell models, and three runs failed:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycle
     - Message
   * - ``last_nodes``
     - 8,832
     - ``last nodes, round 0, 447 nodes: read of FILL gave 800001bf error 0,
       expected count 447 with NEARLY_FULL 0``
   * - ``rotation``
     - 10,184
     - ``rotation: read of FILL gave 80000181 error 0, expected count 384 to 388
       with NEARLY_FULL 0``
   * - ``stalls``
     - 14,233
     - ``random stalls: read of FILL gave 80000180 error 0, expected count 384
       with NEARLY_FULL 0``

The other nine runs passed on that copy.

Weaknesses of these checks:

- No mutant of either draw fell in the ``NEARLY_FULL`` logic or the ``FILL``
  read path, so the mutant figures above say nothing about the new checks. The
  threshold fault is the only evidence that they fail.
- The check that bit 31 matches its own read's count fails on its own only when
  a read's set of counts spans the step. The threshold fault failed on the set
  first, so we have not seen that check fail. A bit that lagged its count by a
  cycle would show only in such a read, and the runs reach one only by chance,
  in the background reads of ``rotation`` and ``stalls``.
- The reads on both sides of the step in ``last_nodes`` are taken on a quiet
  engine. Under traffic the step is seen only by the background reads counted
  above.
- Release 1.1's allowance around a freeze still holds: until the next filling
  gives out its first node, both 511 and 0 are allowed, so a bit that fell early
  together with the count is not caught.

Release 2.0: core reset and sequence end
----------------------------------------

Release 2.0 changes the ports at a core reset and at the end of the sequence
range (Memtable engine interface, sections Resets and Sequence numbers). The
bench follows both.

- After ``rst_n`` falls, a command or response may still move at the first two
  ``clk`` edges and a beat at the first three. The reset rule therefore judges
  ``cmd_ready`` and ``rsp_valid`` from the third edge and ``flush_tvalid`` from
  the fourth, since an edge shows what the one before it left. Transfers at the
  earlier edges are ignored, because the engine drops them with everything else
  in flight. The port edges rule samples the outputs an eighth of a cycle after
  every rising edge and again 5 ps before the next, so an output that falls
  with ``rst_n`` is caught in any run whose core reset meets one of them high.
  No sample is taken at an edge, so the rule does not depend on the order of
  events within a time step.
- The model's counter stops once it has given out 2^48 - 1. A later put or
  delete is counted in ``PUT_COUNT``, must answer error with locator 0 and
  sequence 0, and takes no node, so no get, ``FILL`` read or run sees it.
  ``SEQUENCE_LOW`` and ``SEQUENCE_HIGH`` must then read 0. A ``SEQUENCE_HIGH``
  load that is taken, or a core reset, starts a new range. Such a put is
  handled like a reserved command and leaves the height generator alone, so the
  model does not advance ``HEIGHT_SEED`` for it, and the register is checked at
  every quiet point as before.

The tests of both changes are phases of two existing runs, so ``design.json``
keeps its twelve runs and seeds. Every phase sets its name, which a failure
prints.

.. list-table::
   :header-rows: 1

   * - Run
     - Phases
     - What they do and check
   * - ``apb``
     - "last three sequences" to "new range", right after phase "sequence
       load", while every bank is still empty
     - Loads 0xFFFF_FFFF_FFFD and puts K0, K1 and K2 (locators 1, 2 and 3),
       each answered before the next. They must be written with sequences
       0xFFFF_FFFF_FFFD to 0xFFFF_FFFF_FFFF, and a get of K0 at snapshot
       0xFFFF_FFFF_FFFF must find locator 1. A put of K3 (locator 4) must then
       answer error and leave ``HEIGHT_SEED`` as it read just before the put,
       both sequence registers must read 0, and gets of K0 to K3 at that
       snapshot must answer found 1, 2 and 3 with their own sequences, and
       absent. Then a put of K0 and a delete of K1 past the end, each with a
       get of its key accepted while it is in flight, which must still find the
       old entry. A ``SEQUENCE_HIGH`` write is refused while the bank holds
       entries and a put after it still errs. After a core reset a put is
       written with sequence 1. Last, bank 0 is filled with 511 puts and
       deletes up to 2^48 - 1 while ``FLUSH_PAUSE`` is set. A put past the end
       leaves ``FILL`` at 0, the load is refused while the bank is frozen, and
       once its run is handed over a load of 0x2_0000_0100 is taken and the
       next put is given that sequence.
   * - ``core_reset``
     - "outputs high for a reset 0.05 of a cycle after an edge", "reset 0.05
       of a cycle after an edge" and the same for four more points, then
       "after the resets between edges", ahead of the mid-traffic reset
     - Five rounds. Each fills bank 0 so that its run offers the first beat
       with ``flush_tready`` low, holds a get's response with ``rsp_ready``
       low and leaves ``cmd_ready`` high, then lowers ``rst_n`` 0.05, 0.3,
       0.55, 0.8 or 0.97 of a cycle after a rising edge. The three outputs must
       be high 5 ps before the fall, 5 ps after it and 5 ps before the next
       edge. ``cmd_ready`` and ``rsp_valid`` must be low 5 ps before the third
       edge, and all three 5 ps before the fourth and fifth. After 64 cycles
       of reset the counters, ``STATUS`` and ``FILL`` must read their reset
       values. Then a run of 511 puts and deletes with gets, under response
       and stream stalls.

Each round prints what the first four edges left. With the RTL of 2.0 it was
``111 001 000 000`` (``cmd_ready``, ``rsp_valid``, ``flush_tvalid``) in all
five rounds.

We ran the twelve runs in the four-state simulator as ``make reset-checks``
runs them, with its file list including the reset checks, each run's plusargs
and ``+period_ns=0.9375``. The RTL and macro models were those of 2.0 and those
of commit 81aad28, which has neither change, with the bench of 2.0 on both.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 81aad28
     - RTL of 2.0
   * - ``workload``, ``ordering``, ``gap``, ``last_nodes``, ``rotation``,
       ``full``, ``stalls``, ``apb_reset``, ``random``
     - pass
     - pass
   * - ``apb``
     - fail in phase "put past the end", put of K3 answered written with
       sequence 0
     - pass
   * - ``core_reset``
     - fail in phase "reset 0.05 of a cycle after an edge", outputs ``111``
       5 ps before the fall and ``000`` 5 ps after it
     - pass
   * - ``resets``
     - fail, port edges (``100`` to ``000``) in phase "core reset 0 cycles
       into a write"
     - pass

The two failures on 81aad28 read::

   BENCH FAIL test=apb cycle=6737 time=6318837 phase 'put past the end': put tag 89bd key 1040390a41089eb809c4fc9d5d2cbe58 locator 00000004 accepted at cycle 6716 answered written locator 00000004 sequence 0, expected error locator 00000000 sequence 0
   BENCH FAIL test=core_reset cycle=10497 time=9846650 phase 'reset 0.05 of a cycle after an edge': cmd_ready, rsp_valid and flush_tvalid 111 before rst_n fell, 000 just after, 000 before the edge

With ``+keep_going``, ``apb`` on 81aad28 also showed ``HEIGHT_SEED`` moved by
the put past the end (0x6E68 against 0xD36E), ``SEQUENCE_LOW`` at 1 after the
wrap, absent for K0, K1 and K2, found for K3 with sequence 0 and ``FILL``
counting the put past the end. ``core_reset`` showed all three outputs low 5 ps
after the fall in each of the five rounds, and the port edges rule failed as
well in the last four and at the later core resets of the run. The ``random``
run passes on 81aad28 because its core reset fell while all three outputs were
low. Release 1.2's bench on the RTL of 2.0 failed ``apb``, ``core_reset`` and
``resets`` with ``cmd_ready 1`` at an edge while ``rst_n`` was low, and passed
the other nine.

The tightened reset rule was tried on two copies of the RTL of 2.0. With
``core_ready`` one edge late, ``cmd_ready`` stayed high at the third edge and
``apb``, ``core_reset`` and ``resets`` failed with ``cmd_ready 1 ... at edge
3 after rst_n fell``. With ``east_ready`` one edge late, ``core_reset`` failed
with ``flush_tvalid 1 at edge 4``.

On the RTL of 2.0, ``make xcheck`` passed and ``make reset-checks`` failed 0 of
12 runs, in about 30 s. The two runs that took the new phases are longer than in the
table of Run times:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, four-state simulator
     - Seconds
   * - ``apb``
     - 27,323
     - 1.5
   * - ``core_reset``
     - 139,764
     - 5.2

In Verilator the two groups of phases took 0.2 s and 0.8 s when each ran
alone. Signoff's bench check built this bench in Verilator in run 23 and
passed 16 of 16 items, with 9.3 s of simulation for the twelve runs and 15.7
cycles per operation, and its coverage check read 100% of lines and 99.757%
of branches.

Weaknesses of these checks:

- The port edges rule takes a change in the first eighth of a cycle after an
  edge for that edge's own. The rounds of ``core_reset`` sample around the fall
  itself, and the first round drops ``rst_n`` inside that eighth.
- Transfers at the first edges after the fall are not offered in those rounds
  and are ignored elsewhere. A response to a dropped command that left after
  the reset would still fail, as a tag not in flight.
- After ``rst_n`` rises, ``cmd_ready`` is only required high by the ninth
  edge, since the bench cannot tell when the core has left reset.
- The sequence end is reached only from loads. A get's bound at the end is
  checked on a quiet engine and behind a write past the end, never under load.
- On gate-level netlists these phases ran only inside the sign-off's gatesim
  check of run 24 (24 of 24 items passed), with no delays.

Not checked
-----------

- Scan: ``scan_en`` is held at 0 and ``scan_out`` is not observed. The scan
  shift simulation is a separate script.
- ``HEIGHT_SEED`` is checked at quiet points only. Heights themselves and the
  p = 1/4 distribution are not visible at the ports.
- Response order, which the interface leaves free, and latency beyond the idle
  bounds: under load, contexts share each bank's pipeline and the response
  port, and no bound is checked. The workload run reports cycles per operation
  but does not judge it. Mutant 13 changes only the order of two results that
  finish in the same cycle.
- Reset of registers that no port shows while the units are in reset (mutants
  21, 94 and 102), and the APB bridge leaving reset before the west strip
  (mutant 103). The reset checks see them, outside signoff.
- The moment a draining bank is emptied. The interface says a bank becomes
  empty once every get that was searching it "has answered". The RTL empties
  it once each of those gets has its result from that bank, which can be a
  few cycles before the get's response leaves, and case M4 saw the waiting
  put answered 5 cycles before the last get. The bench checks the answers,
  which are right either way, and not this order.
- ``STATUS`` is checked only in quiet states. The active-bank field is not
  checked while no bank is active, nor the state of a bank whose run may have
  started (frozen or flushing both pass).
- The bank-empty condition for a sequence load is checked at quiet points only,
  where a released bank has drained.
- Counters are checked exactly when quiet and between bounds during traffic,
  never near their 2^32 wrap. The sequence counter reaches its end only from
  loads near it, in the ``apb`` run.
- The exact cycle of the core's exit from reset is not observed, only the
  bound of 8 cycles.
