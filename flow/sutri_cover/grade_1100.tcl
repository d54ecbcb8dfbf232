# sutri_cover at the 1.1 GHz grade: settings that differ from 1.0 GHz, each with its reason

# scan
# Each chain takes the flops of one clock net after another, so that shift
# steps stay inside a branch of the clock tree. At 1.0 GHz the chains ran by
# location alone, and hold repair on shift steps between a gated and a free
# branch took most of the hold cells.
set scan_order clock_net

# spare cells
# Release 1.3 keeps the grade's layout open to metal-only changes. Spares
# take 2% of the cells, a third of them shared between the paint pipeline's
# control and the output stage's control and sequencer.
set spare_share 2.0
set spare_hot_share 0.33
set spare_hot_logic {
    {u_paint.valid* u_paint.g_token*beat_q* u_paint.g_token*last_q* u_paint.g_first* u_paint.gradient_* u_paint.mask_*}
    {u_output.pix_valid* u_output.skid_valid* u_output.*last* u_output.pass_done* u_output.*mask* u_sequencer.block_* u_sequencer.first_pending* u_sequencer.rows_left*}
}
