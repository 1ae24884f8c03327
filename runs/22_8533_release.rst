Run 22: release 2.0
===================

A fresh clone of commit b61e7df, standing where the sign-off command finds
the locked copies, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` from 06:15 UTC on 2026-12-25 (eight threads for the
layout, four jobs for the sign-off command), alone on the machine. The run
ended with exit status 0 in 9,307 s: SIGNOFF PASS with the release bars (30
checks passed; not applicable: frozen, antenna, rebuilt, levels), the lock
check among those passed, and every check of our own passed. It is release
2.0, the speed grade 8533 at 937.5 ps.

Commits after b61e7df change only documents, run records and a measurement
script that the run does not use (``scripts/liberty_arcs``, for the
integration notes' timing-model table).

Layout
------

The layout equals run 21's development build of cd7ed1a stage by stage: the
synthesized netlist (SHA-256 ``1ff2a2e2...``), the placed DEF
(``12f564a9...``) and the final DEF (``83a58f1f2e1a7537...``) are the same
files, so run 21's clock-tree and ECO figures are this run's too. The ECO on
the sign-off command's parasitics of the filled layout read:

.. code-block:: text

   before setup_ss 42.5 hold_ss 33.8 setup_ff 231.9 hold_ff 6.9 electrical_violations 0
   after setup_ss 42.5 hold_ss 43.4 setup_ff 231.9 hold_ff 17.5 nets_rerouted 1367

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 27 s
   * - floorplan, power grid, scan, placement with spares, placed report
     - 77 s
   * - clock tree and its repair
     - 81 s
   * - global and detailed routing, fill
     - 103 s
   * - sign-off extraction of the filled layout for the timing ECO
     - 1,059 s
   * - timing ECO, routed reports in both modes
     - 48 s
   * - GDS
     - 147 s
   * - sign-off extraction of the final layout
     - 998 s
   * - clock report and views (timing models one corner a session)
     - 400 s
   * - checks of our own beside the sign-off (scan shift, floorplan, area,
       timing models, abstract, pins, pin access)
     - about 610 s
   * - sign-off (from 2,943 s); DRC ended 5,674 s and mutants 5,800 s after
       its start, faults then took 536 s
     - 6,340 s
   * - whole run
     - 9,307 s

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  crossings    6 of 6 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 565 s
   PASS  bench        16 of 16 items passed, 1075 s
   PASS  rtl          6 of 6 items passed, 1141 s
   PASS  grid         7 of 7 items passed, 1197 s
   PASS  placement    4 of 4 items passed, 1217 s
   PASS  coverage     3 of 3 items passed, 1218 s
   PASS  power        4 of 4 items passed, 1802 s
   PASS  parasitics   3 of 3 items passed, 2845 s
   PASS  electrical   13 of 13 items passed, 2845 s
   PASS  slack        42 of 42 items passed, 2851 s
   PASS  corners      11 of 11 items passed, 2852 s
   PASS  lvs          7 of 7 items passed, 2910 s
   PASS  macros       11 of 11 items passed, 3071 s
   PASS  ir           2 of 2 items passed, 3107 s
   PASS  exceptions   3 of 3 items passed, 3854 s
   PASS  constrained  19 of 19 items passed, 3854 s
   PASS  clocks       16 of 16 items passed, 3854 s
   PASS  sdc          23 of 23 items passed, 3855 s
   PASS  gatesim      24 of 24 items passed, 3941 s
   PASS  routing      6 of 6 items passed, 4619 s
   PASS  drc          3 of 3 items passed, 5674 s
   PASS  mutants      2 of 2 items passed, 5800 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 536 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS memtable_engine_8533: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check found every figure equal to the ``memtable_engine_8533``
rows of ``runs/signoff.csv`` (run 21's). The mutants check caught 28 of 30
over all modules (one more proved equivalent) and 17 of 20 in control logic;
its survivors are mutants 13, 21, 94, 102 and 103, the same as run 20's, each
listed with the test that catches it or the reason none does in the testbench
document. The DRC deck ran on 152 of the die's 760 windows, as the check
draws them; the 68,842 markers in the 14 rules that stock blocks break too
were not judged. LVS traced metal and vias to the cells' pins, with the SRAMs
as their LEF pins, since the kit has no LVS deck.

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state check and reset checks, at 937.5 ps
     - XCHECK PASS; reset checks 0 of 12 runs failed
   * - clock report on the sign-off parasitics
     - 0 failed: insertion 317.9 ps at SS and 232.3 ps at FF, skew 63.7 and
       51.6 ps, SRAM clock pins included
   * - scan shift through every chain
     - 10 passed, 0 failed
   * - floorplan and scan on the final DEF
     - 84 passed, 0 failed
   * - area
     - 0 failed: hold buffers 4.27% of cell area, SLVT 3,467 of 97,632 cells
       (3.55%)
   * - timing models against the layout
     - 0 failed, worst difference 1.0 ps (``rsp_data[38]``, SS clock to
       output), tolerance 5.0 ps
   * - abstract
     - 15 passed, 0 failed
   * - pins and outline against release 1.2
     - ``PIN CHECK PASS: 755 pins, 768 shapes equal to the reference``
   * - pin access
     - ``PIN ACCESS PASS``

Release 2.0 beside release 1.2
------------------------------

Sign-off figures of this run and of run 16 (release 1.2's release run).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0, run 22
     - 1.2, run 16
   * - clock at SS
     - 937.5 ps
     - 1,072 ps
   * - cycles per operation, workload run
     - 15.7
     - 15.99
   * - line and branch coverage
     - 100%, 99.75%
     - 100%, 99.75%
   * - mutants caught, all and control
     - 93.3%, 85.0%
     - 93.3%, 90.0%
   * - synthesized cells, registers
     - 78,036, 19,469
     - 77,637, 19,469
   * - placed cells, cell area
     - 97,632, 14,446.0 um²
     - 96,828, 14,396.4 um²
   * - wire length, vias
     - 1,024,503 um, 1,058,659
     - 1,025,461 um, 1,065,193
   * - setup slack at SS, functional and shift
     - +42.8 ps, +128.3 ps
     - +67.9 ps, +67.9 ps
   * - hold slack, worst of both modes and all corners
     - +17.6 ps (FF)
     - +18.0 ps
   * - clock latency and skew (sign-off's clocks check, SS)
     - 295.4 ps, 47.7 ps
     - 326.8 ps, 41.7 ps
   * - port skew, clock slew
     - 24.3 ps, 44.9 ps
     - 21.9 ps, 47.4 ps
   * - power at TT on the workload (SRAMs)
     - 121.1 mW (88.8 mW)
     - 113.6 mW (85.0 mW)
   * - energy of the workload run
     - 5,815.8 nJ
     - 6,334.7 nJ
   * - static IR drop, worst rail
     - 2.40% (16.8 mV, VSS)
     - 2.11% (14.8 mV)
   * - timed endpoints, exceptions, excepted endpoints
     - 83,934, 15, 1,018
     - 83,934, 15, 1,018
   * - crossing and reset bounds
     - 937.5 ps
     - 1,072 ps

The power rises with the clock (7%, against 14% in frequency), and the
workload takes less energy since it ends sooner. The clock report's insertion
(317.9 ps) is the latest sink of the tree, and the clocks check's latency the
mean, which is why they differ.

CI
--

After the run, ``.ci/run`` on a clean clone of 5c1878a (this record's commit)
standing where the locked copies are found, with an empty environment and an
empty HOME, alone on the machine, passed in 1,155 s: lock 3 of 3, design,
bench 16 of 16, coverage, mutants (survivors 13, 21, 94, 102, 103), four-state
check, reset checks 0 of 12 failed, placement, equivalence of the placed
netlist, the early sign-off and the floorplan check (84 passed).

Path classes of the trial, before and after
-------------------------------------------

Worst setup path of each class at SS: before, at run 18's trial placement on
ideal clocks and placement parasitics; after, on this run's final layout with
propagated clocks and the sign-off command's parasitics (``make path-classes
PATH_STAGE=6_final`` in the run's build folder, after the run).

.. list-table::
   :header-rows: 1

   * - Class
     - Run 18, placed, func
     - Run 22, final, func
     - Run 18, placed, shift
     - Run 22, final, shift
   * - SRAM output capture
     - +279.0
     - +307.4
     - +9,341.5
     - +9,369.9
   * - key and sequence compare
     - +53.9
     - +49.7
     - +9,116.4
     - +9,112.2
   * - pointer select and scheduler
     - +95.0
     - +72.2
     - +9,157.5
     - +9,134.7
   * - context broadcast
     - +55.2
     - +76.6
     - +9,117.7
     - +9,139.1
   * - merge
     - +21.9
     - +58.6
     - +9,084.4
     - +9,121.2
   * - west ports
     - +121.2
     - +55.8
     - +5,603.7
     - +5,538.3
   * - east ports
     - +81.3
     - +74.7
     - +5,616.3
     - +5,609.7
   * - crossings, ``apb_clk`` to ``clk``
     - +127.0
     - +128.3
     - +127.0
     - +128.3
   * - crossings, ``clk`` to ``apb_clk``
     - +698.5
     - +667.9
     - +698.5
     - +667.9
   * - ``FILL`` and ``NEARLY_FULL`` read
     - +229.8
     - +233.4
     - +233.0
     - +233.4
   * - every path
     - +21.9
     - +42.6
     - +127.0
     - +128.3

The worst final path, ``u_bank_0.compare_access[14]`` to
``result_out[83]``, ends at a bank's result register, which no class above
selects (the compare class ends at the step registers). The west ports ended
65.4 ps under their placed figure, on another path (``cmd_valid`` to the
intake's ready register, against ``rsp_data[85]`` at placement); the change
was not traced. Our timer reads +42.6 ps where the sign-off command's slack
check reads +42.8 ps. The classes' worst paths:

.. code-block:: text

   SRAM output capture            u_flush_unit.u_page_buffer_0.u_macro/rd_out[177] -> u_flush_unit.beat_word[177]
   key and sequence compare       u_bank_1.compare_access[13] -> u_bank_1.step[54]
   pointer select and scheduler   u_bank_2.step[80] -> u_bank_2.u_record_sram_high.u_macro/ce_in
   context broadcast              u_bank_1.compare_key[0] -> u_bank_1.u_context_store.owed[0]
   merge                          u_bank_0.relay_out[207] -> u_result_merge.stage_survivor[0]
   west ports                     cmd_valid -> u_command_intake.ready_register
   east ports                     u_east_reset_sync.u_second_stage/QN -> flush_tvalid
   crossings between clk and apb  u_apb_bridge.request_write_data[0] -> u_control_registers.held_low_below[31]
   crossings from clk to apb_clk  u_apb_bridge.response_error -> u_apb_bridge.prdata_register[9]
   FILL and NEARLY_FULL read      u_apb_bridge.request_address[7] -> u_apb_bridge.response_read_data[25]
