{
  "top": "mipgen",
  "files": [
    "rtl/mipgen_pkg.sv",
    "rtl/srgb_tables_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/axi_read.sv",
    "rtl/cdc.sv",
    "rtl/clock_gate.sv",
    "rtl/credit_queue.sv",
    "rtl/encode.sv",
    "rtl/encode_texel.sv",
    "rtl/fetch.sv",
    "rtl/filter_channel.sv",
    "rtl/filter_weights.sv",
    "rtl/hfilter.sv",
    "rtl/line_buffer.sv",
    "rtl/mipgen.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/synchronizer.sv",
    "rtl/tail_buffer.sv",
    "rtl/unpack_texel.sv",
    "rtl/vfilter.sv",
    "rtl/write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "mipgen_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/mipgen_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=formats",
      "+test=workload",
      "+test=stalls",
      "+test=latency",
      "+test=axi_errors",
      "+test=registers",
      "+test=fabric_reset",
      "+test=core_reset",
      "+test=both_resets",
      "+test=stalls +seed=2",
      "+test=core_reset +seed=2",
      "+test=both_resets +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mipgen_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "source_texels_per_cycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
