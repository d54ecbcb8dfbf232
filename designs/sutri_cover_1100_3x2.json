{
  "top": "sutri_cover",
  "files": [
    "build/3x2/metal/src/rtl/sutri_pkg.sv",
    "build/3x2/metal/src/rtl/sutri_clock_gate.sv",
    "build/3x2/metal/src/rtl/sutri_cover_fifo.sv",
    "build/3x2/metal/src/rtl/sutri_cover_sequencer.sv",
    "build/3x2/metal/src/rtl/sutri_cover_lane.sv",
    "build/3x2/metal/src/rtl/sutri_cover_paint.sv",
    "build/3x2/metal/src/rtl/sutri_cover_output.sv",
    "build/3x2/metal/src/rtl/sutri_cover.sv"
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
      "build/3x2/metal/src/rtl/sutri_sync.sv",
      "build/3x2/metal/src/rtl/sutri_sram_128x64.sv",
      "build/3x2/metal/src/rtl/sutri_sram_64x64.sv",
      "build/3x2/metal/src/rtl/sutri_bank_edge.sv",
      "build/3x2/metal/src/rtl/sutri_bank.sv",
      "build/3x2/metal/src/rtl/sutri_top_reset.sv",
      "build/3x2/metal/src/rtl/sutri_top_box_range.sv",
      "build/3x2/metal/src/rtl/sutri_fan_queue.sv",
      "build/3x2/metal/src/rtl/sutri_edge_setup.sv",
      "build/3x2/metal/src/rtl/sutri_walker.sv",
      "build/3x2/metal/src/rtl/sutri_hub.sv",
      "build/3x2/metal/src/rtl/sutri_config.sv",
      "build/3x2/metal/src/rtl/sutri_counters.sv",
      "build/3x2/metal/src/rtl/sutri_layer_pipe.sv",
      "build/3x2/metal/src/rtl/sutri_pfu.sv",
      "build/3x2/metal/src/model/sutri_model_pkg.sv",
      "build/3x2/metal/src/tb/sutri_tb_pkg.sv",
      "build/3x2/metal/src/tb/sutri_tb_axi.sv",
      "build/3x2/metal/src/tb/sutri_tb_fan.sv",
      "build/3x2/metal/src/tb/sutri_tb_pix.sv",
      "build/3x2/metal/src/tb/sutri_tb.sv"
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
    "instance": "dut.u_cover",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/3x2/metal/src/model/sutri_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sutri_cover_func.sdc"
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
