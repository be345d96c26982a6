{
  "top": "dpe",
  "files": [
    "build/fix/src/rtl/dpe_sync.v",
    "build/fix/src/rtl/dpe_reset_sync.v",
    "build/fix/src/rtl/dpe_clock_gate.v",
    "build/fix/src/rtl/dpe_sram_256x128.v",
    "build/fix/src/rtl/dpe_sram_256x64.v",
    "build/fix/src/rtl/dpe_rf_128x64.v",
    "build/fix/src/rtl/dpe_db_intake.v",
    "build/fix/src/rtl/dpe_sched.v",
    "build/fix/src/rtl/dpe_fetch.v",
    "build/fix/src/rtl/dpe_qctx.v",
    "build/fix/src/rtl/dpe_window.v",
    "build/fix/src/rtl/dpe_tracker.v",
    "build/fix/src/rtl/dpe_inval.v",
    "build/fix/src/rtl/dpe_req_arb.v",
    "build/fix/src/rtl/dpe_ats_intake.v",
    "build/fix/src/rtl/dpe_regs.v",
    "build/fix/src/rtl/dpe_cpl_intake.v",
    "build/fix/src/rtl/dpe_staging.v",
    "build/fix/src/rtl/dpe_xlate.v",
    "build/fix/src/rtl/dpe_desc_out.v",
    "build/fix/src/rtl/dpe_ring_node.v",
    "build/fix/src/rtl/dpe_ring_bridge.v",
    "build/fix/src/rtl/dpe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpe_tb",
    "files": [
      "build/fix/src/sim/fakeram_256x128.v",
      "build/fix/src/sim/fakeram_256x64.v",
      "build/fix/src/sim/fakeregfile_128x64.v",
      "build/fix/src/sim/icg_cell.v",
      "build/fix/src/tb/dpe_ref.sv",
      "build/fix/src/tb/dpe_tb_pkg.sv",
      "build/fix/src/tb/dpe_tb.sv"
    ],
    "inc": [
      "build/fix/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cold,cache,cache_burst",
      "+test=rings",
      "+test=neighbours,sweep",
      "+test=bunched",
      "+test=inval,unaffected,unaffected_held,window_kept",
      "+test=invq,window_stale",
      "+test=errors",
      "+test=backpressure,held_table",
      "+test=program,held_program,program_fill",
      "+test=resets,reset_edge,reset_fields",
      "+test=reset_min,scan_mode,scan_traffic +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fix/src/tb/dpe_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
