Run 13: release run of 1.1 at commit 6b5fe06, timing-model check failed
=========================================================================

A fresh clone of commit 6b5fe06 with an empty build folder, then ``make signoff
SIGNOFF_FLAGS=--release`` (eight threads for the layout, four jobs for the
sign-off command), started at 02:52 UTC on 2026-12-24. It is the first run of
1.1's ``make signoff`` as a whole. Every stage and check ran; the project's
timing-model check failed on a fault of its own script, described below, so
the run is not the release. Run 14 repeats it on the fixed commit.

Base and ECO
------------

The 1.0 base was rebuilt by the 1.0 targets and matched its reference: ``base:
build/flow/6_final.def and 6 tool versions equal the reference``. Its timing
ECO printed the slacks of run 10 (hold at FF 12.8 ps before and 18.0 ps after,
2,287 nets rerouted). The ECO stages gave the same figures as the development
build:

.. code-block:: text

   register inputs changed: 10            (u_apb_bridge.response_read_data[0..8], response_error)
   nets reused, proved equal: 195
   nets alike in simulation and proved different: 12
   cells added: 51
   ECO: 214 spare groups, 218.4 um2
   ECO: 374 nets changed, 10 of them lost pins
   nets added 265, removed 0, base nets rerouted 217
   clock nets rerouted 0
   rerouted but not changed by the ECO 108

The routed report of the ECO's final database on the flow's own extraction:
setup at SS +64.3 ps, hold at FF +18.5 ps, shift setup at SS +115.7 ps; cell
area 14,396.4 um² (96,828 cells without taps and fillers), hold buffers 4.85%,
SLVT 3.96%. No timing repair was needed.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - 1.0 base: synthesis to fill
     - 305 s
   * - 1.0 base: sign-off extraction for its timing ECO
     - 1,270 s
   * - 1.0 base: timing ECO, routed reports, GDS
     - 230 s
   * - 1.1 ECO: synthesis to fill (10 stages)
     - 91 s
   * - 1.1 ECO: routed reports, GDS
     - 207 s
   * - views of both releases side by side (sign-off extraction 998 and
       1,076 s, 1.1 clock report 1,397 s)
     - about 2,500 s
   * - comparisons with 1.0 (1.0's clock report built again for them)
     - about 1,300 s
   * - project checks of the 1.1 layout (timing-model sessions 1,681 s, pin
       access 241 s)
     - about 2,000 s

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state check and reset checks on the patched sources
     - XCHECK PASS; reset checks 0 of 12 runs failed
   * - ECO equivalence (final netlist against the synthesis of the patched RTL)
     - ECO EQUIVALENCE PASS
   * - clock report of the 1.1 layout
     - insertion 344.0 ps at SS and 242.6 ps at FF, skew 55.2 and 47.9 ps,
       equal to 1.0's
   * - clock sinks against 1.0
     - 68 at SS and 17 at FF moved by more than 1 ps, largest +3.40 ps at SS
       (findings, see the integration notes' section Release 1.1)
   * - timing-model arcs against 1.0
     - largest +12.99 ps at SS (``rsp_data[36]``), 28 arcs above 0.5 ps at SS
   * - scan shift of the 1.1 netlist
     - 10 passed, 0 failed
   * - floorplan and scan check on the ECO's layout
     - 84 passed, 0 failed
   * - area check on the ECO's layout
     - 0 failed (hold buffers 4.85%, SLVT 3.96%)
   * - timing-model check
     - **FAIL**: both layout sessions, ``a session failed, nothing compared``
   * - abstract check
     - 15 passed, 0 failed
   * - pin access on the 1.1 views
     - PIN ACCESS PASS: 9,028 access points, 0 violations, 753 of 753 nets,
       127 deck markers added in the channels, none at the outline

The timing-model check's layout sessions list the drivers that have no
parasitics and fail if any of them has a load. The spare cells' open outputs
are such drivers, and the timer names their net ``NULL``; the script then
asked for the pins of a net called ``NULL`` and got ``STA-0361 net 'NULL' not
found``, which it counts, with the other constraint warnings, as a fault of the
session. The layout and the models were never compared. Commit 6101264 makes
the script skip an output that is on no net (the clock report had the same
pattern and only printed 1,000 warnings). With that script, on this run's
build folder (``FLOW_BUILD=build/eco TIMING_MODEL_WORK=...
scripts/check_timing_model``), both layout sessions ran (492 and 499 s) and the
check passed: ``check_timing_model: 0 failed, worst difference 0.85 ps at
rsp_data[17] (ss clock to output max), tolerance 5.0 ps``. That is a run of the
fixed script on this build, not part of the release run.

Sign-off
--------

The 1.1 sign-off started at about 05:00 after the project's checks. By 06:30,
24 checks had passed and 2 had nothing to judge (``rebuilt``: no view is
listed; ``antenna``: the kit has no antenna rules):

.. code-block:: text

   PASS  lock, size, structure, design, crossings, equiv, grid, frozen, placement, lvs, bench, rtl,
         coverage, macros, electrical, parasitics, slack, corners, power, ir, exceptions, constrained,
         clocks, sdc

We then stopped it, with routing, gatesim, mutants, drc, goals, levels, faults
and record still running or waiting, since run 14 was building the same layout
from the fixed commit and its sign-off was running beside it. So run 13 has no
verdict. The same layout's routing, gatesim and drc had passed in a partial
sign-off run on this run's build folder (``--only
drc,lvs,antenna,routing,grid,macros,placement,structure,crossings,rtl,gatesim,frozen``,
03:30 to 04:41 UTC), and the patched bench's mutants in a partial run on the
development build folder (see the testbench document, section Release 1.1).
