{
  "top": "inlet_ra",
  "files": [
    "rtl/ra_sync.sv",
    "rtl/ra_reset_sync.sv",
    "rtl/ra_clock_gate.sv",
    "rtl/ra_sram_bank.sv",
    "rtl/ra_memory_pair.sv",
    "rtl/ra_intake.sv",
    "rtl/ra_defer_buffer.sv",
    "rtl/ra_table_update.sv",
    "rtl/ra_list_manager.sv",
    "rtl/ra_search_engine.sv",
    "rtl/ra_region_control.sv",
    "rtl/ra_repair_output.sv",
    "rtl/ra_apb_regs.sv",
    "rtl/inlet_ra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_apb",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inlet_ra_tb",
    "files": [
      "model/inlet_ra_model.sv",
      "tb/inlet_ra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=epoch_wrap",
      "+test=core_reset,status_crossing_reset",
      "+test=apb_reset,config_crossing_reset",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3",
      "+test=dr16_full,dr16_overflow,dr17,dr21",
      "+test=dr6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/inlet_ra_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/inlet_ra.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fault_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
