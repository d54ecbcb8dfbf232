{
  "top": "sutri_cover",
  "files": [
    "rtl/sutri_pkg.sv",
    "rtl/sutri_clock_gate.sv",
    "rtl/sutri_cover_fifo.sv",
    "rtl/sutri_cover_sequencer.sv",
    "rtl/sutri_cover_lane.sv",
    "rtl/sutri_cover_paint.sv",
    "rtl/sutri_cover_output.sv",
    "rtl/sutri_cover.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/sutri_sync.sv",
      "rtl/sutri_sram_128x64.sv",
      "rtl/sutri_sram_64x64.sv",
      "rtl/sutri_bank_edge.sv",
      "rtl/sutri_bank.sv",
      "rtl/sutri_top_reset.sv",
      "rtl/sutri_top_box_range.sv",
      "rtl/sutri_fan_queue.sv",
      "rtl/sutri_edge_setup.sv",
      "rtl/sutri_walker.sv",
      "rtl/sutri_hub.sv",
      "rtl/sutri_config.sv",
      "rtl/sutri_counters.sv",
      "rtl/sutri_layer_pipe.sv",
      "rtl/sutri_pfu.sv",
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
    "instance": "dut.u_cover",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sutri_model_pkg.sv",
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
