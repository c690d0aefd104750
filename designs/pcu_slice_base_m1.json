{
  "top": "pcu_slice",
  "files": [
    "build/base_m1/src/rtl/pcu_pkg.sv",
    "build/base_m1/src/rtl/pcu_clock_gate.sv",
    "build/base_m1/src/rtl/pcu_sram_256x64.sv",
    "build/base_m1/src/rtl/pcu_sram_64x256.sv",
    "build/base_m1/src/rtl/pcu_features.sv",
    "build/base_m1/src/rtl/pcu_squash.sv",
    "build/base_m1/src/rtl/pcu_enumerator.sv",
    "build/base_m1/src/rtl/pcu_slice_state.sv",
    "build/base_m1/src/rtl/pcu_param_staging.sv",
    "build/base_m1/src/rtl/pcu_forward_buffer.sv",
    "build/base_m1/src/rtl/pcu_refresh_sweep.sv",
    "build/base_m1/src/rtl/pcu_write_queue.sv",
    "build/base_m1/src/rtl/pcu_decision_port.sv",
    "build/base_m1/src/rtl/pcu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "katydid_tb",
    "files": [
      "build/base_m1/src/rtl/pcu_reset_sync.sv",
      "build/base_m1/src/rtl/pcu_sync.sv",
      "build/base_m1/src/rtl/pcu_sram_256x128.sv",
      "build/base_m1/src/rtl/pcu_tod_cross.sv",
      "build/base_m1/src/rtl/pcu_ingress.sv",
      "build/base_m1/src/rtl/pcu_dispatch.sv",
      "build/base_m1/src/rtl/pcu_book_store.sv",
      "build/base_m1/src/rtl/pcu_template_store.sv",
      "build/base_m1/src/rtl/pcu_merge.sv",
      "build/base_m1/src/rtl/pcu_formatter.sv",
      "build/base_m1/src/rtl/pcu_beat_pipe.sv",
      "build/base_m1/src/rtl/katydid_pcu.sv",
      "build/base_m1/src/tb/pcu_ref_model.sv",
      "build/base_m1/src/tb/katydid_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=refresh",
      "+test=params",
      "+test=starve",
      "+test=reset_core",
      "+test=reset_tod",
      "+test=reset_both",
      "+test=beats",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/base_m1/src/tb/pcu_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "build/base_m1/src/tb/macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "build/base_m1/src/tb/macros/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pcu_slice.func.sdc"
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
