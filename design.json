{
  "top": "tme",
  "files": [
    "rtl/tme_clock_gate.v",
    "rtl/tme_sram_256x128.v",
    "rtl/tme_sram_64x256.v",
    "rtl/tme_sram_128x64.v",
    "rtl/tme_clkdiv.v",
    "rtl/tme_cfg.v",
    "rtl/tme_intake.v",
    "rtl/tme_sequencer.v",
    "rtl/tme_builder.v",
    "rtl/tme_fence.v",
    "rtl/tme_tags.v",
    "rtl/tme_matcher.v",
    "rtl/tme_broadcast.v",
    "rtl/tme.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tme_tb",
    "files": [
      "model/tme_model.sv",
      "tb/tme_tb_pkg.sv",
      "tb/tme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +release=1.1",
      "+test=core_reset +release=1.1",
      "+test=config_reset +release=1.1",
      "+test=backpressure +release=1.1",
      "+test=reports +release=1.1",
      "+test=fences +release=1.1",
      "+test=registers +release=1.1",
      "+test=stress +release=1.1",
      "+test=bad_opcode +release=1.1",
      "+test=bounds +release=1.1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tme_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/tme_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
