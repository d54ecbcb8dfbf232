# sutri_cover at the 1.1 GHz grade: settings that differ from 1.0 GHz, each with its reason

# scan
# Each chain takes the flops of one clock net after another, so that shift
# steps stay inside a branch of the clock tree. At 1.0 GHz the chains ran by
# location alone, and hold repair on shift steps between a gated and a free
# branch took most of the hold cells.
set scan_order clock_net
