{
  "top": "barbel_rfc",
  "files": [
    "rtl/rfc_cand_pkg.sv",
    "rtl/rfc_pkg.sv",
    "rtl/rfc_clock_gate.sv",
    "rtl/rfc_sync.sv",
    "rtl/rfc_reset_sync.sv",
    "rtl/rfc_sram_512x64.sv",
    "rtl/rfc_sram_512x32.sv",
    "rtl/rfc_capture.sv",
    "rtl/rfc_sequencer.sv",
    "rtl/rfc_repair.sv",
    "rtl/rfc_bank_read.sv",
    "rtl/rfc_gather.sv",
    "rtl/rfc_lane.sv",
    "rtl/rfc_verdict.sv",
    "rtl/rfc_log.sv",
    "rtl/rfc_bist_collar.sv",
    "rtl/rfc_mbist.sv",
    "rtl/rfc_regs.sv",
    "rtl/rfc_cdc_bridge.sv",
    "rtl/rfc_ahb.sv",
    "rtl/barbel_rfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barbel_rfc_tb",
    "files": [
      "model/rfc_model_pkg.sv",
      "tb/barbel_rfc_monitor_pkg.sv",
      "tb/barbel_rfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=march",
      "+test=scrambles",
      "+test=repair",
      "+test=counting",
      "+test=log",
      "+test=busy",
      "+test=resets",
      "+test=collisions",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rfc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "region_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Memory Built-In Self-Test, sections Programmable RAM BIST and Processor-Programmable BIST"
    ]
  }
}
