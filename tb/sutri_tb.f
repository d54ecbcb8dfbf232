rtl/sutri_pkg.sv
rtl/sutri_bank.sv
rtl/sutri_bank_edge.sv
rtl/sutri_clock_gate.sv
rtl/sutri_config.sv
rtl/sutri_counters.sv
rtl/sutri_cover.sv
rtl/sutri_cover_fifo.sv
rtl/sutri_cover_lane.sv
rtl/sutri_cover_output.sv
rtl/sutri_cover_paint.sv
rtl/sutri_cover_sequencer.sv
rtl/sutri_edge_setup.sv
rtl/sutri_fan_queue.sv
rtl/sutri_hub.sv
rtl/sutri_layer_pipe.sv
rtl/sutri_pfu.sv
rtl/sutri_sram_128x64.sv
rtl/sutri_sram_64x64.sv
rtl/sutri_sync.sv
rtl/sutri_top_box_range.sv
rtl/sutri_top_reset.sv
rtl/sutri_walker.sv
rtl/macro_models/fakeregfile_128x64.v
rtl/macro_models/fakeregfile_64x64.v
tests/models/icg_cell.sv
model/sutri_model_pkg.sv
tb/sutri_tb_pkg.sv
tb/sutri_tb_axi.sv
tb/sutri_tb_fan.sv
tb/sutri_tb_pix.sv
tb/sutri_tb.sv
