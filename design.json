{
  "top": "kenitra_bvh",
  "files": [
    "rtl/bvh_pkg.sv",
    "rtl/cell_reset_pipe.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/bvh_regs.sv",
    "rtl/bvh_ingest.sv",
    "rtl/bvh_bank.sv",
    "rtl/bvh_read_sched.sv",
    "rtl/bvh_merge_tree.sv",
    "rtl/bvh_bins.sv",
    "rtl/bvh_split.sv",
    "rtl/bvh_task_queue.sv",
    "rtl/bvh_linear_emit.sv",
    "rtl/bvh_node_asm.sv",
    "rtl/kenitra_bvh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kenitra_bvh_tb",
    "files": [
      "tb/kenitra_bvh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=equal",
      "+test=order",
      "+test=regs",
      "+test=stall",
      "+test=reset",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=uniform",
      "+test=generated"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bvh_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_job_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
