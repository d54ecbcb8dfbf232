name,figure,value
sutri_bank,bench_bank_lanes,32
sutri_bank,bench_cover_beats_per_kcycle,844
sutri_bank,bench_cover_end_ns,16872
sutri_bank,bench_cover_start_ns,9597
sutri_bank,bench_cycles,16944
sutri_bank,bench_stencil_blocks_per_kcycle,1000
sutri_bank,bench_stencil_end_ns,6609
sutri_bank,bench_stencil_start_ns,1134
sutri_bank,cell_area_um2,1601.34
sutri_bank,core_area_um2,5290.79
sutri_bank,die_area_um2,5617.38
sutri_bank,excepted_endpoints,0
sutri_bank,exceptions,4
sutri_bank,hold_slack_ns,0.009881
sutri_bank,period_ns,1
sutri_bank,power_mw,47.2648
sutri_bank,setup_slack_ns,0.040984
sutri_bank,synth_cells,9177
sutri_bank,timed_endpoints,6790
sutri_bank,wire_length_um,67095.6
sutri_bank_1100,bench_bank_lanes,32
sutri_bank_1100,bench_cover_beats_per_kcycle,843
sutri_bank_1100,bench_cover_end_ns,15353
sutri_bank_1100,bench_cover_start_ns,8733
sutri_bank_1100,bench_cycles,16950
sutri_bank_1100,bench_stencil_blocks_per_kcycle,1000
sutri_bank_1100,bench_stencil_end_ns,6014
sutri_bank_1100,bench_stencil_start_ns,1032
sutri_bank_1100,cell_area_um2,1682.63
sutri_bank_1100,core_area_um2,5290.79
sutri_bank_1100,die_area_um2,5617.38
sutri_bank_1100,excepted_endpoints,0
sutri_bank_1100,exceptions,4
sutri_bank_1100,hold_slack_ns,0.008747
sutri_bank_1100,period_ns,0.909
sutri_bank_1100,power_mw,52.2039
sutri_bank_1100,setup_slack_ns,0.035216
sutri_bank_1100,synth_cells,9738
sutri_bank_1100,timed_endpoints,6822
sutri_bank_1100,wire_length_um,71864.9
sutri_bank_1100_lp,bench_bank_lanes,32
sutri_bank_1100_lp,bench_cover_beats_per_kcycle,843
sutri_bank_1100_lp,bench_cover_end_ns,15353
sutri_bank_1100_lp,bench_cover_start_ns,8733
sutri_bank_1100_lp,bench_cycles,16950
sutri_bank_1100_lp,bench_stencil_blocks_per_kcycle,1000
sutri_bank_1100_lp,bench_stencil_end_ns,6014
sutri_bank_1100_lp,bench_stencil_start_ns,1032
sutri_bank_1100_lp,cell_area_um2,1745.5
sutri_bank_1100_lp,core_area_um2,5290.79
sutri_bank_1100_lp,die_area_um2,5617.38
sutri_bank_1100_lp,excepted_endpoints,0
sutri_bank_1100_lp,exceptions,4
sutri_bank_1100_lp,hold_slack_ns,0.009197
sutri_bank_1100_lp,period_ns,0.909
sutri_bank_1100_lp,power_mw,39.1202
sutri_bank_1100_lp,setup_slack_ns,0.043435
sutri_bank_1100_lp,synth_cells,10483
sutri_bank_1100_lp,timed_endpoints,6858
sutri_bank_1100_lp,wire_length_um,71546.9
sutri_cover,bench_bank_lanes,32
sutri_cover,bench_cover_beats_per_kcycle,844
sutri_cover,bench_cover_end_ns,16872
sutri_cover,bench_cover_start_ns,9597
sutri_cover,bench_cycles,16944
sutri_cover,bench_stencil_blocks_per_kcycle,1000
sutri_cover,bench_stencil_end_ns,6609
sutri_cover,bench_stencil_start_ns,1134
sutri_cover,cell_area_um2,4000.82
sutri_cover,core_area_um2,6841.64
sutri_cover,die_area_um2,7203.69
sutri_cover,excepted_endpoints,0
sutri_cover,exceptions,4
sutri_cover,hold_slack_ns,0.007707
sutri_cover,period_ns,1
sutri_cover,power_mw,8.68206
sutri_cover,setup_slack_ns,0.063668
sutri_cover,synth_cells,20944
sutri_cover,timed_endpoints,19258
sutri_cover,wire_length_um,109898
sutri_cover_1100,bench_bank_lanes,32
sutri_cover_1100,bench_cover_beats_per_kcycle,843
sutri_cover_1100,bench_cover_end_ns,15353
sutri_cover_1100,bench_cover_start_ns,8733
sutri_cover_1100,bench_cycles,16950
sutri_cover_1100,bench_stencil_blocks_per_kcycle,1000
sutri_cover_1100,bench_stencil_end_ns,6014
sutri_cover_1100,bench_stencil_start_ns,1032
sutri_cover_1100,cell_area_um2,3895.76
sutri_cover_1100,core_area_um2,6841.64
sutri_cover_1100,die_area_um2,7203.69
sutri_cover_1100,excepted_endpoints,0
sutri_cover_1100,exceptions,4
sutri_cover_1100,hold_slack_ns,0.009732
sutri_cover_1100,period_ns,0.909
sutri_cover_1100,power_mw,9.52282
sutri_cover_1100,setup_slack_ns,0.042255
sutri_cover_1100,synth_cells,21179
sutri_cover_1100,timed_endpoints,19322
sutri_cover_1100,wire_length_um,113800
sutri_cover_1100_3x2,bench_bank_lanes,32
sutri_cover_1100_3x2,bench_cover_beats_per_kcycle,843
sutri_cover_1100_3x2,bench_cover_end_ns,15353
sutri_cover_1100_3x2,bench_cover_start_ns,8733
sutri_cover_1100_3x2,bench_cycles,16950
sutri_cover_1100_3x2,bench_stencil_blocks_per_kcycle,1000
sutri_cover_1100_3x2,bench_stencil_end_ns,6014
sutri_cover_1100_3x2,bench_stencil_start_ns,1032
sutri_cover_1100_3x2,cell_area_um2,3904.84
sutri_cover_1100_3x2,core_area_um2,6765.12
sutri_cover_1100_3x2,die_area_um2,7201.35
sutri_cover_1100_3x2,excepted_endpoints,0
sutri_cover_1100_3x2,exceptions,4
sutri_cover_1100_3x2,hold_slack_ns,0.00775
sutri_cover_1100_3x2,period_ns,0.909
sutri_cover_1100_3x2,power_mw,9.73979
sutri_cover_1100_3x2,setup_slack_ns,0.034664
sutri_cover_1100_3x2,synth_cells,21179
sutri_cover_1100_3x2,timed_endpoints,19324
sutri_cover_1100_3x2,wire_length_um,115998
sutri_pfu,bench_bank_lanes,32
sutri_pfu,bench_cover_beats_per_kcycle,844
sutri_pfu,bench_cover_end_ns,16872
sutri_pfu,bench_cover_start_ns,9597
sutri_pfu,bench_cycles,16944
sutri_pfu,bench_stencil_blocks_per_kcycle,1000
sutri_pfu,bench_stencil_end_ns,6609
sutri_pfu,bench_stencil_start_ns,1134
sutri_pfu,cell_area_um2,4943.2
sutri_pfu,core_area_um2,55918.3
sutri_pfu,die_area_um2,57078.7
sutri_pfu,excepted_endpoints,8
sutri_pfu,exceptions,6
sutri_pfu,hold_slack_ns,0.009524
sutri_pfu,max_delays_ns,0.25
sutri_pfu,period_ns,1
sutri_pfu,power_mw,230.813
sutri_pfu,setup_slack_ns,0.043178
sutri_pfu,stencil_rate_at_32_lanes,1000
sutri_pfu,synth_cells,17278
sutri_pfu,timed_endpoints,24266
sutri_pfu,wire_length_um,458425
sutri_pfu_1100,bench_bank_lanes,32
sutri_pfu_1100,bench_cover_beats_per_kcycle,843
sutri_pfu_1100,bench_cover_end_ns,15353
sutri_pfu_1100,bench_cover_start_ns,8733
sutri_pfu_1100,bench_cycles,16950
sutri_pfu_1100,bench_stencil_blocks_per_kcycle,1000
sutri_pfu_1100,bench_stencil_end_ns,6014
sutri_pfu_1100,bench_stencil_start_ns,1032
sutri_pfu_1100,cell_area_um2,5099.65
sutri_pfu_1100,core_area_um2,55918.3
sutri_pfu_1100,die_area_um2,57078.7
sutri_pfu_1100,excepted_endpoints,8
sutri_pfu_1100,exceptions,6
sutri_pfu_1100,hold_slack_ns,0.009179
sutri_pfu_1100,max_delays_ns,0.227
sutri_pfu_1100,period_ns,0.909
sutri_pfu_1100,power_mw,255.154
sutri_pfu_1100,setup_slack_ns,0.036225
sutri_pfu_1100,stencil_rate_at_32_lanes,1000
sutri_pfu_1100,synth_cells,18182
sutri_pfu_1100,timed_endpoints,24686
sutri_pfu_1100,wire_length_um,475095
sutri_pfu_1100_3x2,bench_bank_lanes,32
sutri_pfu_1100_3x2,bench_cover_beats_per_kcycle,843
sutri_pfu_1100_3x2,bench_cover_end_ns,15353
sutri_pfu_1100_3x2,bench_cover_start_ns,8733
sutri_pfu_1100_3x2,bench_cycles,16950
sutri_pfu_1100_3x2,bench_stencil_blocks_per_kcycle,1000
sutri_pfu_1100_3x2,bench_stencil_end_ns,6014
sutri_pfu_1100_3x2,bench_stencil_start_ns,1032
sutri_pfu_1100_3x2,cell_area_um2,4789.63
sutri_pfu_1100_3x2,core_area_um2,55985.6
sutri_pfu_1100_3x2,die_area_um2,57086.3
sutri_pfu_1100_3x2,excepted_endpoints,8
sutri_pfu_1100_3x2,exceptions,6
sutri_pfu_1100_3x2,hold_slack_ns,0.009987
sutri_pfu_1100_3x2,max_delays_ns,0.227
sutri_pfu_1100_3x2,period_ns,0.909
sutri_pfu_1100_3x2,power_mw,253.101
sutri_pfu_1100_3x2,setup_slack_ns,0.028057
sutri_pfu_1100_3x2,stencil_rate_at_32_lanes,1000
sutri_pfu_1100_3x2,synth_cells,18128
sutri_pfu_1100_3x2,timed_endpoints,24682
sutri_pfu_1100_3x2,wire_length_um,435773
sutri_pfu_1100_3x2_lp,bench_bank_lanes,32
sutri_pfu_1100_3x2_lp,bench_cover_beats_per_kcycle,843
sutri_pfu_1100_3x2_lp,bench_cover_end_ns,15353
sutri_pfu_1100_3x2_lp,bench_cover_start_ns,8733
sutri_pfu_1100_3x2_lp,bench_cycles,16950
sutri_pfu_1100_3x2_lp,bench_stencil_blocks_per_kcycle,1000
sutri_pfu_1100_3x2_lp,bench_stencil_end_ns,6014
sutri_pfu_1100_3x2_lp,bench_stencil_start_ns,1032
sutri_pfu_1100_3x2_lp,cell_area_um2,4813.19
sutri_pfu_1100_3x2_lp,core_area_um2,55985.6
sutri_pfu_1100_3x2_lp,die_area_um2,57086.3
sutri_pfu_1100_3x2_lp,excepted_endpoints,8
sutri_pfu_1100_3x2_lp,exceptions,6
sutri_pfu_1100_3x2_lp,hold_slack_ns,0.0067
sutri_pfu_1100_3x2_lp,max_delays_ns,0.227
sutri_pfu_1100_3x2_lp,period_ns,0.909
sutri_pfu_1100_3x2_lp,power_mw,189.296
sutri_pfu_1100_3x2_lp,setup_slack_ns,0.028092
sutri_pfu_1100_3x2_lp,stencil_rate_at_32_lanes,1000
sutri_pfu_1100_3x2_lp,synth_cells,18177
sutri_pfu_1100_3x2_lp,timed_endpoints,24688
sutri_pfu_1100_3x2_lp,wire_length_um,443287
sutri_pfu_1100_3x2_ready,bench_bank_lanes,32
sutri_pfu_1100_3x2_ready,bench_cover_beats_per_kcycle,843
sutri_pfu_1100_3x2_ready,bench_cover_end_ns,15353
sutri_pfu_1100_3x2_ready,bench_cover_start_ns,8733
sutri_pfu_1100_3x2_ready,bench_cycles,16950
sutri_pfu_1100_3x2_ready,bench_stencil_blocks_per_kcycle,1000
sutri_pfu_1100_3x2_ready,bench_stencil_end_ns,6014
sutri_pfu_1100_3x2_ready,bench_stencil_start_ns,1032
sutri_pfu_1100_3x2_ready,cell_area_um2,4802.03
sutri_pfu_1100_3x2_ready,core_area_um2,55985.6
sutri_pfu_1100_3x2_ready,die_area_um2,57086.3
sutri_pfu_1100_3x2_ready,excepted_endpoints,8
sutri_pfu_1100_3x2_ready,exceptions,6
sutri_pfu_1100_3x2_ready,hold_slack_ns,0.009776
sutri_pfu_1100_3x2_ready,max_delays_ns,0.227
sutri_pfu_1100_3x2_ready,period_ns,0.909
sutri_pfu_1100_3x2_ready,power_mw,189.277
sutri_pfu_1100_3x2_ready,setup_slack_ns,0.034127
sutri_pfu_1100_3x2_ready,stencil_rate_at_32_lanes,1000
sutri_pfu_1100_3x2_ready,synth_cells,18192
sutri_pfu_1100_3x2_ready,timed_endpoints,24688
sutri_pfu_1100_3x2_ready,wire_length_um,437879
sutri_pfu_1100_metal,bench_bank_lanes,32
sutri_pfu_1100_metal,bench_cover_beats_per_kcycle,843
sutri_pfu_1100_metal,bench_cover_end_ns,15353
sutri_pfu_1100_metal,bench_cover_start_ns,8733
sutri_pfu_1100_metal,bench_cycles,16950
sutri_pfu_1100_metal,bench_stencil_blocks_per_kcycle,1000
sutri_pfu_1100_metal,bench_stencil_end_ns,6014
sutri_pfu_1100_metal,bench_stencil_start_ns,1032
sutri_pfu_1100_metal,cell_area_um2,5099.65
sutri_pfu_1100_metal,core_area_um2,55918.3
sutri_pfu_1100_metal,die_area_um2,57078.7
sutri_pfu_1100_metal,excepted_endpoints,8
sutri_pfu_1100_metal,exceptions,6
sutri_pfu_1100_metal,hold_slack_ns,0.009179
sutri_pfu_1100_metal,max_delays_ns,0.227
sutri_pfu_1100_metal,period_ns,0.909
sutri_pfu_1100_metal,power_mw,255.155
sutri_pfu_1100_metal,setup_slack_ns,0.036225
sutri_pfu_1100_metal,stencil_rate_at_32_lanes,1000
sutri_pfu_1100_metal,synth_cells,18128
sutri_pfu_1100_metal,timed_endpoints,24686
sutri_pfu_1100_metal,wire_length_um,475390
sutri_pfu_1100_ready,bench_bank_lanes,32
sutri_pfu_1100_ready,bench_cover_beats_per_kcycle,843
sutri_pfu_1100_ready,bench_cover_end_ns,15353
sutri_pfu_1100_ready,bench_cover_start_ns,8733
sutri_pfu_1100_ready,bench_cycles,16950
sutri_pfu_1100_ready,bench_stencil_blocks_per_kcycle,1000
sutri_pfu_1100_ready,bench_stencil_end_ns,6014
sutri_pfu_1100_ready,bench_stencil_start_ns,1032
sutri_pfu_1100_ready,cell_area_um2,5102.27
sutri_pfu_1100_ready,core_area_um2,55918.3
sutri_pfu_1100_ready,die_area_um2,57078.7
sutri_pfu_1100_ready,excepted_endpoints,8
sutri_pfu_1100_ready,exceptions,6
sutri_pfu_1100_ready,hold_slack_ns,0.009194
sutri_pfu_1100_ready,max_delays_ns,0.227
sutri_pfu_1100_ready,period_ns,0.909
sutri_pfu_1100_ready,power_mw,255.15
sutri_pfu_1100_ready,setup_slack_ns,0.035701
sutri_pfu_1100_ready,stencil_rate_at_32_lanes,1000
sutri_pfu_1100_ready,synth_cells,18130
sutri_pfu_1100_ready,timed_endpoints,24686
sutri_pfu_1100_ready,wire_length_um,475554
sutri_pfu_eco,bench_bank_lanes,32
sutri_pfu_eco,bench_cover_beats_per_kcycle,844
sutri_pfu_eco,bench_cover_end_ns,16872
sutri_pfu_eco,bench_cover_start_ns,9597
sutri_pfu_eco,bench_cycles,16950
sutri_pfu_eco,bench_stencil_blocks_per_kcycle,1000
sutri_pfu_eco,bench_stencil_end_ns,6609
sutri_pfu_eco,bench_stencil_start_ns,1134
sutri_pfu_eco,cell_area_um2,4991.22
sutri_pfu_eco,core_area_um2,55918.3
sutri_pfu_eco,die_area_um2,57078.7
sutri_pfu_eco,excepted_endpoints,8
sutri_pfu_eco,exceptions,6
sutri_pfu_eco,hold_slack_ns,0.009524
sutri_pfu_eco,max_delays_ns,0.25
sutri_pfu_eco,period_ns,1
sutri_pfu_eco,power_mw,230.894
sutri_pfu_eco,setup_slack_ns,0.043171
sutri_pfu_eco,stencil_rate_at_32_lanes,1000
sutri_pfu_eco,synth_cells,17395
sutri_pfu_eco,timed_endpoints,24400
sutri_pfu_eco,wire_length_um,466554
