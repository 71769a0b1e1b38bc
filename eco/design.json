{
  "top": "sme",
  "files": [
    "build/patched/rtl/sme_pkg.sv",
    "build/patched/rtl/sme.sv",
    "build/patched/rtl/sme_accum.sv",
    "build/patched/rtl/sme_ahb.sv",
    "build/patched/rtl/sme_array.sv",
    "build/patched/rtl/sme_clock_gate.sv",
    "build/patched/rtl/sme_gather.sv",
    "build/patched/rtl/sme_instr_queue.sv",
    "build/patched/rtl/sme_issue.sv",
    "build/patched/rtl/sme_pe.sv",
    "build/patched/rtl/sme_regs.sv",
    "build/patched/rtl/sme_reset_sync.sv",
    "build/patched/rtl/sme_rf_128x64.sv",
    "build/patched/rtl/sme_sram_64x256.sv",
    "build/patched/rtl/sme_staging.sv",
    "build/patched/rtl/sme_sync.sv",
    "build/patched/rtl/sme_writeback.sv"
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
      "build/patched/tb/sme_tb.sv"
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
