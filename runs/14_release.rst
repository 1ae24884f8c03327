Run 14: release 1.1
===================

A fresh clone of commit a723a3d with an empty build folder, then ``make signoff
SIGNOFF_FLAGS=--release`` (eight threads for the layout, four jobs for the
sign-off command), started at 04:49 UTC on 2026-12-24 beside the sign-off part
of run 13. The commit differs from run 13's in two ways: the timing-model check
and the clock report skip cell outputs that are on no net, and ``make signoff``
reads 1.0's views once for the comparisons and runs the 1.1 sign-off beside the
project's checks. The run ended with exit status 0 in 11,943 s: SIGNOFF PASS
with the release bars, and every check of our own passed. It is release 1.1.

Layout
------

The base check passed (``base: build/flow/6_final.def and 6 tool versions
equal the reference``), and the ECO printed the figures of run 13. Both final
DEFs equal run 13's: the 1.0 base's SHA-256 is ``e33d6ba8...``, the reference,
and the 1.1 layout's is ``b3f4343c...`` in both runs.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - 1.0 base: synthesis to fill
     - 255 s
   * - 1.0 base: sign-off extraction for its timing ECO
     - 1,211 s
   * - 1.0 base: timing ECO, routed reports, GDS
     - 267 s
   * - 1.1 ECO: synthesis to fill (10 stages)
     - 101 s
   * - 1.1 ECO: routed reports, GDS
     - 252 s
   * - views of both releases side by side (sign-off extractions 1,133 and
       1,259 s, 1.1 clock report 451 s), ECO equivalence and the comparisons
       with 1.0 (05:24 to 05:56 UTC)
     - about 1,950 s
   * - project checks of the 1.1 layout, beside the sign-off (05:56 to 06:13
       UTC; timing-model check and pin access the longest)
     - about 1,000 s
   * - 1.1 sign-off (from 05:56 UTC)
     - about 8,000 s (drc and mutants, the last long checks, ended 7,121 and 7,230 s
       after its start)
   * - whole run
     - 11,943 s

The 1.1 clock report took 451 s against run 13's 1,397 s: in run 13 the script
printed a warning for each of the spare cells' open outputs.

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state check and reset checks on the patched sources
     - XCHECK PASS; reset checks 0 of 12 runs failed
   * - ECO equivalence
     - ECO EQUIVALENCE PASS
   * - clock report of the 1.1 layout
     - insertion 344.0 ps at SS and 242.6 ps at FF, skew 55.2 and 47.9 ps
   * - clock sinks against 1.0
     - 68 at SS and 17 at FF moved by more than 1 ps, largest +3.40 ps at SS
       and +2.59 ps at FF, on ``u_bank_0.broadcast_out[47]``
   * - timing-model arcs against 1.0
     - largest +12.99 ps at SS, +5.70 ps at FF (``rsp_data[36]``); setup and
       hold arcs 1.37 ps at most
   * - scan shift of the 1.1 netlist
     - 10 passed, 0 failed
   * - floorplan and scan check on the ECO's layout
     - 84 passed, 0 failed
   * - area check on the ECO's layout
     - 0 failed (hold buffers 4.85%, SLVT 3.96%)
   * - timing-model check
     - 0 failed, worst difference 0.85 ps at ``rsp_data[17]`` (SS clock to
       output max), tolerance 5.0 ps
   * - abstract check
     - 15 passed, 0 failed
   * - pin access on the 1.1 views
     - PIN ACCESS PASS: 9,028 access points, 0 violations, 753 of 753 nets,
       127 deck markers added in the channels (125 V5.M6.AUX.2, 2 M5.S.5),
       none at the outline

Causes of the changes against 1.0
---------------------------------

Read on this run's and run 13's build folders (same layouts) with
``eco/trace_coupling.py`` (``make eco-clock-trace``) and the timing-model
check's tables of both layouts:

.. code-block:: text

   ss: 68 sinks moved by more than 1.0 ps, on 3 clock nets
     clknet_leaf_12__0036_: 17 sinks, +2.80 to +3.40 ps
     clknet_leaf_10__0036_: 31 sinks, +1.18 to +1.19 ps
     clknet_leaf_11__0036_: 20 sinks, +1.13 to +1.14 ps
   net clknet_2_1__f__0036_
     total 20.893 -> 23.338 fF, ground 16.641 -> 16.419 fF, coupling 4.252 -> 6.919 fF
       +1.867 fF    0.000 ->   1.867  eco    u_bank_manager._069_
       +1.646 fF    0.000 ->   1.646  eco    u_bank_manager._072_
   net clknet_leaf_12__0036_
     total 8.733 -> 10.669 fF, ground 5.793 -> 5.484 fF, coupling 2.941 -> 5.185 fF
       +2.183 fF    0.000 ->   2.183  eco    u_bank_manager._048_
       +0.531 fF    0.000 ->   0.531  eco    u_bank_manager._066_
   net net12043   (rsp_data[36], between its two repeaters)
     total 10.440 -> 12.781 fF, ground 8.507 -> 7.822 fF, coupling 1.933 -> 4.959 fF
       +1.995 fF    0.000 ->   1.995  eco    u_bank_manager._067_
       +1.600 fF    0.000 ->   1.600  eco    _0581_

``clknet_2_1__f__0036_`` drives the leaf buffers 8 to 12 of
``u_clock_gate_relay_0``; their sinks moved by +0.62 to +3.40 ps at SS, and
the gate's other 28 leaves by 0.02 ps at most. In flat timing of both layouts
(the timing-model check's layout sessions), the setup slack at ``rsp_data[36]``
fell by 11.8 ps at SS and 6.0 ps at FF; no other port moved by more than
1.9 ps.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed      ports, pins, pin_order, outline, placement, clock_tree: 0 changes
   PASS  goals        6 of 6 items passed      cells_moved 0, cells_removed 0, cells_resized 0 (at most 0),
                                               nets_rerouted 482 (at most 600)
   PASS  faults       3 of 3 items passed      base_cell_moved caught by frozen:placement (u_apb_bridge._288_
                                               moved from 26.46 to 26.514), scan_chain_broken, response_valid_no_reset
   PASS  slack        42 of 42 items passed    setup +72.56 ps (func SS), hold +18.01 ps (FF), shift setup +113.5 ps
   PASS  clocks       16 of 16 items passed    clock slew at TT 47.43 ps; port skew 21.9 ps at SS
   PASS  ir           2 of 2 items passed      1.7486% on VDD, 2.114% on VSS
   PASS  power        4 of 4 items passed      113.6 mW on the workload run at TT
   PASS  drc          3 of 3 items passed      258 rules, nothing beyond a stock block
   PASS  mutants      2 of 2 items passed      28 of 30, 18 of 20
   SIGNOFF PASS memtable_engine-1.1: 31 passed; not applicable: antenna, rebuilt, levels

The other passing checks: lock, size, structure, design, equiv, crossings, lvs,
placement, rtl, bench, grid, electrical, parasitics, corners, coverage, macros,
exceptions, constrained, sdc, gatesim, routing, record. Every figure of the
run lies within 2% of the rows that ``runs/signoff.csv`` holds for
``memtable_engine-1.1``.

Against release 1.0 (run 10), the functional setup slack at SS went from +73.0
to +72.6 ps, hold is +18.0 ps in both, power and IR drop are equal at the
figures' precision, and the shift-mode setup slack at SS fell from +120.1 to
+113.5 ps on a path from the APB bridge's write data to the control registers,
near the ``FILL`` cells; the cause of that 6.6 ps was not traced.

