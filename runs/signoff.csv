name,figure,value
iquitos_cri,bench_axi_beat_acceptance_pct,100
iquitos_cri,bench_line_rate_pct,100
iquitos_cri,bench_release_latency_cycles,4
iquitos_cri,bench_release_latency_spread_cycles,0
iquitos_cri,bench_underrun_lines,0
iquitos_cri,bench_video_end_ns,31374
iquitos_cri,bench_video_start_ns,16987
iquitos_cri,cell_area_um2,7167.34
iquitos_cri,core_area_um2,145056
iquitos_cri,die_area_um2,147460
iquitos_cri,excepted_endpoints,454
iquitos_cri,exceptions,12
iquitos_cri,hold_slack_ns,0.014997
iquitos_cri,max_delays_ns,1.3
iquitos_cri,period_ns,1
iquitos_cri,power_mw,164.856
iquitos_cri,setup_slack_ns,0.046501
iquitos_cri,synth_cells,30733
iquitos_cri,timed_endpoints,49368
iquitos_cri,wire_length_um,639518
iquitos_cri_1200mhz,bench_axi_beat_acceptance_pct,100
iquitos_cri_1200mhz,bench_line_rate_pct,100
iquitos_cri_1200mhz,bench_release_latency_cycles,4
iquitos_cri_1200mhz,bench_release_latency_spread_cycles,0
iquitos_cri_1200mhz,bench_underrun_lines,0
iquitos_cri_1200mhz,bench_video_end_ns,26141
iquitos_cri_1200mhz,bench_video_start_ns,14156
iquitos_cri_1200mhz,cell_area_um2,7376.97
iquitos_cri_1200mhz,core_area_um2,145056
iquitos_cri_1200mhz,die_area_um2,147460
iquitos_cri_1200mhz,excepted_endpoints,454
iquitos_cri_1200mhz,exceptions,12
iquitos_cri_1200mhz,hold_slack_ns,0.013161
iquitos_cri_1200mhz,max_delays_ns,1.133
iquitos_cri_1200mhz,period_ns,0.833
iquitos_cri_1200mhz,power_mw,194.061
iquitos_cri_1200mhz,setup_slack_ns,0.028522
iquitos_cri_1200mhz,synth_cells,32642
iquitos_cri_1200mhz,timed_endpoints,49368
iquitos_cri_1200mhz,wire_length_um,580592
iquitos_cri_eco,base_cells,37123
iquitos_cri_eco,bench_axi_beat_acceptance_pct,100
iquitos_cri_eco,bench_line_rate_pct,100
iquitos_cri_eco,bench_release_latency_cycles,4
iquitos_cri_eco,bench_release_latency_spread_cycles,0
iquitos_cri_eco,bench_underrun_lines,0
iquitos_cri_eco,bench_video_end_ns,31374
iquitos_cri_eco,bench_video_start_ns,16987
iquitos_cri_eco,cell_area_um2,7189.28
iquitos_cri_eco,core_area_um2,145056
iquitos_cri_eco,die_area_um2,147460
iquitos_cri_eco,eco_added_moved_pct,3.67966
iquitos_cri_eco,eco_added_pct,1.92872
iquitos_cri_eco,eco_changed_pct,4.8272
iquitos_cri_eco,eco_moved_pct,1.75094
iquitos_cri_eco,eco_removed_pct,0.762331
iquitos_cri_eco,eco_resized_pct,0.385206
iquitos_cri_eco,excepted_endpoints,454
iquitos_cri_eco,exceptions,12
iquitos_cri_eco,hold_slack_ns,0.01462
iquitos_cri_eco,max_delays_ns,1.3
iquitos_cri_eco,period_ns,1
iquitos_cri_eco,power_mw,164.652
iquitos_cri_eco,setup_slack_ns,0.046501
iquitos_cri_eco,synth_cells,30733
iquitos_cri_eco,timed_endpoints,49368
iquitos_cri_eco,wire_length_um,597492
iquitos_cri_eco_r11,base_cells,37108
iquitos_cri_eco_r11,bench_axi_beat_acceptance_pct,100
iquitos_cri_eco_r11,bench_line_rate_pct,100
iquitos_cri_eco_r11,bench_release_latency_cycles,4
iquitos_cri_eco_r11,bench_release_latency_spread_cycles,0
iquitos_cri_eco_r11,bench_underrun_lines,0
iquitos_cri_eco_r11,bench_video_end_ns,31374
iquitos_cri_eco_r11,bench_video_start_ns,16987
iquitos_cri_eco_r11,cell_area_um2,7030.68
iquitos_cri_eco_r11,core_area_um2,145056
iquitos_cri_eco_r11,die_area_um2,147460
iquitos_cri_eco_r11,eco_added_moved_pct,0.0727606
iquitos_cri_eco_r11,eco_added_pct,0.0700658
iquitos_cri_eco_r11,eco_changed_pct,0.0970141
iquitos_cri_eco_r11,eco_moved_pct,0.00269484
iquitos_cri_eco_r11,eco_removed_pct,0.0107793
iquitos_cri_eco_r11,eco_resized_pct,0.0134742
iquitos_cri_eco_r11,excepted_endpoints,454
iquitos_cri_eco_r11,exceptions,12
iquitos_cri_eco_r11,hold_slack_ns,0.017883
iquitos_cri_eco_r11,max_delays_ns,1.3
iquitos_cri_eco_r11,period_ns,1
iquitos_cri_eco_r11,power_mw,157.088
iquitos_cri_eco_r11,setup_slack_ns,0.041726
iquitos_cri_eco_r11,synth_cells,30039
iquitos_cri_eco_r11,timed_endpoints,49106
iquitos_cri_eco_r11,wire_length_um,601060
iquitos_cri_r11,base_cells,36995
iquitos_cri_r11,bench_axi_beat_acceptance_pct,100
iquitos_cri_r11,bench_line_rate_pct,100
iquitos_cri_r11,bench_release_latency_cycles,4
iquitos_cri_r11,bench_release_latency_spread_cycles,0
iquitos_cri_r11,bench_underrun_lines,0
iquitos_cri_r11,bench_video_end_ns,31374
iquitos_cri_r11,bench_video_start_ns,16987
iquitos_cri_r11,cell_area_um2,7022.28
iquitos_cri_r11,core_area_um2,145056
iquitos_cri_r11,die_area_um2,147460
iquitos_cri_r11,eco_added_moved_pct,0.0837951
iquitos_cri_r11,eco_added_pct,0.081092
iquitos_cri_r11,eco_changed_pct,0.113529
iquitos_cri_r11,eco_moved_pct,0.00270307
iquitos_cri_r11,eco_removed_pct,0.0162184
iquitos_cri_r11,eco_resized_pct,0.0135153
iquitos_cri_r11,excepted_endpoints,454
iquitos_cri_r11,exceptions,12
iquitos_cri_r11,hold_slack_ns,0.017674
iquitos_cri_r11,max_delays_ns,1.3
iquitos_cri_r11,period_ns,1
iquitos_cri_r11,power_mw,157.242
iquitos_cri_r11,setup_slack_ns,0.041726
iquitos_cri_r11,synth_cells,30039
iquitos_cri_r11,timed_endpoints,49106
iquitos_cri_r11,wire_length_um,646786
stream_group,bench_axi_beat_acceptance_pct,100
stream_group,bench_line_rate_pct,100
stream_group,bench_release_latency_cycles,4
stream_group,bench_release_latency_spread_cycles,0
stream_group,bench_underrun_lines,0
stream_group,bench_video_end_ns,31374
stream_group,bench_video_start_ns,16987
stream_group,cell_area_um2,6028.99
stream_group,core_area_um2,22683.7
stream_group,die_area_um2,23370
stream_group,excepted_endpoints,0
stream_group,exceptions,4
stream_group,hold_slack_ns,0.009133
stream_group,period_ns,1
stream_group,power_mw,35.3507
stream_group,setup_slack_ns,0.058854
stream_group,synth_cells,32125
stream_group,timed_endpoints,39168
stream_group,wire_length_um,271695
stream_group_1200mhz,bench_axi_beat_acceptance_pct,100
stream_group_1200mhz,bench_line_rate_pct,100
stream_group_1200mhz,bench_release_latency_cycles,4
stream_group_1200mhz,bench_release_latency_spread_cycles,0
stream_group_1200mhz,bench_underrun_lines,0
stream_group_1200mhz,bench_video_end_ns,26141
stream_group_1200mhz,bench_video_start_ns,14156
stream_group_1200mhz,cell_area_um2,6182.52
stream_group_1200mhz,core_area_um2,22683.7
stream_group_1200mhz,die_area_um2,23370
stream_group_1200mhz,excepted_endpoints,0
stream_group_1200mhz,exceptions,4
stream_group_1200mhz,hold_slack_ns,0.009305
stream_group_1200mhz,period_ns,0.833
stream_group_1200mhz,power_mw,42.103
stream_group_1200mhz,setup_slack_ns,0.047884
stream_group_1200mhz,synth_cells,33348
stream_group_1200mhz,timed_endpoints,39168
stream_group_1200mhz,wire_length_um,279343
stream_group_r11,base_cells,25137
stream_group_r11,bench_axi_beat_acceptance_pct,100
stream_group_r11,bench_line_rate_pct,100
stream_group_r11,bench_release_latency_cycles,4
stream_group_r11,bench_release_latency_spread_cycles,0
stream_group_r11,bench_underrun_lines,0
stream_group_r11,bench_video_end_ns,31374
stream_group_r11,bench_video_start_ns,16987
stream_group_r11,cell_area_um2,4306.73
stream_group_r11,core_area_um2,22683.7
stream_group_r11,die_area_um2,23370
stream_group_r11,eco_added_moved_pct,1.12583
stream_group_r11,eco_added_pct,1.03433
stream_group_r11,eco_changed_pct,1.96921
stream_group_r11,eco_moved_pct,0.0914986
stream_group_r11,eco_removed_pct,0.469428
stream_group_r11,eco_resized_pct,0.373951
stream_group_r11,excepted_endpoints,0
stream_group_r11,exceptions,4
stream_group_r11,hold_slack_ns,0.010067
stream_group_r11,period_ns,1
stream_group_r11,power_mw,33.5832
stream_group_r11,setup_slack_ns,0.021074
stream_group_r11,synth_cells,21847
stream_group_r11,timed_endpoints,29484
stream_group_r11,wire_length_um,349884
