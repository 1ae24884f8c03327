Run 15: release 1.2 stages on the development build
====================================================

Commit 992bc00 on the development build, whose 1.0 and 1.1 layouts are run
14's (the rebuilt 1.1 DEF equals its reference, ``b3f4343c...``). Beside it, a
new clone of a723a3d with an empty build folder ran ``make eco-gds`` and wrote a
1.1 DEF with the same SHA-256, ``b3f4343c3b34...``, with the six tool versions
of the reference. This is not
a release run: it builds the 1.2 layout to GDS and stops there. The 1.2
sign-off, parasitics, clock report and views did not run in this session.

The twice-patched RTL changes one register input,
``u_apb_bridge.response_read_data[31]/D``. The logic difference copies four
cells (two ``AO32x1``, one ``OR3x1``, one ``AND4x1``) and reuses 14 base nets
proved equal by SAT. ``eco/spare_map.py`` rewrites them as nine spare gates and
assigns each to the nearest free spare of its type:

.. list-table::
   :header-rows: 1

   * - Spare
     - Type
     - Now computes
     - From its target (um)
   * - ``spare_58_4``
     - NAND2
     - ``_072_`` and ``_048_`` of the bank manager
     - 4.2
   * - ``spare_58_3``
     - NAND2
     - ``eco_fill_3_y`` and ``_071_`` of the bank manager
     - 9.0
   * - ``spare_58_5``
     - NOR2
     - the two NANDs above: count of 448 or more
     - 10.1
   * - ``spare_57_9``
     - AO22
     - the old read-data terms ``_0257_``, ``_0380_``, ``_0258_``, ``_4984_``
     - 5.6
   * - ``spare_55_9``
     - AO22
     - OR of ``spare_57_9`` and ``spare_58_5``
     - 5.9
   * - ``spare_54_9``
     - AO22
     - OR of ``_0450_`` and ``spare_55_9``
     - 7.2
   * - ``spare_54_4``
     - NAND2
     - ``_218_`` and ``_125_`` of the APB bridge
     - 13.4
   * - ``spare_207_1``
     - INV
     - ``spare_54_4`` inverted
     - 19.6
   * - ``spare_213_9``
     - AO22
     - the register input, from ``spare_54_9``, ``spare_207_1``, ``_159_``,
       ``_124_``
     - 18.4

An AO22 used as an OR takes each operand on both inputs of its pair, so no tie
cell is needed. Free spares left: INV 427, BUF 214, NAND2 425, NOR2 427, AOI22
214, OAI22 214, AO22 210. With a bound of 5 um in place of 60 the assignment
stopped ("no free AO22 spare within 5.0 um ... the nearest, spare_213_9, is
18.4 um away"), and with the prefix ``eco_fill`` against 1.1's netlist the
logic difference stopped on ``eco_fill_0`` and seven more names.

Stage times: spares 17 s, cells 6 s, scratch 57 s, route 24 s, splice 6 s,
final 5 s, reports 33 s, GDS 216 s. The route comparison against 1.1::

    nets added 9, removed 0, base nets rerouted 20
    clock nets rerouted 0:
    rerouted but not changed by the ECO 0:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extraction)
     - 1.1 (run 14)
     - 1.2 (this run)
   * - setup at SS, functional
     - +115.7 ps
     - +44.0 ps
   * - worst path at SS
     - ``request_write_data[0]`` to ``held_low_below[31]``
     - ``request_address[7]`` to ``response_read_data[31]``
   * - hold at SS, FF
     - +47.5 ps, +18.5 ps
     - +47.5 ps, +18.5 ps
   * - cells
     - 96,828
     - 96,828

The route went through several failed set-ups before this one. Keep-outs
beside every clock wire on the whole die (143,263 blockages) kept the router
in set-up for 20 minutes at 33 GB, and it was stopped. A top layer of M4 made
the router take up and route anew the seven changed nets with wires on M5 and
above; closing M5 to M7 by blockages round the change made it take them up
too. Taps from the new pins to each net's nearest old pin, with the base
wiring held, removed both. Two anchor pins on ``u_control_registers._1509_``
failed (no access point on B1, end-of-line spacing on C) and are excluded.

The router's own report of the scratch design still lists violations
against the keep-outs and among held wires (special wires of held nets that
touch a keep-out, and short stubs cut off round the tap pins). None lists a
new or tap net against a base wire. The deck's DRC of the 1.2 layout has not
run, so the layout is not known to be clean.

The mask comparison (``make eco12-masks``, 6 minutes on four threads) found six
of the GDS's 44 layers changed, all in the allowed set::

    build/eco/6_final.gds against build/eco_1_2/6_final.gds: 44 layers, 6 differ, 0 of them outside the allowed set (M1 M2 M3 M4 V0 V1 V2 V3)
    20/0      M2                     114       0  allowed
    21/0      V1                      94       0  allowed
    25/0      V2                     130       0  allowed
    30/0      M3                     112       0  allowed
    35/0      V3                     123       0  allowed
    40/0      M4                      57       0  allowed

No base layer, no M1 and nothing at V4 or above differs from 1.1.

The sign-off's frozen check alone (``signoff run ... --only frozen``, 546 s)
passed 17 of 17 items against 1.1's final DEF, with ports, pins, pin order,
outline, base layers and clock tree kept and M5 to M9 with V4 to V9 unchanged::

    PASS  frozen       17 of 17 items passed, 546 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29

A second partial sign-off (``--only frozen,goals,equiv,routing,structure,
placement,macros``) passed equiv (6 of 6, 398 s), frozen, structure (7 of 7),
placement (4 of 4) and macros (11 of 11), and failed routing on four cut
shorts::

    fail rules/Cut_Short/V1: 3 ... _4984_ at 31.617 71.433 um, u_bank_manager._071_ at 62.991 78.417 um, u_control_registers._0258_ at 33.561 74.061 um
    fail rules/Cut_Short/V2: 1 ... u_control_registers._0258_ at 33.525 74.061 um

Each was a tap that landed on its anchor pin at the net's own via and drew
the same via again, since the scratch design had taken that via off the held
copy. The splice now leaves out tap pieces that the net already has (89b34b8),
and the scratch design is written in sorted order (two hash seeds gave the
same file). The goals check failed only because a partial run measures no
bench figure. On the fixed layout, ``--only frozen,routing`` passed::

    PASS  frozen       17 of 17 items passed, 527 s
    PASS  routing      6 of 6 items passed, 1154 s

with ``router_violations`` 0 and ``nets_rerouted`` 29. The figures below up to
the mask comparison come from the first layout; the rerun on the fixed layout
is given after them. The project's own checks on the 1.2 layout, with sign-off's
parasitics (extraction 1,452 s)::

    ECO EQUIVALENCE PASS
    clk      ss        19403    288.8    326.8    344.0     55.2          326.8
    clk      ff        19403    194.7    228.0    242.6     47.9          228.0
    ss: 19487 sinks, largest change +0.05 ps at u_control_registers.get_count[16]$_SDFFE_PP0P_/CLK (clk), 0 above 1.0 ps
    ff: 19487 sinks, largest change +0.03 ps at u_control_registers.get_count[15]$_SDFFE_PP0P_/CLK (clk), 0 above 1.0 ps
    rising_edge                  largest change   +1.79 (rsp_data[34] from clk), 8 arcs above 0.5
    bound 2.0 ps, capacitance 0.1 fF: 0 arcs above, 0 more on excepted pins

.. list-table:: Release 1.2 against 1.1, sign-off's parasitics
   :header-rows: 1

   * - Figure
     - 1.1 (run 14)
     - 1.2 (this run)
   * - clock insertion, latest sink, SS and FF
     - 344.0 ps, 242.6 ps
     - 344.0 ps, 242.6 ps
   * - skew at SS and FF, SRAM pins included
     - 55.2 ps, 47.9 ps
     - 55.2 ps, 47.9 ps
   * - largest sink change against 1.1, SS and FF
     - (1.1 against 1.0: +3.40 ps, +2.59 ps)
     - +0.05 ps, +0.03 ps (bound 1 ps)
   * - largest arc change against 1.1, SS, TT, FF
     - (1.1 against 1.0: +13.0 ps on ``rsp_data[36]``)
     - +1.79, +1.33, +1.15 ps on ``rsp_data[34]`` (bound 2 ps)

On the first layout our scan shift (10 of 10 chains), floorplan (84 of 84),
area (hold buffers 4.85%, SLVT 3.96%), timing-model (worst difference 0.86 ps)
and abstract (15 of 15) checks passed on the 1.2 views.

Rerun on the fixed layout (commit 89b34b8): sign-off parasitics (1,156 s),
clock report, views, ECO equivalence, the sink and arc comparisons and the mask
comparison gave the same results as above: ``ECO EQUIVALENCE PASS``, insertion
344.0/242.6 ps and skew 55.2/47.9 ps, 0 sinks beyond 1 ps (largest +0.05 ps at
SS, +0.03 ps at FF), 0 arcs beyond 2 ps (largest +1.79 ps), and six layers
changed, none outside the allowed set. The scan, floorplan, area,
timing-model and abstract checks were not rerun on it.

Not run: the rest of the 1.2 sign-off (DRC, LVS, timing, power, IR drop, the
faults among them), the pin-access check of the 1.2 views, and a release run
from a clean clone.
