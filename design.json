{
  "top": "dpe",
  "files": [
    "rtl/dpe_sync.v",
    "rtl/dpe_reset_sync.v",
    "rtl/dpe_clock_gate.v",
    "rtl/dpe_sram_256x128.v",
    "rtl/dpe_sram_256x64.v",
    "rtl/dpe_rf_128x64.v",
    "rtl/dpe_db_intake.v",
    "rtl/dpe_sched.v",
    "rtl/dpe_fetch.v",
    "rtl/dpe_qctx.v",
    "rtl/dpe_window.v",
    "rtl/dpe_tracker.v",
    "rtl/dpe_inval.v",
    "rtl/dpe_req_arb.v",
    "rtl/dpe_ats_intake.v",
    "rtl/dpe_regs.v",
    "rtl/dpe_cpl_intake.v",
    "rtl/dpe_staging.v",
    "rtl/dpe_xlate.v",
    "rtl/dpe_desc_out.v",
    "rtl/dpe_ring_node.v",
    "rtl/dpe_ring_bridge.v",
    "rtl/dpe.v"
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
      "sim/fakeram_256x128.v",
      "sim/fakeram_256x64.v",
      "sim/fakeregfile_128x64.v",
      "sim/icg_cell.v",
      "build/bench/src/tb/dpe_ref.sv",
      "build/bench/src/tb/dpe_tb_pkg.sv",
      "build/bench/src/tb/dpe_tb.sv"
    ],
    "inc": [
      "build/bench/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cold,cache,cache_burst,window_range,buffer_range",
      "+test=rings",
      "+test=neighbours,sweep,pick_share,pick_staging_full,pick_order,pick_table_full,pick_output_full",
      "+test=bunched",
      "+test=inval,unaffected,unaffected_held,window_kept,walk_fill,walk_upper",
      "+test=invq,window_stale,inval_programming",
      "+test=errors,error_stop,error_gap,error_inval,error_burst,error_program,error_program_entries",
      "+test=backpressure,held_table",
      "+test=program,held_program,program_fill",
      "+test=resets,reset_edge,reset_fields",
      "+test=reset_min,scan_mode,scan_traffic +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/bench/src/tb/dpe_ref.sv",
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
