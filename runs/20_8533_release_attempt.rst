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
(worst 0.95 ps), abstract 15 passed, scan shift 10 passed. The setup slack at
SS on the sign-off parasitics (+30.9 ps) lies 43 ps from the record rows of
run 19 (+74.0 ps), beyond the record check's 2% of the period, so this run's
record check cannot pass either. Its sign-off was let run for what it shows of
the other checks; its figures belong to a layout that the next commit
replaces.
