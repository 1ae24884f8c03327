Run 01: first placement of the RTL
==================================

The first RTL that elaborated was synthesized and placed with ``make place``: synthesis, floorplan, power grid,
scan swap, first global placement, scan stitch, timing-driven global placement, repair and legal placement.

Synthesis gave 99,740 cells, 22,753 of them registers, and 13,656 um² of cells beside 25,584 um² of macros;
the synthesis estimate missed the clock by 61 ps, on the in-flight match from ``u_context_table`` into
``u_command_intake.compare_hits``. The floorplan came out at 386.64 by 193.32 um of core (53.21%), with a mid
strip of 25.08 um. After placement the setup slack was +50.0 ps, hold +15.9 ps, with 109,613 cells and 57% of
the core used.

The scan stitch found only one of the two synchronizers of the APB bridge. It looked for a first stage whose
data came from the other clock through buffers alone, and the acknowledge synchronizer has a synchronous reset,
so a gate stands before its first stage. The chain could then have ended on that first stage. The stitch now
finds synchronizers by the registers of the RTL's synchronizer module (``first_stage``, ``second_stage``) and
found both in run 02; the floorplan check tests the last flop of each chain by name and by its source.
