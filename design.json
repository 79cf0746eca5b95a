{
  "top": "heather_aqm",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/enqueue_front.sv",
    "rtl/queue_state.sv",
    "rtl/descriptor_store.sv",
    "rtl/aqm_decide.sv",
    "rtl/pi_update.sv",
    "rtl/drain_rate.sv",
    "rtl/dequeue_front.sv",
    "rtl/csr.sv",
    "rtl/ahb_slave.sv",
    "rtl/heather_aqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.6,
      "target_ns": 12.6
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "heather_aqm_tb",
    "files": [
      "model/heather_aqm_model.sv",
      "tb/heather_aqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=order",
      "+test=full",
      "+test=aqm_ramp",
      "+test=aqm_pi",
      "+test=rate",
      "+test=heavy_flow",
      "+test=regs",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=format"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/heather_aqm_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/heather_aqm_func.sdc",
      "constraints/heather_aqm_crossings.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
