{
  "top": "ptg_pipe",
  "files": [
    "rtl/common/ptg_clock_gate.v",
    "rtl/common/ptg_ram_1p_256x128.v",
    "rtl/common/ptg_ram_2p_128x64.v",
    "rtl/common/ptg_reset_sync.v",
    "rtl/common/ptg_sync.v",
    "rtl/pipe/ptg_capture.v",
    "rtl/pipe/ptg_cdc_fifo.v",
    "rtl/pipe/ptg_dedup.v",
    "rtl/pipe/ptg_pipe.v",
    "rtl/pipe/ptg_pipe_ctrl.v",
    "rtl/pipe/ptg_record.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "towhee_ptg_tb",
    "files": [
      "rtl/top/ptg_aclk_gen.v",
      "rtl/top/ptg_arbiter.v",
      "rtl/top/ptg_assembly.v",
      "rtl/top/ptg_axil.v",
      "rtl/top/ptg_queue.v",
      "rtl/top/ptg_regs.v",
      "rtl/top/towhee_ptg.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/ptg_model.sv",
      "tb/towhee_ptg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload",
      "+test=single_pipe",
      "+test=reset_pipe",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=dedup_hazard",
      "+test=ageing",
      "+test=parser",
      "+test=cdc_ratio",
      "+test=axi_regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ptg_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ptg_pipe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
