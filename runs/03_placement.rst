Run 03: placement of a later RTL
================================

The same commands as run 02 (``make place``, ``make equivalence``, ``scripts/check_floorplan``, ``make image`` and
the early sign-off run with a provisional design file) on a later RTL, whose file hashes are in
``build/flow/reports/1_synth_rtl.sha256`` (hash of that list 8072626c). The bank's link sequencer had changed.

.. list-table:: Cells by unit after synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_bank_0`` to ``u_bank_3`` (each with four SRAMs)
     - 17,178, 17,407, 17,122, 16,964
     - 4,432, 4,430, 4,428, 4,426
   * - ``u_result_merge``
     - 6,422
     - 1,126
   * - ``u_context_table``
     - 5,473
     - 1,800
   * - ``u_command_intake``
     - 4,576
     - 543
   * - ``u_flush_unit`` (with two page buffers)
     - 4,223
     - 1,115
   * - ``u_response_port``
     - 1,569
     - 136
   * - ``u_control_registers``
     - 755
     - 129
   * - ``u_apb_bridge``
     - 365
     - 118
   * - ``u_bank_manager``
     - 346
     - 45
   * - ``u_height_generator``
     - 74
     - 16
   * - clock gates, reset synchronizers, relays, top
     - 138
     - 28
   * - total
     - 92,612
     - 22,772

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - core, die
     - 382.32 x 191.16 um, 386.64 x 195.48 um
   * - utilization at the floorplan, placed
     - 53.31%, 56.9%
   * - placed cells, area
     - 102,992, 16,001 um² (12,020 cells added by placement: port buffers, repair, ties)
   * - threshold voltages
     - RVT 87.4%, LVT 7.7%, SLVT 4.9% of cells
   * - setup WNS, TNS; hold WNS
     - +26.2 ps, 0; +20.4 ps
   * - scan
     - 22,768 flops, chains 0 to 8 of 2,520 or 2,521 on clk, chain 9 of 82 on apb_clk
   * - equivalence of the placed netlist to the RTL
     - equivalent, 13 s
   * - floorplan check
     - 83 passed, 0 failed

The worst setup paths, on ideal clocks, are now the in-flight match (``u_command_intake.compare_hits``, +26.2 to
+59 ps) and the sequence counter's long chain of OR gates (``u_command_intake.last_sequence[46]``, +41.5 ps);
the merge's compare (``u_result_merge.stage_survivor[2]``) follows at +56.5 ps. Nothing failed. The whole flow
from synthesis to the floorplan check took 90 s.
