{
  "top": "katydid_pcu",
  "files": [
    "rtl/pcu_pkg.sv",
    "rtl/pcu_clock_gate.sv",
    "rtl/pcu_sram_256x64.sv",
    "rtl/pcu_sram_64x256.sv",
    "rtl/pcu_features.sv",
    "rtl/pcu_squash.sv",
    "rtl/pcu_enumerator.sv",
    "rtl/pcu_slice_state.sv",
    "rtl/pcu_param_staging.sv",
    "rtl/pcu_forward_buffer.sv",
    "rtl/pcu_refresh_sweep.sv",
    "rtl/pcu_write_queue.sv",
    "rtl/pcu_decision_port.sv",
    "rtl/pcu_slice.sv",
    "rtl/pcu_reset_sync.sv",
    "rtl/pcu_sync.sv",
    "rtl/pcu_sram_256x128.sv",
    "rtl/pcu_tod_cross.sv",
    "rtl/pcu_ingress.sv",
    "rtl/pcu_dispatch.sv",
    "rtl/pcu_book_store.sv",
    "rtl/pcu_template_store.sv",
    "rtl/pcu_merge.sv",
    "rtl/pcu_formatter.sv",
    "rtl/pcu_beat_pipe.sv",
    "rtl/katydid_pcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "tb/pcu_ref_model.sv",
      "tb/katydid_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=refresh",
      "+test=params",
      "+test=starve",
      "+test=reset_core",
      "+test=reset_tod",
      "+test=reset_both",
      "+test=reset_phase",
      "+test=beats",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pcu_ref_model.sv",
  "macros": [
    {
      "name": "pcu_slice"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/macros/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/katydid_pcu.func.sdc"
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
