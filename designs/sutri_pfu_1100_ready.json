{
  "top": "sutri_pfu",
  "files": [
    "build/1100/ready/src/rtl/sutri_pkg.sv",
    "build/1100/ready/src/rtl/sutri_clock_gate.sv",
    "build/1100/ready/src/rtl/sutri_sync.sv",
    "build/1100/ready/src/rtl/sutri_sram_128x64.sv",
    "build/1100/ready/src/rtl/sutri_sram_64x64.sv",
    "build/1100/ready/src/rtl/sutri_bank_edge.sv",
    "build/1100/ready/src/rtl/sutri_bank.sv",
    "build/1100/ready/src/rtl/sutri_cover_fifo.sv",
    "build/1100/ready/src/rtl/sutri_cover_sequencer.sv",
    "build/1100/ready/src/rtl/sutri_cover_lane.sv",
    "build/1100/ready/src/rtl/sutri_cover_paint.sv",
    "build/1100/ready/src/rtl/sutri_cover_output.sv",
    "build/1100/ready/src/rtl/sutri_cover.sv",
    "build/1100/ready/src/rtl/sutri_top_reset.sv",
    "build/1100/ready/src/rtl/sutri_top_box_range.sv",
    "build/1100/ready/src/rtl/sutri_fan_queue.sv",
    "build/1100/ready/src/rtl/sutri_edge_setup.sv",
    "build/1100/ready/src/rtl/sutri_walker.sv",
    "build/1100/ready/src/rtl/sutri_hub.sv",
    "build/1100/ready/src/rtl/sutri_config.sv",
    "build/1100/ready/src/rtl/sutri_counters.sv",
    "build/1100/ready/src/rtl/sutri_layer_pipe.sv",
    "build/1100/ready/src/rtl/sutri_pfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sutri_tb",
    "files": [
      "build/1100/ready/src/model/sutri_model_pkg.sv",
      "build/1100/ready/src/tb/sutri_tb_pkg.sv",
      "build/1100/ready/src/tb/sutri_tb_axi.sv",
      "build/1100/ready/src/tb/sutri_tb_fan.sv",
      "build/1100/ready/src/tb/sutri_tb_pix.sv",
      "build/1100/ready/src/tb/sutri_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=shared_edge",
      "+test=forward",
      "+test=backpressure",
      "+test=commit",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=empty_path",
      "+test=gradient"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/1100/ready/src/model/sutri_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "sutri_bank",
    "sutri_cover"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sutri_pfu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
