Run 20: first release run of 2.0, stopped by the clock tree
===========================================================

A fresh clone of commit d03b5fb, standing where the sign-off command finds
the locked copies, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` from 02:50 UTC on 2026-12-25 (eight
threads for the layout, four jobs for the sign-off). It was the first build
with every signal pin placed from release 1.2's list.

The pins held: ``scripts/check_pins`` on the run's abstract printed ``PIN
CHECK PASS: 755 pins, 768 shapes equal to the reference``. It was run by hand,
because the make target then depended on ``views``, which had failed, and
``make check-pins`` did not run inside ``make signoff`` (fixed in cd7ed1a).

The clock report failed:

.. code-block:: text

   FAIL  clock_insertion_ss_ps 392.3  latest latency of clk at ss, at most 350.0
   PASS  clock_skew_ss_ps 51.3  spread of latencies of clk over all sinks at ss, SRAM clock pins included, at most 80.0
   PASS  clock_insertion_ff_ps 274.4  latest latency of clk at ff, at most 350.0

The new pins moved the placement, and the tree builder again built a slow
tree for ``u_clock_gate_relay_0``: the gate's input at 157.0 ps, its registers'
mean at 380.1 ps, and every other gate balanced up to 20 ps under it (the
estimate's target was 359.3 ps). As in run 18, relay_0's 802 registers reach
from the west strip to bank 3, and the gate stood at bank 0's tap.

So the slew aim alone does not hold the insertion from one placement to the
next. On this run's placement, built to the tree stage only and estimated
there, we read the latest gate's mean arrival under two changes:

.. list-table::
   :header-rows: 1

   * - Clock gates
     - Latest gate's mean arrival (estimate)
   * - ``ICGx1_ASAP7_75t_R`` at the listed taps (this run)
     - 379.3 ps (relay_0)
   * - ``ICGx1_ASAP7_75t_R``, each gate at the tap nearest its registers' centre
     - 338.5 ps (relay_0)
   * - ``ICGx2_ASAP7_75t_SL``, nearest tap
     - 297.5 ps
   * - ``ICGx4_ASAP7_75t_SL``, listed taps
     - 305.5 ps
   * - ``ICGx4_ASAP7_75t_SL``, nearest tap
     - 280.1 ps (relay_2), all ten gates within 244 to 280 ps

The RTL's ``ICGx1`` drives the first buffer of each tree weakly, and the tree
builder then adds levels. Commit cd7ed1a takes ``ICGx4_ASAP7_75t_SL`` for
every gate at the tree stage and puts each gate at the tap nearest its
registers; run 21 measures it.

The rest of this run, on its layout: ECO before and after ``setup_ss 30.9
hold_ff 14.5`` and ``setup_ss 30.9 hold_ff 17.8``, 1,120 nets routed again;
routed report +20.5 ps of setup at SS (flow's extraction), +159.0 ps in shift,
+18.3 ps of hold at FF, 14,607.2 um² of cells, hold buffers 5.16%, SLVT 6.2%;
floorplan and scan check 84 passed, area check passed, timing models 0 failed
(worst 0.95 ps), abstract 15 passed, scan shift 10 passed, pin access PASS
(9,028 access points, 753 of 753 nets joined).

The sign-off ran to its end in 10,492 s for the whole run:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   FAIL  record       15 of 16 items passed
   SIGNOFF FAIL memtable_engine_8533 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check but the record passed, the lock included, since the clone stood
where the locked copies are found. The record check failed on setup slack,
+33.7 ps against run 19's row of +74.0 ps, as foreseen above. Its figures:
setup +33.7 ps, hold +17.8 ps, static IR drop 2.56% (17.9 mV), power 121.5 mW
at TT on the workload (88.9 mW of it in the SRAMs), mutants 93.3% and 85.0% in
control logic, 15.7 cycles per operation. So with the old clock gates only
the clock insertion (our check) and the record rows stood between this flow
and a release; run 21 mends the first, and its record run renewed the rows.
