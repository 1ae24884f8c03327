Design review
=============

The plan was read against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Nothing was run
for the review itself. Each fault found is listed below with the change made to
the plan and the test or run that covers it. The bench runs are named as in the
specification, section Verification. A later change to the architecture gets
the same treatment and a new row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two puts record the same gap (P, S), for example keys 27 and 25 between
       10 and 30, or one key twice with sequences 10 and 11. The first links.
       The second had written its record with next = S and then sets P.next to
       itself, so the first put's node drops out of every level and out of the
       flushed run.
     - high
     - A put takes its bank's link token before it writes its record. Under the
       token it reads each recorded predecessor again, steps right while the
       next node sorts ahead of it, writes its record with the successors it
       found and links bottom-up.
     - Pipeline model with two puts in one gap in both link orders; bench run
       ``gap``.
   * - R2
     - Puts of K with sequences 10 and 11 are in flight when a get of K with
       snapshot 10 is accepted. An in-flight match that keeps only the newest
       entry (11) drops it for being above the bound, and the search has
       already passed K before 10 links, so the get answers absent. A delete in
       flight was not matched at all, and the match had 8 entries where up to
       10 contexts are allowed.
     - high
     - The get is matched against every put and delete context in flight
       (``NUM_CONTEXTS`` entries) and keeps the highest sequence at or below its
       bound as a fifth candidate for the merge.
     - Message model; bench run ``ordering``.
   * - R3
     - A put with a long search takes node 510 and a put with a short search
       takes node 511 and links first. Freezing on "all nodes allocated and the
       last put linked" starts the flush while node 510 is still splicing, and
       the walk passes its key before it links. The run then has 510 entries
       although the put was answered "written".
     - medium
     - A bank freezes only when all 511 nodes are allocated and its count of
       allocated but unlinked puts is zero.
     - Message model; bench run ``last_nodes``.
   * - R4
     - With ``scan_en`` held at 0 in the flow, no shift path gets hold repair.
       With it held at 1, the timer passes no edge through the clock gates. At
       FF a scan hop (clock-to-QN about 32 ps against up to 28 ps of SI hold,
       plus 10 ps of uncertainty) fails with 20 ps of clock skew.
     - medium
     - The flow's constraints leave ``scan_en`` free so that repair sees both
       kinds of path. Only the sign-off mode files set it by case analysis.
       Chains are stitched by location within each clock.
     - Sign-off slack in ``shift`` at FF; scan shift simulation of every chain
       on the routed netlist.
   * - R5
     - A core reset at beat 300 of a run drops ``flush_tvalid`` without
       ``flush_tlast``. The DRAM writer is not reset with the engine, so the next
       run's 511 beats join the cut run into one packet of 811 beats.
     - medium
     - Bit 210 of the flush beat marks the first entry of a run. The interface
       and the integration notes tell the receiver to drop an open packet when
       a first entry arrives.
     - Bench run ``core_reset`` (reset at the first, a middle and the last beat
       of a run).
   * - R6
     - The 80 ps skew target covers SRAM clock pins and flops together. The lead
       an SRAM needs for its 50 ps hold at FF, clock gates on some branches
       only, and tap subtrees built apart add up to 60 to 100 ps.
     - high
     - One clock-gate stage for every sink at the same tree level, with
       always-enabled gates on groups that are never gated. The gated nets are
       listed to the tree builder. The skew budget is written down (SRAM lead
       20 ps, gate residual 25 ps, trunk 20 ps, leaf 15 ps) and the lead is
       reported as a figure.
     - Clock report from the routed database at SS and FF.
   * - R7
     - One leaf net carrying an SRAM clock pin (about 25 fF), its 128 capture
       flops (about 60 fF) and 200 um of wire (about 30 fF) has about 69 ps of
       clock slew at TT from a BUFx24, over the 60 ps limit.
     - medium
     - The SRAM clock pins are taken off the net before the tree is built and
       driven from the parent of the leaves that clock their registers.
     - Sign-off clocks check (clock slew); clock report.
   * - R8
     - A search at 511 entries takes about 16 reads rather than 12, and a put
       about 19 issue slots, so the active bank is about 75% busy at one
       operation per 24 cycles. The per-bank context copies give 16,000 to
       21,000 flops, so the core is nearer 365 by 182 um.
     - low
     - Figures corrected in the plan. The model and the workload run confirm
       the throughput, and the first synthesis fixes the outline.
     - Bench run ``workload`` (``FIGURE cycles_per_op``); first synthesis in the
       run records.
   * - R9
     - Key K has locator A in an older DRAM run and locator B in bank 0, which
       is being flushed. The DRAM writer takes the last beat into its input
       queue, bank 0 stops being searchable at that handshake, and a get of K
       accepted just after answers absent. The host looks in the older runs
       before the new run is listed and finds A.
     - high
     - The DRAM writer holds ``flush_tready`` low on the last beat of a run
       until the whole run is visible to the host's lookups. The interface and
       the integration notes state the rule.
     - Bench run ``rotation``, whose sink holds the last beat and checks gets
       around the handshake.

Release 1.1 adds the ``FILL`` register by ECO and seeds spare cells. The
findings of the release 1.0 review that bear on its views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - The integration notes said that the abstract's obstruction covers the
       pin shapes and that no chip router was tried, while the abstract check
       was described as leaving the obstruction open near each pin. A chip
       whose router cannot reach a pin under the obstruction cannot connect
       the block.
     - high
     - A trial top of four copies 20 um apart is routed to every signal pin of
       one copy. The router reaches each pin from outside along its own track,
       so no opening is needed, and the notes and the check's description now
       agree.
     - ``make pin-access`` on the 1.0 views (run 11) and on the 1.1 views in
       the release run of 1.1 (run 14).
   * - R11
     - The README's targets table for release 1.0 gave the figures of run 09
       and said that run 10 gave equal ones, so a reader could not see the
       released run's own figures.
     - low
     - The table of each release comes from that release's own run.
     - Run 14 and the README's table for release 1.1.
   * - R12
     - The integration notes did not say what changes for the chip from one
       release to the next, so an integrator had to compare views to learn
       which arcs moved.
     - medium
     - The notes list the views that changed from 1.0 to 1.1, the arcs and
       latencies that moved and by how much, and what did not move.
     - Integration notes, section Release 1.1; run 14.
   * - R13
     - The findings of the 1.0 review were not in this table.
     - low
     - They are rows R10 to R13.
     - This table.
   * - R14
     - The plan of release 1.2 bounded the clock sinks and arcs against 1.0,
       so 1.1's coupling (68 sinks up to 3.4 ps later, ``rsp_data[36]``
       13 ps later) would have counted against the metal-only change, and
       mending it would have rerouted 1.1's nets.
     - medium
     - 1.2's sinks are held within 1 ps and its arcs within 2 ps of 1.1's
       (``make eco12-clock-change``, ``eco12-view-change``); 1.1's coupling
       stays as released and listed.
     - Run 16, the release run of 1.2: sinks within 0.05 ps and arcs within
       1.79 ps of 1.1's. The bounds failed once on 1.0 against 1.1 (102 sinks
       over 1 ps, ``rsp_data[36]`` +13 ps), and the sink bound again in the
       fault entry ``sink_latency_shifted`` of run 16.
   * - R15
     - The 1.1 route held only the clock nets, so the router moved 108 nets
       that the change did not touch.
     - high
     - The 1.2 route holds every other net as special wiring. A net that
       only gained pins keeps its wiring and gets a tap net from the new pins
       to its nearest old pin, so its wires are never taken up, and the route
       comparison fails on any rerouted net outside the change's list
       (``--listed-only``).
     - Run 16: 20 base nets rerouted, all listed, no clock net; the frozen
       check's nets rerouted 29, the nets whose pins changed. The option failed
       once on 1.0 against 1.1 (108 nets) and in the fault entry
       ``unlisted_net_rerouted`` of run 16.
   * - R16
     - The build applied every ``eco/*.patch`` in sorted order, so a later
       release's patches would have entered 1.1's copy and broken its
       reference.
     - high
     - 1.1's patch list names its two patches; 1.2's stand in ``eco/1_2/``
       and apply after them in a copy of their own.
     - The rebuilt 1.1 layout equals its reference in run 16 (``make
       eco12-base``, from a fresh clone).
   * - R17
     - The clock, arc and route comparisons printed findings and exited 0,
       so no bound could fail a release.
     - medium
     - Each takes a bound or a list and exits non-zero beyond it; the mask
       comparison fails on any layer outside M1 to M4 and V0 to V3. Each has
       a fault entry in the 1.2 sign-off configuration.
     - Each failed once on 1.0 against 1.1, and the fault entries
       ``sink_latency_shifted``, ``unlisted_net_rerouted`` and
       ``held_layer_shape_added`` were caught in run 16.
   * - R18
     - The logic-difference script named every new cell ``eco_fill_*``, the
       names of 1.1's cells, so a second change would have joined base cells.
     - high
     - Each release gives its own prefix (``eco_nearly_full`` for 1.2), and
       the script stops on any cell or net name that the base already has.
     - With the prefix ``eco_fill`` against 1.1's netlist the script stopped,
       naming ``eco_fill_0`` and seven more; with its own prefix it passed.
   * - R19
     - Plan changes made while building the 1.2 route. The first runs with
       clock keep-outs over the whole die spent 20 minutes in set-up, and a
       router top layer of M4 took up and rerouted the seven changed nets
       that have wires on M5 and above.
     - medium
     - Keep-outs stand only in the change's region (10 um round the changed
       pins) and leave 0.5 um round every cell of a changed net, so spacing
       from clock wires is not held inside those windows. Nets that gained
       pins are routed by taps (R15), so the top layer is M4. Two old pins
       that a tap could not reach cleanly are excluded by a listed file.
     - ``make eco12-clock-spacing`` on run 16's layout: 5 of 806 new wire
       pieces lie on the track next to a clock wire (18 nm on M3, 24 nm on
       M4), all inside the windows; no clock sink moved by more than
       0.05 ps.
   * - R20
     - Findings of the 1.1 review: the README gave run 13 for the release
       commit of 1.1, whose release run is run 14; the 1.0 table gave run
       09's figures; the fall of shift-mode setup at SS from +120.1 to
       +113.5 ps had no traced cause; CI took 1,291 s against its aim of
       about 20 minutes.
     - low
     - The README names run 14. The 1.0 table says which figures run 10
       recorded, since its build folder is gone. The shift path is traced
       stage by stage in the integration notes (section Release 1.1, Shift-mode
       setup at SS). CI now also runs 1.2's lock, design and bench checks,
       and its time is recorded in run 15.
     - README; integration notes; run 15.
   * - R21
     - ``make signoff`` still built release 1.1 when the 1.2 stages were
       done, and the 1.2 layout's own checks (scan shift, floorplan, area,
       timing model, abstract, pin access) had run only by hand, on the first
       1.2 layout, or not at all.
     - medium
     - ``make signoff`` builds 1.2 and runs every check of our own on the 1.2
       layout and views beside the 1.2 sign-off; ``make signoff-1.1`` keeps
       1.1's recipe as released.
     - Run 16.
   * - R22
     - The kit's tool notes warn that a timing view written in a session with
       several corners loaded gets the slow corner's delays at the fast
       corner, which hides hold misses at the top.
     - medium
     - The views are written one corner a session (``flow/views.tcl`` loads
       only ``VIEW_CORNER``), from constraints without ``set_driving_cell``.
     - Read in the 1.2 views of the development build: ``rsp_data[36]`` clock
       to output starts at 560.6 ps in the SS view and 340.8 ps in the FF view.
   * - R23
     - Finding of the 1.2 release review: the sign-off's lock check was not
       applicable in run 16, because the clone stood where the sign-off
       command found no locked copies. The lock check of the same commit
       passed only in a run of its own, so the release run did not show it.
     - medium
     - The 2.0 release run is made from a clone that stands where the lock
       applies.
     - The lock check of run 24, the 2.0 release run: 3 of 3 items passed.
   * - R24
     - Finding of the 1.2 release review: the README's list of 1.1's weak
       points still said that the fall of shift-mode setup at SS was not
       traced, while the integration notes trace it stage by stage.
     - low
     - The README is corrected to agree with the integration notes.
     - The README's section Release 1.1, from commit a4f9949 on; run 22
       built its commit.
   * - R25
     - Finding of the 1.2 release review: CI took 1,478 s against its aim of
       about 20 minutes.
     - low
     - CI runs only the configuration of the speed grade 8533. The releases
       of the 933 MHz grade build from their release commits outside CI.
     - CI's time in run 24's record: 1,078 s on a clean clone of 0120331,
       beside the layout stages of run 24.

Release 2.0 is the speed grade 8533: release 1.2's block clocked at 937.5 ps
for LPDDR5X-8533 DRAM, with the same ports, pins and outline, and 1.2's cycle
behaviour but at a core reset and at the end of the sequence range (interface
document, sections Resets and Sequence numbers).
Its plan was read in the same way before the work started, and the faults
found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The obvious way to meet a shorter period is another register stage, in
       the traversal step or behind a port. The bench holds the
       interface's latency bounds (the first flush beat within 202 cycles,
       two cycles a bank for the relays), so a stage that adds a cycle the
       bench counts fails it and breaks the interface the controller is
       built to.
     - high
     - No change adds a cycle that the bench counts. The traversal step stays
       three cycles. A ready input with a wide fan-out may get a skid
       register, which adds no latency.
     - The bench on the RTL and the netlists in run 24, the 2.0 release run
       (bench 16 of 16, gate-level 24 of 24, 15.7 cycles per operation); the
       reset checks on the 8533 RTL (0 of 12 runs failed).
   * - H2
     - Folding the 1.1 and 1.2 patches into main's sources makes the patched
       copies fail, since the patches no longer apply, and the flow would
       then build release 1.0 and the ECO bases from 1.2's RTL at 0.9375 ns.
       No release of the 933 MHz grade could be rebuilt as released.
     - high
     - The fold and the targets that build 1.0, 1.1 and 1.2 from their
       release commits land in one change. CI drops the patched copies, and a
       release target in a clone without the releases' history fails and
       says so.
     - Release 1.2's final DEF reproduced by ``make layout-1.2`` from a fresh
       clone of main, in run 17.
   * - H3
     - The crossing and reset bound falls from 1,072 to 937.5 ps in both
       modes. Release 1.0's shift-mode path from the APB write data to
       ``held_low_below[31]`` (+120.1 ps) and 1.2's ``NEARLY_FULL`` read path
       (+67.9 ps) have less slack than the 134.5 ps it loses.
     - medium
     - Both mode files bound the crossings at 937.5 ps, and the crossings
       each way and the ``FILL`` and ``NEARLY_FULL`` read are classes of the
       path report.
     - ``make path-classes`` at placement (run 18) and on the final layout
       (run 22); sign-off slack in ``func`` and ``shift`` in run 22 (crossings
       +128.3 ps, ``FILL`` and ``NEARLY_FULL`` read +233.4 ps).
   * - H4
     - Synthesis driven to 937.5 ps could grow the cells past what the fixed
       outline takes at 53%, and the die is a limit, so the floorplan check
       would fail with no outline to grow into.
     - medium
     - A budget of 12,118 um² for the synthesized cells at the floorplan.
       Synthesis keeps release 1.0's settings with the new period, and timing
       is closed by threshold choice and sizing after placement.
     - The first synthesis of the 8533 grade and the floorplan check (run 18:
       11,280.7 um², 52.80% of the core; run 22: 84 of 84 passed).
   * - H5
     - The bench's twelve runs and their seeds stand in ``design.json``,
       which the lock does not hold, so a run could be dropped or reseeded
       while the bench files stay the same.
     - medium
     - The bench section of ``design.json`` stays release 1.2's.
     - The bench items of run 24, the 2.0 release run: 16 of 16 passed with
       1.2's twelve runs and seeds.
