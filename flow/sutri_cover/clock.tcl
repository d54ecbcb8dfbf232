# sutri_cover clock tree settings

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 25
set macro_clock_offset 30
