{
  "top": "sme",
  "files": [
    "rtl/sme_pkg.sv",
    "rtl/sme.sv",
    "rtl/sme_accum.sv",
    "rtl/sme_ahb.sv",
    "rtl/sme_array.sv",
    "rtl/sme_clock_gate.sv",
    "rtl/sme_gather.sv",
    "rtl/sme_instr_queue.sv",
    "rtl/sme_issue.sv",
    "rtl/sme_pe.sv",
    "rtl/sme_regs.sv",
    "rtl/sme_reset_sync.sv",
    "rtl/sme_rf_128x64.sv",
    "rtl/sme_sram_64x256.sv",
    "rtl/sme_staging.sv",
    "rtl/sme_sync.sv",
    "rtl/sme_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sme_tb",
    "files": [
      "model/sme_model.sv",
      "tb/sme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=chains",
      "+test=wrstall",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=handshake",
      "+test=registers",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+7",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sme_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sme_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
