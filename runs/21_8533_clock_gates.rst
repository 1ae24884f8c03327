Run 21: speed grade 8533, stronger clock gates at the nearest taps
==================================================================

The development build of commit cd7ed1a (the layout of run 20 with each clock
gate at the tap nearest its registers' centre and on ``ICGx4_ASAP7_75t_SL``
from the tree stage on), eight threads, on 2026-12-25: ``make views``, the
project's own checks by hand, and ``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc,clocks,electrical``.

The tree stage put relay_0's and relay_1's gates at bank 1's tap, bank 2's
gate at bank 3's tap and the west gate at bank 0's tap, since the west gate's
registers reach into bank 0's channel (centre at x = 75.4 um). No gate needed
a balance buffer.

.. list-table:: Clock report on the sign-off parasitics
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
     - Run 21
   * - insertion at SS
     - 340.0 ps
     - 392.3 ps
     - 317.9 ps
   * - mean register latency at SS
     - 313.6 ps
     - 367.4 ps
     - 295.4 ps
   * - skew at SS
     - 58.9 ps
     - 51.3 ps
     - 63.7 ps
   * - insertion and skew at FF
     - 243.8, 54.1 ps
     - 274.4, 45.7 ps
     - 232.3, 51.6 ps
   * - SRAM lead, mean at SS and FF
     - 15.3, 14.1 ps
     - 15.7, 14.2 ps
     - 15.6, 13.2 ps

The ECO stage read setup +42.5 ps at SS and hold +6.9 ps at FF before its
repair, +17.5 ps after it, with 1,367 nets routed again. The routed report on
the flow's extraction gave +26.5 ps of setup at SS in the functional mode,
+120.2 ps in shift, and +13.9 ps of hold at FF. The skew rose by 12 ps against
run 20 because no gate got a balance buffer; it stays 16 ps inside its limit.

.. list-table:: The project's checks on this layout
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - 0 failed
   * - pins and outline against release 1.2
     - ``PIN CHECK PASS: 755 pins, 768 shapes equal to the reference``
   * - floorplan and scan on the final DEF
     - 84 passed, 0 failed
   * - area
     - 14,446.0 um² of cells, hold buffers 4.27%, SLVT 3.55% of 97,632 cells
   * - timing models
     - 0 failed, worst difference 1.0 ps
   * - abstract
     - 15 passed, 0 failed
   * - scan shift through every chain
     - 10 passed, 0 failed

.. list-table:: Worst setup path of each class at SS on the final layout (sign-off parasitics, functional mode)
   :header-rows: 1

   * - Class
     - Run 18, placed
     - Run 21, final
   * - SRAM output capture
     - +279.0
     - +307.4
   * - key and sequence compare
     - +53.9
     - +49.7
   * - pointer select and scheduler
     - +95.0
     - +72.2
   * - context broadcast
     - +55.2
     - +76.6
   * - merge
     - +21.9
     - +58.6
   * - west ports
     - +121.2
     - +55.8
   * - east ports
     - +81.3
     - +74.7
   * - crossings, ``apb_clk`` to ``clk``
     - +127.0
     - +128.3
   * - crossings, ``clk`` to ``apb_clk``
     - +698.5
     - +667.9
   * - ``FILL`` and ``NEARLY_FULL`` read
     - +229.8
     - +233.4
   * - every path
     - +21.9
     - +42.6

The sign-off checks of the record run all passed: size, placement, bench (16
of 16), power (121.1 mW at TT on the workload), electrical, slack (42 of 42;
setup +42.8 ps, hold +17.6 ps, worst of both modes and all corners),
exceptions, constrained, clocks, sdc and routing. Their figures are the rows
of ``memtable_engine_8533`` in ``runs/signoff.csv``.

Not run on this layout: the whole sign-off (DRC, LVS, IR drop, gate-level
simulation, mutants, coverage, faults, equivalence of the final netlist) and
pin access. The release run of 2.0 on this flow is the next step.
