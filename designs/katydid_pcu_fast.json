{
  "top": "katydid_pcu",
  "files": [
    "build/fast/src/rtl/pcu_pkg.sv",
    "build/fast/src/rtl/pcu_clock_gate.sv",
    "build/fast/src/rtl/pcu_sram_256x64.sv",
    "build/fast/src/rtl/pcu_sram_64x256.sv",
    "build/fast/src/rtl/pcu_features.sv",
    "build/fast/src/rtl/pcu_squash.sv",
    "build/fast/src/rtl/pcu_enumerator.sv",
    "build/fast/src/rtl/pcu_slice_state.sv",
    "build/fast/src/rtl/pcu_param_staging.sv",
    "build/fast/src/rtl/pcu_forward_buffer.sv",
    "build/fast/src/rtl/pcu_refresh_sweep.sv",
    "build/fast/src/rtl/pcu_write_queue.sv",
    "build/fast/src/rtl/pcu_decision_port.sv",
    "build/fast/src/rtl/pcu_slice.sv",
    "build/fast/src/rtl/pcu_reset_sync.sv",
    "build/fast/src/rtl/pcu_sync.sv",
    "build/fast/src/rtl/pcu_sram_256x128.sv",
    "build/fast/src/rtl/pcu_tod_cross.sv",
    "build/fast/src/rtl/pcu_ingress.sv",
    "build/fast/src/rtl/pcu_dispatch.sv",
    "build/fast/src/rtl/pcu_book_store.sv",
    "build/fast/src/rtl/pcu_template_store.sv",
    "build/fast/src/rtl/pcu_merge.sv",
    "build/fast/src/rtl/pcu_formatter.sv",
    "build/fast/src/rtl/pcu_beat_pipe.sv",
    "build/fast/src/rtl/katydid_pcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_tod",
      "period_ns": 6.206,
      "target_ns": 6.206
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tod_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "katydid_tb",
    "files": [
      "build/fast/src/tb/pcu_ref_model.sv",
      "build/fast/src/tb/katydid_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=config +period_ns=0.833",
      "+test=refresh +period_ns=0.833",
      "+test=params +period_ns=0.833",
      "+test=starve +period_ns=0.833",
      "+test=reset_core +period_ns=0.833",
      "+test=reset_tod +period_ns=0.833",
      "+test=reset_both +period_ns=0.833",
      "+test=reset_phase +period_ns=0.833",
      "+test=beats +period_ns=0.833",
      "+test=random +seed=1 +period_ns=0.833",
      "+test=random +seed=2 +period_ns=0.833"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fast/src/tb/pcu_ref_model.sv",
  "macros": [
    {
      "name": "pcu_slice"
    },
    {
      "name": "fakeram_256x128",
      "model": "build/fast/src/tb/macros/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "build/fast/src/tb/macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "build/fast/src/tb/macros/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/katydid_pcu.fast.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
