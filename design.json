{
  "top": "memtable_engine",
  "files": [
    "rtl/memtable_pkg.sv",
    "rtl/memtable_bank_pkg.sv",
    "rtl/relay_register.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/bank_context_store.sv",
    "rtl/bank_compare_stage.sv",
    "rtl/bank_issue_scheduler.sv",
    "rtl/bank_link_sequencer.sv",
    "rtl/bank_flush_walker.sv",
    "rtl/memtable_bank.sv",
    "rtl/height_generator.sv",
    "rtl/context_table.sv",
    "rtl/command_intake.sv",
    "rtl/bank_manager.sv",
    "rtl/result_merge.sv",
    "rtl/response_port.sv",
    "rtl/flush_unit.sv",
    "rtl/apb_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/memtable_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "memtable_engine_tb",
    "files": [
      "tb/memtable_model.sv",
      "tb/memtable_engine_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ordering +seed=2",
      "+test=gap +seed=3",
      "+test=last_nodes +seed=4",
      "+test=rotation +seed=5",
      "+test=full +seed=6",
      "+test=stalls +seed=7",
      "+test=apb +seed=8",
      "+test=core_reset +seed=9",
      "+test=apb_reset +seed=10",
      "+test=resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/memtable_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_op",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
