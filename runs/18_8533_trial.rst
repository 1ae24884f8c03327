Run 18: speed grade 8533, trial synthesis, placement and first layout
=====================================================================

The first build of the 8533 sources (release 1.2's RTL folded into main, clk at
937.5 ps) with release 1.0's flow and settings, on 2026-12-24, eight threads:
``make place``, ``make path-classes``, then ``make final`` and ``make views``.
Spare groups were placed at placement (``flow/spares.tcl``).

Synthesis and floorplan
-----------------------

Synthesis gave 78,054 cells, 19,469 of them registers (release 1.0: 77,441 at
six contexts; release 1.2's own synthesis 77,637). Its estimate, on ideal clocks
and before any repair, missed the period by 148.5 ps on the result merge's
first stage (``u_bank_0.result_out`` to ``u_result_merge.stage_survivor``, a
chain of 26 and-or gates that compares the 48-bit sequences of the five
sources). The floorplan check read 36,864.6 um² of cells and macros, 52.80% of
the core, so the synthesized cells take 11,280.7 um² against the budget of
12,118 um² (release 1.0: 11,245 um²). The outline, pins and macros are 1.2's.

Placement
---------

With scan flops, clock gates, the 5% derates, the 10% SRAM derate and the
uncertainty in, on ideal clocks and placement parasitics, the placed layout
had +21.9 ps of setup and +16.3 ps of hold at SS, 88,423 cells, 13,569.4 um² of
cells (56.1% of the core with the macros), 4.7% SLVT, and 204 spare groups of
208.2 um². Release 1.0 had +24.3 ps at 1,072 ps at the same stage.

.. list-table:: Worst setup path of each class at placement, SS (make path-classes)
   :header-rows: 1

   * - Class
     - func (ps)
     - shift (ps)
     - Worst path in func
   * - SRAM output capture
     - +279.0
     - +9,341.5
     - ``u_bank_1.u_record_sram_high`` read data to ``read_record[112]``
   * - key and sequence compare
     - +53.9
     - +9,116.4
     - ``u_bank_2.compare_key[2]`` to ``step[51]``
   * - pointer select and scheduler
     - +95.0
     - +9,157.5
     - ``u_bank_1.step[82]`` to the key SRAM's ``ce_in``
   * - context broadcast
     - +55.2
     - +9,117.7
     - ``u_bank_3.compare_access[12]`` to ``u_context_store.owed[1]``
   * - merge
     - +21.9
     - +9,084.4
     - ``u_bank_0.relay_out[209]`` to ``u_result_merge.stage_survivor[2]``
   * - west ports
     - +121.2
     - +5,603.7
     - ``u_response_port.rsp_data[85]`` to ``rsp_data[85]``
   * - east ports
     - +81.3
     - +5,616.3
     - ``u_east_reset_sync`` to ``flush_tvalid``
   * - crossings, ``apb_clk`` to ``clk``
     - +127.0
     - +127.0
     - ``u_apb_bridge.request_write_data[1]`` to
       ``u_control_registers.held_low_below[31]``
   * - crossings, ``clk`` to ``apb_clk``
     - +698.5
     - +698.5
     - ``u_apb_bridge.response_read_data[4]`` to ``prdata_register[4]``
   * - ``FILL`` and ``NEARLY_FULL`` read
     - +229.8
     - +233.0
     - ``u_apb_bridge.request_address[4]`` to ``response_read_data[31]``
   * - every path
     - +21.9
     - +127.0
     -

No class was short at placement, so no RTL, threshold or placement change was
made before the clock tree, and the placed timing was within the trial's bound
of -47 ps. The plan had expected the compare, the crossings and the ports to be
short, from release 1.0's routed slacks less the 134.5 ps. At placement the
crossing paths take 810 ps of their 937.5 ps, and release 1.0's routed
shift-mode path had taken 952 ps of 1,072 ps; that layout had placed
``held_low_below`` farther from the APB bridge.

First layout
------------

The clock tree, repair, route and fill ran clean: 1 gcell edge of overflow (as
in 1.0), 0 router violations, 0 antenna violations. The timing ECO on the
sign-off command's parasitics of the filled layout read:

.. code-block:: text

   before setup_ss 29.0 hold_ss 21.9 setup_ff 246.2 hold_ff 8.5 electrical_violations 0
   after setup_ss 29.0 hold_ss 29.4 setup_ff 220.7 hold_ff 18.1 nets_rerouted 2357

The routed report on the flow's extraction gave +20.1 ps of setup at SS in the
functional mode and +171.9 ps in shift, +18.0 ps of hold at FF, 99,797 cells,
14,698.2 um² of cells, hold buffers 6.07% of the cell area and 5.5% SLVT.

The clock report on the sign-off parasitics failed:

.. code-block:: text

   FAIL  clock_insertion_ss_ps 388.4  latest latency of clk at ss, at most 350.0
   PASS  clock_skew_ss_ps 62.2  spread of latencies of clk over all sinks at ss, SRAM clock pins included, at most 80.0
   PASS  clock_insertion_ff_ps 270.9  latest latency of clk at ff, at most 350.0
   PASS  clock_skew_ff_ps 58.5  spread of latencies of clk over all sinks at ff, SRAM clock pins included, at most 80.0

The mean latency at SS was 357.5 ps against 326.8 ps in release 1.0, and
14,380 sinks were over 350 ps. The clock gates' inputs came off the trunk at
157 to 161 ps as in 1.0, but the tree below ``u_clock_gate_relay_0`` took
219 ps on average (1.0: 171 ps). Its 802 registers relay bank results, the
context broadcast and flush entries across bank 0 and are spread from x = 14
to 300 um, and the tree builder gave them five levels. The path to the latest
relay register went through a ``BUFx24`` and a ``BUFx12f`` at 50 and 37 ps and
a ``BUFx8`` leaf at 48 ps. In bank 3's tree a ``BUFx4`` drove 24.6 fF in the
middle of the tree (50 ps). The gate balancing then raised every other gate
to 20 ps under the latest, so the whole tree moved late with it: the
estimated target was 336.8 ps, against 299.7 ps for release 1.0.

The tree builder's slew aim at SS was 85 ps, which allows those weak middle
stages. With the aim at 60 ps (the typical clock slew limit) and nothing else
changed, the trees below the gates came out at 272 to 319 ps of estimated mean
arrival, relay_0's at 316.0 ps, and the target at 299.4 ps, release 1.0's
value. Eight other settings of the aim and the skew bound were built to the
same stage to see how much the builder's result moves: the latest gate lay
between 319.4 and 352.7 ps, so the result moves by tens of ps with the aim and
is not monotonic in it. The aim of 60 ps and the skew bound of 30 ps were kept
(``tools/hooks.tcl``); run 19 measures them on the extracted layout.
