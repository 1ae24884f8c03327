Run 24: release 2.0 with the port mends
=======================================

A fresh clone of commit 0120331, standing where the sign-off command finds
the locked copies, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` from 18:53 UTC on 2026-12-25 (eight threads for the
layout, four jobs for the sign-off command). CI's ``.ci/run`` ran beside its
layout stages for 1,078 s, and the README's layout picture and a read of the
timing views (``scripts/liberty_arcs``) ran beside its sign-off; nothing else
ran on the machine.
The run ended with exit status 0 in 10,158 s: SIGNOFF PASS with the release bars (30
checks passed; not applicable: frozen, antenna, rebuilt, levels), the lock
check among those passed, and every check of our own passed. It is
release 2.0 with the two port mends of commit b1717aa, and supersedes run 22.

Commits after 0120331 change only documents, the layout picture and run
records.

Layout
------

The layout equals run 23's development build stage by stage: the
synthesized netlist (SHA-256 ``43851e4d...``), the placed DEF
(``bb93e468...``), the filled DEF (``2d5a251d...``) and the final DEF
(``5422aafb0ddd175d...``) are the same files, so run 23's placement, clock
tree and ECO figures are this run's too. The layout was built anew from the
mended RTL; no ECO or metal-only patch was made on run 22's layout.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 22 s
   * - floorplan, power grid, scan, placement with spares, placed report
     - 80 s
   * - clock tree and its repair
     - 59 s
   * - global and detailed routing, fill
     - 102 s
   * - sign-off extraction of the filled layout for the timing ECO, beside CI
     - 1,091 s
   * - timing ECO, routed reports in both modes
     - 55 s
   * - GDS
     - 153 s
   * - sign-off extraction of the final layout, clock report and views
     - about 1,480 s (19:20 to 19:45 UTC by the files' times)
   * - sign-off (from about 19:45 UTC)
     - about 7,070 s; DRC ended 6,508 s and mutants 6,553 s after
       its start, faults then took 517 s
   * - whole run
     - 10,158 s

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  structure    7 of 7 items passed, 73 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  crossings    6 of 6 items passed, 350 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  grid         7 of 7 items passed, 435 s
   PASS  bench        16 of 16 items passed, 1116 s
   PASS  rtl          6 of 6 items passed, 1382 s
   PASS  lvs          7 of 7 items passed, 1518 s
   PASS  placement    4 of 4 items passed, 1570 s
   PASS  electrical   13 of 13 items passed, 2484 s
   PASS  parasitics   3 of 3 items passed, 2488 s
   PASS  slack        42 of 42 items passed, 2495 s
   PASS  corners      11 of 11 items passed, 2496 s
   PASS  power        4 of 4 items passed, 2862 s
   PASS  macros       11 of 11 items passed, 3857 s
   PASS  ir           2 of 2 items passed, 3993 s
   PASS  exceptions   3 of 3 items passed, 4170 s
   PASS  clocks       16 of 16 items passed, 4172 s
   PASS  constrained  19 of 19 items passed, 4172 s
   PASS  sdc          23 of 23 items passed, 4173 s
   PASS  gatesim      24 of 24 items passed, 4584 s
   PASS  routing      6 of 6 items passed, 5266 s
   PASS  drc          3 of 3 items passed, 6508 s
   PASS  mutants      2 of 2 items passed, 6553 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 517 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS memtable_engine_8533: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check found every figure within its bounds of the
``memtable_engine_8533`` rows of ``runs/signoff.csv`` (run 23's). The mutants
check caught 28 of 30 over all modules (one more proved equivalent) and 17
of 20 in control logic; its survivors are mutants 13, 20, 94, 102 and 103,
each listed with the test that catches it or the reason none does in the
testbench document (20 is the mutant that the draws before the mends numbered
21). The gatesim check ran the twelve runs, the new phases among them, on
the synthesized and final netlists. The DRC deck ran on 152 of the die's 760
windows, as the check draws them; the 68,503 markers in the 14 rules that
stock blocks break too were not judged. LVS traced metal and vias to the
cells' pins, with the SRAMs as their LEF pins, since the kit has no LVS deck.

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state check and reset checks, at 937.5 ps
     - XCHECK PASS; reset checks 0 of 12 runs failed
   * - clock report on the sign-off parasitics
     - 0 failed: insertion 323.1 ps at SS and 233.2 ps at FF, skew 56.9 and
       48.1 ps, SRAM clock pins included; mean register latency 301.8 and
       213.6 ps
   * - scan shift through every chain
     - 10 passed, 0 failed
   * - floorplan and scan on the final DEF
     - 84 passed, 0 failed
   * - area
     - 0 failed: hold buffers 5.39% of cell area (785.6 um²), SLVT 3,769 of
       98,307 cells (3.83%)
   * - timing models against the layout
     - 0 failed, worst difference 0.81 ps (``flush_tdata[116]``, SS clock to
       output), tolerance 5.0 ps
   * - abstract
     - 15 passed, 0 failed
   * - pins and outline against release 1.2
     - ``PIN CHECK PASS: 755 pins, 768 shapes equal to the reference``
   * - pin access
     - ``PIN ACCESS PASS``

Before and after the mends
--------------------------

Sign-off figures of this run and of run 22, the release run of b61e7df.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - synthesized cells, registers
     - 78,036, 19,469
     - 77,890, 19,468
   * - placed cells, cell area
     - 97,632, 14,446.0 um²
     - 98,307, 14,581.6 um²
   * - wire length
     - 1,024,503 um
     - 1,000,150 um
   * - setup slack at SS, functional and shift
     - +42.8 ps, +128.3 ps
     - +51.2 ps, +188.2 ps
   * - hold slack, worst of both modes and all corners
     - +17.6 ps (FF)
     - +17.9 ps (FF)
   * - clock insertion and skew at SS (our clock report)
     - 317.9 ps, 63.7 ps
     - 323.1 ps, 56.9 ps
   * - hold buffers, SLVT cells
     - 4.27%, 3.55%
     - 5.39%, 3.83%
   * - power at TT on the workload (SRAMs)
     - 121.1 mW (88.8 mW)
     - 120.4 mW (88.8 mW)
   * - static IR drop, worst rail
     - 2.40% (16.8 mV, VSS)
     - 2.37% (16.6 mV, VSS)
   * - mutants caught, all and control
     - 93.3%, 85.0%
     - 93.3%, 85.0%
   * - timed endpoints, exceptions, excepted endpoints
     - 83,934, 15, 1,018
     - 83,932, 15, 1,014
   * - largest SS clock to output of ``cmd_ready``
     - 974.4 ps
     - 878.5 ps

``cmd_ready`` no longer passes the AND with the synchronizer's output, which
may account for part of its shorter arc; the arcs were not traced path by
path. The hold buffers grew by 1.1 points of the cell area in a layout placed
anew, and stay under the 10% limit.

CI
--

``.ci/run`` on a clean clone of 0120331 standing where the locked copies are
found, with an empty environment and an empty HOME, beside this run's layout
stages, passed in 1,078 s: lock 3 of 3, design, bench 16 of 16, coverage,
mutants (survivors 13, 20, 94, 102, 103), four-state check, reset checks 0 of
12 failed, placement, equivalence of the placed netlist, the early sign-off
and the floorplan check (84 passed).

Not run: the path classes on this layout (``make path-classes``), so the
classes' before-and-after table of run 22 is not repeated here.
