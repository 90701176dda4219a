{
  "top": "vlu",
  "files": [
    "rtl/vlu_pkg.sv",
    "rtl/vlu_sync.sv",
    "rtl/vlu_reset_sync.sv",
    "rtl/vlu_clock_gate.sv",
    "rtl/vlu_sram_64x256.sv",
    "rtl/vlu_sram_64x21.sv",
    "rtl/vlu_sram_64x28.sv",
    "rtl/vlu_sram_128x64.sv",
    "rtl/vlu_sram_32x46.sv",
    "rtl/vlu_dispatch.sv",
    "rtl/vlu_index_fill.sv",
    "rtl/vlu_agu.sv",
    "rtl/vlu_splitter.sv",
    "rtl/vlu_request.sv",
    "rtl/vlu_line_buffer.sv",
    "rtl/vlu_extract.sv",
    "rtl/vlu_rf_write.sv",
    "rtl/vlu_fault_queue.sv",
    "rtl/vlu_commit.sv",
    "rtl/vlu_config.sv",
    "rtl/vlu_spare.sv",
    "rtl/vlu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "sync": false
    }
  ],
  "bench": {
    "top": "vlu_tb",
    "files": [
      "tb/vlu_model_pkg.sv",
      "tb/vlu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=unit_stride +seed=1",
      "+test=strided +seed=1",
      "+test=indexed +seed=1",
      "+test=faults +seed=1",
      "+test=reorder +seed=1",
      "+test=flush +seed=1",
      "+test=credits +seed=1",
      "+test=rings +seed=1",
      "+test=core_reset +seed=1",
      "+test=fabric_reset +seed=1",
      "+test=registers +seed=1",
      "+test=workload +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vlu_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vlu_func.sdc"
    ]
  },
  "goal": {
    "figure": "unit_stride_elements_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
