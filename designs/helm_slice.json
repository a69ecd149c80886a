{
  "top": "helm_slice",
  "files": [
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "helm_tb",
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
      "+test=exits",
      "+test=abort",
      "+test=prefetch",
      "+test=axi_error",
      "+test=backpressure",
      "+test=rewrite",
      "+test=apb",
      "+test=resets",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/helm_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/helm_slice/config.mk",
    "sdc": [
      "constraints/helm_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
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