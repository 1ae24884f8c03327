Run 04: first clock tree
========================

``make cts`` on the placed design of run 03, with the first versions of ``flow/cts.tcl`` and the trunk on M6 and M7.
The trunk runs from the clock port at the north-west corner to a middle buffer, then to one buffer for the west
half and one for the east half, which feed the ten clock gates at their taps in the mid strip. The tree builder then
builds a tree below each gate, with the SRAM clock pins taken off first.

Timing at this stage rests on placement estimates, and they turned out to be no guide for the trunk. The estimate
ignores the non-default rule, so it priced the trunk as minimum-width wire and put the gate inputs at 237 to 239 ps
(SS), with 45 ps of wire delay on each 133 um segment. With a width of ``*2`` or ``*4`` it gave the same figures. The
routed layout of run 05 later showed the same trunk, without the repeater, at about 140 ps. The layers' width
tables allow 0.032 um and then 0.16 um on M6 and M7, so a rule of double width would have broken them; the trunk
rule is 0.16 um wide with 0.064 um spacing.

.. list-table:: Placement estimates at SS
   :header-rows: 1

   * - Figure
     - First tree
     - After balancing and SRAM hookup
   * - latency at the clock gates' inputs (ps)
     - 237 to 239
     - 237 to 239
   * - mean latency below a gate (ps)
     - 397 (east) to 462 (west)
     - 365 to 371
   * - SRAM clock pin ahead of its registers (ps)
     - 52 to -182
     - 5 to 37, one at -33

The trees below the gates came out balanced inside each gate (6 to 13 ps) but 65 ps apart from each other, because
the builder balances each listed net alone and the trees differ in size (541 to 3,899 sinks) and span. The stage now
evens them out with delay buffers at the clock inputs of the quicker gates, chosen from four cells by trial.

The first SRAM hookup put each pin on the most common parent net of the leaves behind its registers. A pin far from
that net's loads came out up to 182 ps behind its registers, and four pins on one net slowed the whole net. The pin
now tries every parent net behind its registers and keeps the one whose lead is nearest 20 ps, in two rounds.

Nothing was routed in this run, and the figures above are estimates.
