Sizing: the number of contexts
==============================

The specification lets ``NUM_CONTEXTS`` lie between 6 and 10 after a trial
synthesis, and asks for the value that comes nearest the estimate of 50,000
cells. The first synthesis of the full RTL used 8 contexts (run 03). The second
used 6, after the RTL's portability fixes (``make synth`` on commit d5579c4,
``build/flow/reports/1_synth_cells.txt``). Both are the synthesis tool's counts
at SS before scan, with the four SRAMs of each bank counted in it.

.. list-table:: Cells after synthesis
   :header-rows: 1

   * - Unit
     - 8 contexts (run 03)
     - 6 contexts
   * - ``u_bank_0`` to ``u_bank_3``
     - 17,178, 17,407, 17,122, 16,964
     - 14,739, 14,476, 14,208, 13,572
   * - ``u_result_merge``
     - 6,422
     - 5,734
   * - ``u_context_table``
     - 5,473
     - 4,108
   * - ``u_command_intake``
     - 4,576
     - 3,642
   * - ``u_flush_unit``
     - 4,223
     - 4,077
   * - ``u_response_port``
     - 1,569
     - 1,013
   * - ``u_control_registers``
     - 755
     - 976
   * - ``u_apb_bridge``
     - 365
     - 365
   * - ``u_bank_manager``
     - 346
     - 330
   * - ``u_height_generator``
     - 74
     - 74
   * - clock gates, reset synchronizers, relays, top
     - 138
     - 145
   * - total
     - 92,612
     - 77,459
   * - registers
     - 22,772
     - 19,469

Each context adds about 390 registers to every bank, and in every bank most of
the logic is the load select of registers written once per command, because
the kit has no flip-flop with an enable. We set ``NUM_CONTEXTS`` to 6. That is
the nearest value, and it still leaves the design at 77,459 cells, about 55%
over the estimate of 50,000 and under the ceiling of 100,000 in the locked
limits. We did not pad or cut function to move the count. The estimate
assumed 7,000 to 9,500 um² of cells, and the synthesized cells at 6 contexts
take 11,243 um², so the core is 373.68 by 186.84 um rather than the plan's 350
by 175 to 365 by 182 um.

The workload run measured 14.54 cycles per operation at 8 contexts and 15.99 at
6 (signoff's bench check on commits 7b514cb and 3e0b59b), both inside the goal
of 24.
