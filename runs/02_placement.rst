Run 02: placement with the checks
=================================

``make place``, ``make equivalence``, ``scripts/check_floorplan`` and the early sign-off run on the placed DEF, on
the RTL whose file hashes are in ``build/flow/reports/1_synth_rtl.sha256`` (hash of that list 0314f03d).
The sign-off run used a provisional design file outside the repository, since the design file was not there
yet; the lock, design and bench checks were not run.

.. list-table:: Cells by unit after synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_bank_0`` to ``u_bank_3`` (each with four SRAMs)
     - 17,150, 17,399, 17,190, 15,890
     - 4,432, 4,430, 4,428, 4,426
   * - ``u_result_merge``
     - 6,525
     - 1,126
   * - ``u_context_table``
     - 5,470
     - 1,800
   * - ``u_command_intake``
     - 4,505
     - 543
   * - ``u_flush_unit`` (with two page buffers)
     - 4,212
     - 1,115
   * - ``u_response_port``
     - 1,502
     - 136
   * - ``u_control_registers``
     - 746
     - 129
   * - ``u_apb_bridge``
     - 365
     - 118
   * - ``u_bank_manager``
     - 335
     - 45
   * - ``u_height_generator``
     - 74
     - 16
   * - clock gates, reset synchronizers, relays, top
     - 150
     - 28
   * - total
     - 91,513
     - 22,772

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - core, die
     - 382.32 x 191.16 um, 386.64 x 195.48 um
   * - utilization at the floorplan, placed
     - 53.31%, 56.7% (cells, taps and macros 57.2%)
   * - placed cells, area
     - 101,025, 15,831 um² (10,298 cells added by placement: port buffers, repair, ties)
   * - threshold voltages
     - RVT 88.2%, LVT 7.5%, SLVT 4.3% of cells
   * - setup WNS, TNS; hold WNS
     - +3.0 ps, 0; +15.7 ps
   * - scan
     - 22,768 flops, chains 0 to 8 of 2,520 or 2,521 on clk, chain 9 of 82 on apb_clk
   * - equivalence of the placed netlist to the RTL
     - equivalent, 15 s
   * - early sign-off (sdc, constrained, exceptions, taps)
     - passed, 3 minutes
   * - sign-off placement, size, structure, grid, macros and crossings on the placed DEF
     - passed
   * - floorplan check
     - all passed

The worst setup paths, on ideal clocks:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Path
   * - ``u_result_merge.stage_survivor[0]``
     - +3.0
     - from ``u_bank_0.result_out[37]``, 28 levels of sequence compare among the candidates
   * - ``u_command_intake.compare_hits[6]``
     - +21.6
     - in-flight key and bound match against each context
   * - ``u_bank_2.step[58]``
     - +33.4
     - bank compare stage
   * - ``u_command_intake.last_sequence[46]``
     - +60.7
     - a chain of about 30 OR gates from ``u_control_registers.held_low``

Nothing failed, but the worst path has 3 ps to spare before the clock tree, whose skew budget is 80 ps. The
merge's compare across the candidates and the in-flight match are the first places to pipeline.

The floorplan check was also run on a copy of the placed DEF with one key macro turned from MY to R0, and
failed on it as it should (``key_south: R0, clock pin at west-top``, exit 1). The equivalence check was run on a
copy of the placed netlist with one AND2 changed to an OR2 and found it not equivalent (exit 1).
