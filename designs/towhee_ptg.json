{
  "top": "towhee_ptg",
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
    "rtl/pipe/ptg_record.v",
    "rtl/top/ptg_aclk_gen.v",
    "rtl/top/ptg_arbiter.v",
    "rtl/top/ptg_assembly.v",
    "rtl/top/ptg_axil.v",
    "rtl/top/ptg_queue.v",
    "rtl/top/ptg_regs.v",
    "rtl/top/towhee_ptg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk0",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk1",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk2",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk3",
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
      "port": "prst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "towhee_ptg_tb",
    "files": [
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/ptg_model.sv",
      "tb/towhee_ptg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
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
    "ptg_pipe",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/towhee_ptg_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
