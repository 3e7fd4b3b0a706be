{
  "top": "dfe",
  "files": [
    "rtl/dfe_ecc_enc.sv",
    "rtl/dfe_ecc_dec.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_sram_128x64.sv",
    "rtl/dfe_mbist_collar.sv",
    "rtl/dfe_mbist_ctrl.sv",
    "rtl/dfe_cdc.sv",
    "rtl/dfe_ahb_regs.sv",
    "rtl/dfe_sched.sv",
    "build/dfe_900b_eco2/src/rtl/dfe_lockstep.sv",
    "rtl/dfe_axi_write.sv",
    "rtl/dfe_axi_read.sv",
    "rtl/dfe_wbuf.sv",
    "rtl/dfe_rbuf.sv",
    "build/dfe_900b_eco2/src/rtl/dfe_merge.sv",
    "build/dfe_900b_eco2/src/rtl/dfe_be_link.sv",
    "build/dfe_900b_eco2/src/rtl/dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dfe_tb",
    "files": [
      "build/dfe_900b_eco2/src/tb/dfe_ref.sv",
      "tb/dfe_tb_axi_master.sv",
      "tb/dfe_tb_backend.sv",
      "tb/dfe_tb_ahb_master.sv",
      "build/dfe_900b_eco2/src/tb/dfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=throughput +mix=reads",
      "+test=throughput +mix=full_writes",
      "+test=throughput +mix=partial_writes",
      "+test=throughput +mix=three_writes_one_read",
      "+test=order +then=backpressure",
      "+test=ecc",
      "+test=lockstep",
      "+test=mbist",
      "+test=reset_core +then=reset_fabric",
      "+test=illegal +then=regs",
      "+test=bist_refusal +then=occupancy"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dfe_ref.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfe_900_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_line",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
