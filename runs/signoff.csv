name,figure,value
chest,bench_resource_cycles,15892
chest,cell_area_um2,1936.05
chest,core_area_um2,134857
chest,die_area_um2,136223
chest,excepted_endpoints,9649
chest,exceptions,18
chest,hold_slack_ns,0.003613
chest,max_delays_ns,11.581
chest,period_ns,0.941
chest,power_mw,304.934
chest,setup_slack_ns,0.002896
chest,synth_cells,7441
chest,timed_endpoints,12737
chest,wire_length_um,245334
chest_flag,bench_resource_cycles,15892
chest_flag,cell_area_um2,1936.05
chest_flag,core_area_um2,134857
chest_flag,die_area_um2,136223
chest_flag,excepted_endpoints,9649
chest_flag,exceptions,18
chest_flag,hold_slack_ns,0.003613
chest_flag,max_delays_ns,11.581
chest_flag,period_ns,0.941
chest_flag,power_mw,305.264
chest_flag,setup_slack_ns,0.002896
chest_flag,synth_cells,7441
chest_flag,timed_endpoints,12737
chest_flag,wire_length_um,245334
chest_rounding,bench_resource_cycles,15892
chest_rounding,cell_area_um2,1936.05
chest_rounding,core_area_um2,134857
chest_rounding,die_area_um2,136223
chest_rounding,excepted_endpoints,9649
chest_rounding,exceptions,18
chest_rounding,hold_slack_ns,0.003613
chest_rounding,max_delays_ns,11.581
chest_rounding,period_ns,0.941
chest_rounding,power_mw,305.11
chest_rounding,setup_slack_ns,0.002896
chest_rounding,synth_cells,7441
chest_rounding,timed_endpoints,12737
chest_rounding,wire_length_um,245334
denoiser,bench_resource_cycles,15892
denoiser,cell_area_um2,5184.01
denoiser,core_area_um2,16964.1
denoiser,die_area_um2,17034.8
denoiser,excepted_endpoints,12908
denoiser,exceptions,15
denoiser,hold_slack_ns,0.006199
denoiser,max_delays_ns,10.941
denoiser,period_ns,0.941
denoiser,power_mw,80.2816
denoiser,setup_slack_ns,0.014246
denoiser,synth_cells,37515
denoiser,timed_endpoints,17103
denoiser,wire_length_um,258023
lane,bench_resource_cycles,15892
lane,cell_area_um2,6778.3
lane,core_area_um2,23458.6
lane,die_area_um2,23556.4
lane,excepted_endpoints,18610
lane,exceptions,17
lane,hold_slack_ns,0.00295
lane,max_delays_ns,10.941
lane,period_ns,0.941
lane,power_mw,55.0025
lane,setup_slack_ns,0.006955
lane,synth_cells,47474
lane,timed_endpoints,24135
lane,wire_length_um,307181
lane_flag,bench_resource_cycles,15892
lane_flag,cell_area_um2,6824.05
lane_flag,core_area_um2,23458.6
lane_flag,die_area_um2,23556.4
lane_flag,excepted_endpoints,18718
lane_flag,exceptions,25
lane_flag,hold_slack_ns,0.002987
lane_flag,max_delays_ns,10.941
lane_flag,period_ns,0.941
lane_flag,power_mw,55.0852
lane_flag,setup_slack_ns,0.005004
lane_flag,synth_cells,47689
lane_flag,timed_endpoints,24263
lane_flag,wire_length_um,311780
lane_rounding,bench_resource_cycles,15892
lane_rounding,cell_area_um2,6802.33
lane_rounding,core_area_um2,23458.6
lane_rounding,die_area_um2,23556.4
lane_rounding,excepted_endpoints,18610
lane_rounding,exceptions,17
lane_rounding,hold_slack_ns,0.002644
lane_rounding,max_delays_ns,10.941
lane_rounding,period_ns,0.941
lane_rounding,power_mw,55.0467
lane_rounding,setup_slack_ns,0.006742
lane_rounding,synth_cells,48952
lane_rounding,timed_endpoints,24135
lane_rounding,wire_length_um,308444
