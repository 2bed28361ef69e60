{
  "top": "prf",
  "files": [
    "rtl/prf_pkg.sv",
    "rtl/prf.sv",
    "rtl/prf_bank.sv",
    "rtl/prf_bank_bist.sv",
    "rtl/prf_bank_entry.sv",
    "rtl/prf_bank_maint.sv",
    "rtl/prf_bank_restore.sv",
    "rtl/prf_bist_ctrl.sv",
    "rtl/prf_ckpt_ram.sv",
    "rtl/prf_ckpt_table.sv",
    "rtl/prf_clock_gate.sv",
    "rtl/prf_clock_mux.sv",
    "rtl/prf_cmd_unit.sv",
    "rtl/prf_ctx_ram.sv",
    "rtl/prf_datapath.sv",
    "rtl/prf_macro_clock_gate.sv",
    "rtl/prf_read_arbiter.sv",
    "rtl/prf_read_path.sv",
    "rtl/prf_rsp_buffer.sv",
    "rtl/prf_shift_clock_gen.sv",
    "rtl/prf_swap_engine.sv",
    "rtl/prf_sync.sv",
    "rtl/prf_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "test_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prf_tb",
    "files": [
      "tb/prf_model.sv",
      "tb/prf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering",
      "+test=checkpoint",
      "+test=swap",
      "+test=bist",
      "+test=bist +ram_fault=u_ctx_ram1:0:255:1,u_bank0.u_ckpt_ram0:37:42:0",
      "+test=reset",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/prf_model.sv",
  "macros": [
    "prf_bank",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prf/config.mk",
    "sdc": [
      "constraints/prf.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
