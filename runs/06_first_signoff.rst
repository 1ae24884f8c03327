Run 06: first whole sign-off of a routed layout
===============================================

``signoff run signoff/memtable_engine.toml`` on the routed layout of run 05 (RTL with six contexts), in 52
minutes. It ended ``SIGNOFF FAIL``. Coverage, mutants and the bench's reset test failed on the testbench and the RTL;
the failures below are the layout's, and each was fixed in the flow before run 07.

.. code-block:: text

   FAIL  equiv        fail macros: 2 of 2754 macro inputs differ from the synthesised netlist:
                      u_bank_3.u_record_sram_high.u_macro/clk, u_bank_0.u_key_sram_high.u_macro/clk
   FAIL  slack        fail hold/func/FF: -0.002942 ns, scan_in[1] to
                      u_bank_0.u_context_store.predecessors[0][18]$_DFFE_PP_/SI; 3 of 41578 endpoints miss
                      fail hold/shift/SS: -0.26931 ns, u_apb_bridge.request$_SDFFE_PP0P_/QN to
                      u_apb_bridge.u_request_sync.first_stage$_DFF_P_/D; 156 of 41579 endpoints miss
   FAIL  drc          fail rule/M7.W.2: 124 of 'Max. horizontal width of M7 : 640nm' at (139.66, 51.66) ...
   ERROR record       runs/signoff.csv does not exist yet

Diagnosis and fixes
-------------------

- **SRAM clocks on the wrong gate.** Two SRAM clock pins had been hung on a net of the always-enabled relay gate,
  because some registers behind their inputs are relay registers. That clocks the macro while its bank's gate is
  off, which equivalence rightly refused. The pin now keeps the gate that it had in the netlist, and only nets below
  that gate are candidates.
- **SRAM clock slew.** Our own check at TT showed 13 SRAM clock pins over the 60 ps limit (up to 100.6 ps), where a
  pin hung straight on a parent net far from it. Each SRAM pin now has a buffer of its own beside the pin, fed from a
  net one or two levels above the leaves of its registers, with the net and the buffer chosen by trial for a lead of
  20 ps. The worst clock pin slew at TT fell to 48 ps.
- **Shift-mode hold.** The shift constraints had no bound between the clocks, so the APB bridge's handshake paths
  were timed for hold as if synchronous. ``constraints/shift.sdc`` now holds the same bound and hold exception as
  the functional mode, with the reason.
- **Functional hold at FF.** Sign-off read hold 6 to 9 ps worse than the flow's extraction. The hold margin of the
  repairs went from 5 to 20 ps; hold buffers rose from 3.3% to 4.6% of the cell area.
- **M7 width.** The grid's via stack from M6 to M9 left an M7 pad as wide as the 1.6 um M9 strap. The stack now keeps
  to two columns of cuts (``stack_columns``), which makes the pad 0.628 um wide.
- **Clock insertion.** Sign-off read the mean clock arrival at SS as 350.4 ps, and our report (on the flow's
  extraction, which has no via resistance) 329 ps mean and 363 to 368 ps latest. The gate balancing also kept a delay
  buffer that overshot the target, so it now keeps a buffer only where it brings the gate nearer. The tree builder's
  slew aim went from 70 to 85 ps at SS, which left the worst clock pin slew at TT at 48 ps and brought the latest
  latency to 332 ps on the same RTL.

.. list-table:: Figures of run 06 (sign-off's own extraction unless noted)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack SS, FF (func)
     - +65.4 ps, +295.4 ps
   * - hold slack SS, FF (func); worst shift hold
     - +19.2 ps, -2.9 ps; -269.3 ps
   * - clock arrival at SS (mean), skew, clock slew at TT
     - 350.4 ps, 58.2 ps, 46.5 ps
   * - IR drop VDD, VSS
     - 1.48%, 1.98%
   * - power
     - 114.6 mW, 86.5 mW of it in the SRAMs
   * - router violations, DRC rules beyond a stock block
     - 0, one (M7.W.2, 124 markers)
   * - placement, grid, LVS, electrical, routing, clocks, sdc, constrained
     - passed
