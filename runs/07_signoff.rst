Run 07: routed layout signed off
================================

``make gds`` with the fixes of run 06, then ``signoff run signoff/memtable_engine.toml --record`` (51 minutes, four
jobs), ``scripts/check_floorplan``, ``scripts/check_area``, ``scripts/clock_report``, ``make views`` and
``make image-routed``. The sign-off ended ``SIGNOFF PASS memtable_engine: 28 passed``; frozen, antenna, rebuilt,
levels, faults and record had nothing to judge, and the record run wrote ``runs/signoff.csv``. The project's three
checks passed.

The global route had one edge one track over at its first pass, at (120.8, 115.1) um next to a key column's pin edge;
the route after the repair, whose guides the router used, had none. The detailed route ended with no violation. The
power sources are the bump landings that ``scripts/power_sources`` wrote into the configuration: 28 bumps of VDD
and 24 of VSS on a 50 um grid, five points on the strap under each 16 um pad.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack SS, FF (func); SS (shift)
     - +53.9 ps, +308.5 ps; +134.8 ps
   * - hold slack SS, FF (func and shift)
     - +37.9 ps, +4.1 ps
   * - clock latency (sign-off's figure, SS), arrival at FF, skew, clock slew at TT
     - 345.2 ps, 238.8 ps, 29.2 ps, 45.1 ps
   * - port skew
     - 13.5 ps
   * - IR drop VDD, VSS
     - 1.75%, 2.11% (limit 3%)
   * - power at TT
     - 113.6 mW, 85.0 mW of it the SRAMs' 3 mW each
   * - router violations; DRC beyond a stock block
     - 0; 0 (68,729 markers in rules that stock blocks break)
   * - placed cells, cell area, utilization
     - 93,308, 14,127 um², 57.3%
   * - throughput (workload run)
     - 15.99 cycles per operation

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion at SS, FF (latest sink, ``clock_report``)
     - 333.1 ps, 221.1 ps (at most 350)
   * - clock skew at SS, FF over every sink, SRAM pins included
     - 45.6 ps, 41.1 ps (at most 80)
   * - SRAM clock pin lead over its input registers, SS and FF
     - mean 19.3 ps (11.1 to 29.9), mean 18.5 ps (6.3 to 28.4)
   * - hold buffers
     - 647.3 um², 4.58% of the cell area (under 10%)
   * - SLVT
     - 2,429 of 93,308 cells, 2.60% (at most 32%)
   * - utilization at the floorplan
     - 52.75% (53% planned)

The clock report reads the flow's extraction, which has no via resistance. Sign-off's own latency at SS is 12 ps
later than the report's mean, so 345.2 ps leaves only 5 ps under the 350 ps target; a later RTL can take that away.
Figures that touch the SRAMs rest on their typical-only models and are estimates.

Checks seen to fail
-------------------

Each of the two new checks was run once on a bad input kept under ``build/flow/check_bad``:

.. code-block:: text

   $ ROUTED_DEF=build/flow/check_bad/all_slvt.def scripts/check_area
   PASS  hold_buffer_pct 4.22  hold buffers 594.3 um2 of the cell area, under 10%
   FAIL  slvt_pct 96.09  90352 SLVT cells of 94029, at most 32%
   check_area: 1 failed                                          (exit 1)

   $ SPEF_SS=build/flow/check_bad/slow_3x_cap.spef scripts/clock_report
   FAIL  clock_insertion_ss_ps 597.5  latest latency at ss, at most 350.0
   FAIL  clock_skew_ss_ps 129.3  spread of latencies over all sinks at ss, SRAM clock pins included, at most 80.0
   clock_report: 2 failed                                        (exit 1)

The first input is the routed DEF with every RVT cell named as its SLVT twin, the second the SS parasitics with
``*C_UNIT`` raised from 1 to 3 pF.
