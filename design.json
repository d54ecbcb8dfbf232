{
  "top": "sutri_pfu",
  "files": [
    "rtl/sutri_pkg.sv",
    "rtl/sutri_clock_gate.sv",
    "rtl/sutri_sync.sv",
    "rtl/sutri_sram_128x64.sv",
    "rtl/sutri_sram_64x64.sv",
    "rtl/sutri_bank_edge.sv",
    "rtl/sutri_bank.sv",
    "rtl/sutri_cover_fifo.sv",
    "rtl/sutri_cover_sequencer.sv",
    "rtl/sutri_cover_lane.sv",
    "rtl/sutri_cover_paint.sv",
    "rtl/sutri_cover_output.sv",
    "rtl/sutri_cover.sv",
    "rtl/sutri_top_reset.sv",
    "rtl/sutri_top_box_range.sv",
    "rtl/sutri_fan_queue.sv",
    "rtl/sutri_edge_setup.sv",
    "rtl/sutri_walker.sv",
    "rtl/sutri_hub.sv",
    "rtl/sutri_config.sv",
    "rtl/sutri_counters.sv",
    "rtl/sutri_layer_pipe.sv",
    "rtl/sutri_pfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "model/sutri_model_pkg.sv",
      "tb/sutri_tb_pkg.sv",
      "tb/sutri_tb_axi.sv",
      "tb/sutri_tb_fan.sv",
      "tb/sutri_tb_pix.sv",
      "tb/sutri_tb.sv"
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
  "model": "model/sutri_model_pkg.sv",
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
