{
  "top": "helm_cfg",
  "files": [
    "rtl/helm_cfg.v",
    "rtl/helm_loop_ctrl.v",
    "rtl/helm_bank_tags.v",
    "rtl/helm_desc_table.v",
    "rtl/helm_loader.v",
    "rtl/helm_fill_fifo.v",
    "rtl/helm_apb_side.v",
    "rtl/helm_core_regs.v",
    "rtl/helm_counter.v",
    "rtl/helm_sram_256x128.v",
    "rtl/helm_sram_256x64.v",
    "rtl/helm_reset_sync.v",
    "rtl/helm_sync_bit.v",
    "rtl/helm_slice.v",
    "rtl/helm_sram_64x256.v",
    "rtl/helm_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0582,
      "target_ns": 1.0582
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "helm_tb",
    "files": [
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "model/helm_model.sv",
      "tb/helm_bench_if.sv",
      "tb/helm_axi_memory.sv",
      "tb/helm_bench.sv",
      "tb/helm_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=exits,abort",
      "+test=prefetch,pend_choice",
      "+test=axi_error,fault_choice,abandon_fault",
      "+test=backpressure",
      "+test=rewrite,commit_end",
      "+test=apb",
      "+test=reset_ready,reset_read,resets",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=exit_lost,status_handover"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/helm_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "helm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/helm_cfg/config.mk",
    "sdc": [
      "constraints/helm_cfg/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_context_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Mapping of nomadic multimedia applications on the ADRES reconfigurable array processor",
      "Mapping an H.264/AVC decoder onto the ADRES reconfigurable architecture"
    ]
  }
}