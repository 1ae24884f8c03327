Run 05: first routed layouts
============================

``make gds`` through the new stages: clock tree, repair behind the tree, global route with repair, detailed route,
fillers, the routed report and the GDS merge. The RTL changed twice during the run (the second time to
``NUM_CONTEXTS`` = 6), and the flow rebuilt from synthesis each time.

Global route
------------

With a fifth of the capacity held back on every layer from M2 to M7, 24 gcell edges overflowed by one track each, all
horizontal and all in the mid strip between x = 99 and 245 um, where the buses between the banks cross:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:18 usage:19 congestion:1
   	bbox = (115.7100, 89.4900) - (116.2800, 90.0600) on Layer -

M4 and M6, the horizontal layers that run over the macros, now keep a tenth back, and the first route had no overflow.
The repair after it adds cells, and the incremental route that followed had only three rounds against the new
overflow, which left two edges one track over at the pin edges of the bank columns. The stage now routes every net
again after the repair, with up to 100 rounds. Lowering M3 and M5 to 0.1 as well made it worse (three and four
edges), and a soft placement blockage along the pin edges could not reach the overflowing gcells, which lie inside
the macros' 2 um halo, so neither was kept.

Detailed route
--------------

The router left six violations, all ``Metal Spacing`` on M4 between the record column of one bank and the key
column of the next, for example:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_bank_0.u_record_sram_low.u_macro inst:u_bank_1.u_key_sram_low.u_macro
   	bbox = (104.5780, 2.1600) - (104.5980, 86.1600) on Layer M4

The macro is 16.72 um wide, which is off the 0.054 um site grid, so columns snapped to the grid stood 20 nm apart,
under the spacing of their full M1 to M4 obstructions. The floorplan now keeps ``macro_gap`` (0.1 um) between the
columns, and the router finished with no violation. The 2,628 markers that it had not counted went with them.

Other faults met
----------------

- Scan stitch failed when a chain began with a synchronizer's two stages (a dictionary key that was a pair). It
  now names the first flop of the first unit.
- Filler placement needs fillers of every threshold voltage (``DPL-0050: No fillers found for SLVTN``).
- A new setting of the clock tree reused the name ``tap_cell``, so one layout had BUFx16f buffers in place of its
  taps. ``scripts/check_floorplan`` (``0 tap and end cells``, utilization 57.46%) and the sign-off placement check
  (``fail taps``) both caught it; the setting is now ``branch_cell`` and that sign-off run was stopped.

.. list-table:: First routed layout with real taps (RTL with six contexts)
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, FF (functional mode, extracted)
     - +26.4 ps, +288.6 ps
   * - hold WNS at SS, FF
     - +18.6 ps, +2.3 ps
   * - cells, cell area
     - 96,692, 14,369 um²
   * - hold buffers, SLVT
     - 4.63% of cell area, 2.8% of cells
   * - global route overflow, router violations
     - 2 edges after repair, 0
   * - clock insertion at SS, FF; skew at SS, FF
     - 291.7 ps, 192.5 ps; 63.1 ps, 50.8 ps
