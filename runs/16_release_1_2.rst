Run 16: release 1.2
===================

A fresh clone of commit 73fe672 with an empty build folder, then ``make
signoff SIGNOFF_FLAGS=--release`` (eight threads for the layout, four jobs for
the sign-off command), started at 18:08 UTC on 2026-12-24 beside the end of a
development sign-off run (DRC and faults of the 1.2 layout) and a CI run.
The commit is the first at which ``make signoff`` builds release 1.2; it holds
the record rows of the 1.2 sign-off that a development run wrote. The run ended with exit status 0 in 12,729 s:
SIGNOFF PASS with the release bars (30 checks passed; not applicable: lock,
antenna, rebuilt, levels), and every check of our own passed. It is release
1.2.

The sign-off's lock check was not applicable here: the clone stood in a folder
beside which the sign-off command finds no locked copies, so it compared
nothing. The lock check of the three configurations at 73fe672, run alone
(``--only lock``) from a clone where the command finds them, passed (1 of 1,
1 of 1 and 2 of 2 items); CI runs it too.

Layout
------

Both base checks passed (``base: build/flow/6_final.def and 6 tool versions
equal the reference`` and the same for ``build/eco/6_final.def``), so the 1.0
and 1.1 layouts are those of runs 10 and 14 (DEF SHA-256 ``e33d6ba8...`` and
``b3f4343c...``). The 1.2 final DEF has the SHA-256 ``64c36e18fed52306...``,
the same as the development build's (run 15, after its fix).

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - 1.0 base: synthesis to fill
     - 268 s
   * - 1.0 base: sign-off extraction for its timing ECO
     - 1,160 s
   * - 1.0 base: timing ECO, routed reports, GDS
     - 242 s
   * - 1.1 ECO: synthesis to GDS
     - 298 s
   * - 1.2 ECO: synthesis, logic difference, spares, scratch design, route,
       splice (43 s scratch, 20 s route), final database
     - 143 s
   * - 1.2 ECO: routed reports and GDS
     - 232 s
   * - sign-off extractions of 1.2 and 1.1 side by side (1,305 and 1,331 s),
       clock reports (433 and 455 s), views
     - about 1,850 s (from 2,344 to 4,190 s)
   * - project checks of the 1.2 layout beside the sign-off (ECO
       equivalence, comparisons with 1.1, masks, scan shift, floorplan,
       area, timing model, abstract, pin access)
     - about 1,500 s (from 4,190 s)
   * - 1.2 sign-off (from 4,190 s)
     - 8,539 s (drc and mutants, the last long checks, ended 7,645 and 7,642 s after its start; faults then took 856 s)
   * - whole run
     - 12,729 s

The ECO's figures:

.. code-block:: text

   register inputs changed: 1   u_apb_bridge.response_read_data[31]$_DFFE_PP_/D
   nets reused, proved equal: 14
   cells of the logic difference: 4 (AND4x1 1, AO32x1 2, OR3x1 1)
   spare gates used: 9, farthest 19.6 um from its target (bound 60 um)
     INV 1 (427 left), BUF 0 (214), NAND2 3 (425), NOR2 1 (427),
     AOI22 0 (214), OAI22 0 (214), AO22 4 (210)
   ECO: 29 nets changed, 7 of them lost pins
   route comparison with 1.1: nets added 9, removed 0, base nets rerouted 20,
     clock nets rerouted 0, rerouted but not changed by the ECO 0
   flow's extraction: setup +44.0 ps SS, hold +47.5 ps SS and +18.5 ps FF;
     96,828 cells, 14,396.4 um2, hold buffers 4.85%, SLVT 4.0%

Spares used, each the nearest free spare of its type to its gate's drivers
and loads (distance from the gate's target point):

.. list-table::
   :header-rows: 1

   * - Spare
     - Type
     - Computes
     - Distance
   * - ``spare_58_4``
     - NAND2
     - NAND2(``u_bank_manager._072_``, ``u_bank_manager._048_``)
     - 4.2 um
   * - ``spare_58_3``
     - NAND2
     - NAND2(``eco_fill_3_y``, ``u_bank_manager._071_``)
     - 9.0 um
   * - ``spare_58_5``
     - NOR2
     - NOR2 of the two NAND2 outputs above
     - 10.1 um
   * - ``spare_57_9``
     - AO22
     - AO22(``u_control_registers._0257_``, ``_0380_``, ``_0258_``,
       ``_4984_``)
     - 5.6 um
   * - ``spare_55_9``
     - AO22
     - AO22 of ``spare_57_9`` and ``spare_58_5`` outputs, each on both inputs
       of a pair
     - 5.9 um
   * - ``spare_54_9``
     - AO22
     - AO22 of ``u_control_registers._0450_`` and ``spare_55_9``'s output,
       each on both inputs of a pair
     - 7.2 um
   * - ``spare_54_4``
     - NAND2
     - NAND2(``u_apb_bridge._218_``, ``u_apb_bridge._125_``)
     - 13.4 um
   * - ``spare_207_1``
     - INV
     - INV of ``spare_54_4``'s output
     - 19.6 um
   * - ``spare_213_9``
     - AO22
     - AO22(``spare_54_9``'s output, ``spare_207_1``'s output,
       ``u_apb_bridge._159_``, ``u_apb_bridge._124_``), the D input of
       ``u_apb_bridge.response_read_data[31]``
     - 18.4 um

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state check and reset checks on the twice-patched sources
     - XCHECK PASS; reset checks 0 of 12 runs failed
   * - ECO equivalence
     - ECO EQUIVALENCE PASS
   * - clock report of the 1.2 layout
     - insertion 344.0 ps at SS and 242.6 ps at FF, skew 55.2 and 47.9 ps
   * - clock sinks against 1.1 (bound 1 ps)
     - 0 above 1 ps; largest +0.05 ps at SS and +0.03 ps at FF
   * - timing-model arcs against 1.1 (bound 2 ps)
     - 0 above; largest +1.79 ps at SS (``rsp_data[34]`` clock to output),
       +1.33 ps at TT, +1.15 ps at FF
   * - masks against 1.1
     - 6 of 44 layers differ (M2 114, V1 94, V2 130, M3 112, V3 123, M4 57
       shapes), 0 outside M1 to M4 and V0 to V3
   * - scan shift of the 1.2 netlist
     - 10 passed, 0 failed
   * - floorplan and scan check on the 1.2 layout
     - 84 passed, 0 failed
   * - area check on the 1.2 layout
     - 0 failed (hold buffers 4.85%, SLVT 3.96%)
   * - timing-model check
     - 0 failed, worst difference 0.86 ps at ``rsp_data[17]`` (SS clock to
       output max), tolerance 5.0 ps
   * - abstract check
     - 15 passed, 0 failed
   * - pin access on the 1.2 views
     - PIN ACCESS PASS: 9,028 access points, 0 violations, 753 of 753 nets,
       127 deck markers added in the channels (125 V5.M6.AUX.2, 2 M5.S.5),
       none at the outline

After the run, ``eco/clock_spacing.py`` (committed after 73fe672, and run
from main on this run's build folder) measured the new wires against the
route's rule of one free track from clock wires on M1 to M4:

.. code-block:: text

   new wire pieces on M1 to M4: 806 on 27 nets; clock nets: 540
   nearest on M1: 186 nm, M2: 125 nm, M3: 18 nm, M4: 24 nm
   closer than the rule: 5 pieces, 0 of them outside the keep-outs' windows
     M3 18 nm spare_54_tie to clknet_leaf_22__0028_
     M3 18 nm u_apb_bridge._125_ to clknet_leaf_16__0028_ (two pieces)
     M3 18 nm u_bank_manager._048_ to clknet_leaf_31__0035_
     M4 24 nm u_control_registers._0380_ to clknet_leaf_16__0028_

Sign-off
--------

.. code-block:: text

   PASS  frozen       17 of 17 items passed    ports, pins, pin_order, outline, base_layers, clock_tree,
                                               layers V4 to M9: 0 changes
   PASS  goals        7 of 7 items passed      cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0
                                               (at most 0), nets_rerouted 29 (at most 29)
   PASS  faults       8 of 8 items passed      filler_moved caught by frozen:base_layers, held_layer_wire_changed
                                               by frozen:layer/M5, nearly_full_threshold by bench (last_nodes),
                                               sink_latency_shifted, unlisted_net_rerouted, held_layer_shape_added,
                                               scan_chain_broken, response_valid_no_reset
   PASS  slack        42 of 42 items passed    setup +67.90 ps (func and shift SS), hold +18.01 ps (FF)
   PASS  clocks       16 of 16 items passed    clock slew at TT 47.43 ps; port skew 21.9 ps at SS
   PASS  ir           2 of 2 items passed      1.7486% on VDD, 2.114% on VSS
   PASS  power        4 of 4 items passed      113.6 mW on the workload run at TT
   PASS  routing      6 of 6 items passed      0 opens, 0 violations, 0 shorts in 97,378 nets
   PASS  drc          3 of 3 items passed      258 rules, nothing beyond a stock block
   PASS  mutants      2 of 2 items passed      28 of 30, 18 of 20
   PASS  coverage     3 of 3 items passed      100% lines, 99.754% branches
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS memtable_engine-1.2: 30 passed; not applicable: lock, antenna, rebuilt, levels

The other passing checks: size, design, structure, placement, crossings,
equiv, rtl, bench, lvs, grid, electrical, parasitics, corners, macros,
exceptions, constrained, sdc, record. Every figure of the run lies within 2% of
the rows that ``runs/signoff.csv`` holds for ``memtable_engine-1.2`` (written
by a development run of the same layout).

Before and after
----------------

Release 1.1 (run 14) against release 1.2 (this run):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.1 (run 14)
     - 1.2 (run 16)
   * - testbench on RTL and netlists
     - every run passes
     - 16 of 16 bench items; gate-level 24 of 24
     - 16 of 16 bench items; gate-level 24 of 24
   * - throughput, workload run
     - at most 24 cycles per operation
     - 15.99
     - 15.99
   * - coverage; mutants caught
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 100% and 99.75%; 28 of 30 and 18 of 20
     - 100% and 99.75%; 28 of 30 and 18 of 20
   * - cells
     - estimate 50,000, ceiling 100,000
     - 77,273 synthesized from the patched RTL; the layout keeps 1.0's cells
       and adds 2,619
     - 77,637 synthesized from the twice-patched RTL; the layout keeps 1.1's
       96,828 cells and rewires 9 spares, none added
   * - die
     - at most 72,260 um², 53% starting utilization
     - the same (frozen)
     - the same (frozen)
   * - setup slack at SS, functional and shift
     - 0 or more
     - +72.6 ps functional, +113.5 ps shift
     - +67.9 ps functional, +67.9 ps shift (the new path in both)
   * - hold slack, worst of both modes and all corners
     - 0 or more
     - +18.0 ps (FF, both modes)
     - +18.0 ps (FF, both modes)
   * - clock insertion delay at SS, FF (latest sink, on sign-off's parasitics)
     - at most 350 ps
     - 344.0 ps, 242.6 ps
     - 344.0 ps, 242.6 ps
   * - clock skew at SS, FF, SRAM pins included
     - at most 80 ps
     - 55.2 ps, 47.9 ps
     - 55.2 ps, 47.9 ps
   * - clock sinks moved against the release before
     - 1.2: within 1 ps of 1.1 (1.1: above 1 ps is a finding)
     - 68 at SS and 17 at FF above 1 ps against 1.0, at most +3.40 ps
     - 0 above 1 ps against 1.1, at most +0.05 ps
   * - timing-model arcs against the release before
     - 1.2: within 2 ps of 1.1
     - at most +13.0 ps (``rsp_data[36]``) against 1.0
     - at most +1.79 ps (``rsp_data[34]``, SS) against 1.1
   * - clock slew at TT
     - at most 60 ps
     - 47.4 ps
     - 47.4 ps
   * - hold buffers
     - under 10% of cell area
     - 4.85%
     - 4.85%
   * - SLVT cells
     - at most 32%
     - 3.96%
     - 3.96%
   * - static IR drop, worst rail
     - at most 3%
     - 2.11% on VSS, 1.75% on VDD
     - 2.11% on VSS, 1.75% on VDD
   * - router and DRC violations
     - none
     - 0 from the router, 0 deck markers beyond a stock block
     - 0 from the router, 0 deck markers beyond a stock block
   * - power at TT on the workload
     - none set
     - 113.6 mW
     - 113.6 mW
   * - cells added; base cells moved, removed, resized; clock nets rerouted
     - 0 for each (1.1 may add cells)
     - 2,619; 0, 0, 0; 0
     - 0; 0, 0, 0; 0
   * - nets rerouted
     - 1.1: at most 600; 1.2: at most 29, the nets whose pins changed
     - 482
     - 29 (20 of 1.1's nets and 9 new)
   * - masks that differ from the release before
     - 1.2: metal and via layers at M4 and below
     - -
     - 6: M2, V1, V2, M3, V3, M4
   * - spare cells
     - about 1 to 2% of the cell area
     - 214 groups, 218.4 um², 1.5%
     - 9 used (1 INV, 3 NAND2, 1 NOR2, 4 AO22), 2,131 logic spares free

