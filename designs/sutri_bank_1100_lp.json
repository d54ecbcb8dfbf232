{
  "top": "sutri_bank",
  "files": [
    "build/lp/gating/src/rtl/sutri_pkg.sv",
    "build/lp/gating/src/rtl/sutri_clock_gate.sv",
    "build/lp/gating/src/rtl/sutri_sram_128x64.sv",
    "build/lp/gating/src/rtl/sutri_bank_edge.sv",
    "build/lp/gating/src/rtl/sutri_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sutri_tb",
    "files": [
      "build/lp/gating/src/rtl/sutri_sync.sv",
      "build/lp/gating/src/rtl/sutri_sram_64x64.sv",
      "build/lp/gating/src/rtl/sutri_cover_fifo.sv",
      "build/lp/gating/src/rtl/sutri_cover_sequencer.sv",
      "build/lp/gating/src/rtl/sutri_cover_lane.sv",
      "build/lp/gating/src/rtl/sutri_cover_paint.sv",
      "build/lp/gating/src/rtl/sutri_cover_output.sv",
      "build/lp/gating/src/rtl/sutri_cover.sv",
      "build/lp/gating/src/rtl/sutri_top_reset.sv",
      "build/lp/gating/src/rtl/sutri_top_box_range.sv",
      "build/lp/gating/src/rtl/sutri_fan_queue.sv",
      "build/lp/gating/src/rtl/sutri_edge_setup.sv",
      "build/lp/gating/src/rtl/sutri_walker.sv",
      "build/lp/gating/src/rtl/sutri_hub.sv",
      "build/lp/gating/src/rtl/sutri_config.sv",
      "build/lp/gating/src/rtl/sutri_counters.sv",
      "build/lp/gating/src/rtl/sutri_layer_pipe.sv",
      "build/lp/gating/src/rtl/sutri_pfu.sv",
      "build/lp/gating/src/model/sutri_model_pkg.sv",
      "build/lp/gating/src/tb/sutri_tb_pkg.sv",
      "build/lp/gating/src/tb/sutri_tb_axi.sv",
      "build/lp/gating/src/tb/sutri_tb_fan.sv",
      "build/lp/gating/src/tb/sutri_tb_pix.sv",
      "build/lp/gating/src/tb/sutri_tb.sv"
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
    "instance": "dut.u_bank0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/gating/src/model/sutri_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sutri_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
