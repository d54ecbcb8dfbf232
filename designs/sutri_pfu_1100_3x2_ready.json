{
  "top": "sutri_pfu",
  "files": [
    "build/lp_ready/ready/src/rtl/sutri_pkg.sv",
    "build/lp_ready/ready/src/rtl/sutri_clock_gate.sv",
    "build/lp_ready/ready/src/rtl/sutri_sync.sv",
    "build/lp_ready/ready/src/rtl/sutri_sram_128x64.sv",
    "build/lp_ready/ready/src/rtl/sutri_sram_64x64.sv",
    "build/lp_ready/ready/src/rtl/sutri_bank_edge.sv",
    "build/lp_ready/ready/src/rtl/sutri_bank.sv",
    "build/lp_ready/ready/src/rtl/sutri_cover_fifo.sv",
    "build/lp_ready/ready/src/rtl/sutri_cover_sequencer.sv",
    "build/lp_ready/ready/src/rtl/sutri_cover_lane.sv",
    "build/lp_ready/ready/src/rtl/sutri_cover_paint.sv",
    "build/lp_ready/ready/src/rtl/sutri_cover_output.sv",
    "build/lp_ready/ready/src/rtl/sutri_cover.sv",
    "build/lp_ready/ready/src/rtl/sutri_top_reset.sv",
    "build/lp_ready/ready/src/rtl/sutri_top_box_range.sv",
    "build/lp_ready/ready/src/rtl/sutri_fan_queue.sv",
    "build/lp_ready/ready/src/rtl/sutri_edge_setup.sv",
    "build/lp_ready/ready/src/rtl/sutri_walker.sv",
    "build/lp_ready/ready/src/rtl/sutri_hub.sv",
    "build/lp_ready/ready/src/rtl/sutri_config.sv",
    "build/lp_ready/ready/src/rtl/sutri_counters.sv",
    "build/lp_ready/ready/src/rtl/sutri_layer_pipe.sv",
    "build/lp_ready/ready/src/rtl/sutri_pfu.sv"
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
      "build/lp_ready/ready/src/model/sutri_model_pkg.sv",
      "build/lp_ready/ready/src/tb/sutri_tb_pkg.sv",
      "build/lp_ready/ready/src/tb/sutri_tb_axi.sv",
      "build/lp_ready/ready/src/tb/sutri_tb_fan.sv",
      "build/lp_ready/ready/src/tb/sutri_tb_pix.sv",
      "build/lp_ready/ready/src/tb/sutri_tb.sv"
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
      "+test=gradient",
      "+test=rows"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/lp_ready/ready/src/model/sutri_model_pkg.sv",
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
